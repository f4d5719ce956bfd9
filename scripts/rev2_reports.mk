# ----------------------------------------------------------------------
# rev2_reports.mk
# Release 2.0 repair buffers against release 1.0
# ----------------------------------------------------------------------

rev2_reports_default_goal := $(.DEFAULT_GOAL)

ifndef CLOSURE_DIR
$(error scripts/rev2_reports.mk takes CLOSURE_DIR, need and expect_failure from scripts/reports.mk and scripts/checks.mk, so include it after them)
endif

# Release 2.0 keeps release 1.1's synthesis, so both netlists default to
# the same file and the synthesis row is expected to read 0
REV2_CHECK_DB           ?= build/rev2/pd/9_final.odb
REV2_SYNTH_NETLIST      ?= build/eco1/syn/balloch_txas.v
REV2_BASE_SYNTH_NETLIST ?= build/eco1/syn/balloch_txas.v
REV2_CLOSURE_DIR        := build/rev2/checks/closure

# Release 1.0's report, made by repair-buffers on its final layout when
# it is missing or older than the report script
REV2_BEFORE_DB     := build/pd/9_final.odb
REV2_BEFORE_REPORT := $(CLOSURE_DIR)/repair_buffers.txt

.PHONY: rev2-repair-buffers rev2-repair-buffers-cases

$(REV2_BEFORE_REPORT): scripts/repair_buffers.tcl
	@$(MAKE) --no-print-directory repair-buffers CHECK_DB=$(REV2_BEFORE_DB)

# ======================================================================
# Report and comparison
# ======================================================================

rev2-repair-buffers: $(REV2_BEFORE_REPORT)
	$(call need,$(REV2_CHECK_DB) $(REV2_SYNTH_NETLIST) $(REV2_BASE_SYNTH_NETLIST))
	@mkdir -p $(REV2_CLOSURE_DIR)/logs
	@rm -f $(REV2_CLOSURE_DIR)/repair_buffers.txt $(REV2_CLOSURE_DIR)/repair_buffers_compare.txt
	@CHECK_DB=$(REV2_CHECK_DB) CHECK_REPORT=$(REV2_CLOSURE_DIR)/repair_buffers.txt \
	  CHECK_SYNTH_NETLIST=$(REV2_SYNTH_NETLIST) CHECK_BASE_SYNTH_NETLIST=$(REV2_BASE_SYNTH_NETLIST) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/repair_buffers.tcl \
	  > $(REV2_CLOSURE_DIR)/logs/repair_buffers.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(REV2_CLOSURE_DIR)/logs/repair_buffers.log \
	       || tail -5 $(REV2_CLOSURE_DIR)/logs/repair_buffers.log; exit 1; }
	@echo "wrote $(REV2_CLOSURE_DIR)/repair_buffers.txt"
	@tclsh scripts/repair_buffers_compare.tcl $(REV2_BEFORE_REPORT) $(REV2_CLOSURE_DIR)/repair_buffers.txt \
	  $(REV2_CLOSURE_DIR)/repair_buffers_compare.txt
	@sed -n '/^Class  /,$$p' $(REV2_CLOSURE_DIR)/repair_buffers_compare.txt

# ======================================================================
# Failing cases
# ======================================================================

# The comparison must pass on release 1.0's report against itself and
# fail once a case spoils one line of it. The report must stop when
# only one synthesized netlist is given.
REV2_CASES := $(REV2_CLOSURE_DIR)/cases
REV2_COMPARE_CASES := tests/cases/repair_buffers_compare_total_cut.tcl \
                      tests/cases/repair_buffers_compare_class_garbled.tcl

rev2-repair-buffers-cases: $(REV2_BEFORE_REPORT)
	$(call need,$(REV2_BEFORE_DB) $(REV2_SYNTH_NETLIST))
	@rm -rf $(REV2_CASES)
	@mkdir -p $(REV2_CASES)
	@tclsh scripts/repair_buffers_compare.tcl $(REV2_BEFORE_REPORT) $(REV2_BEFORE_REPORT) \
	  $(REV2_CASES)/unspoiled.txt > $(REV2_CASES)/unspoiled.log 2>&1 \
	  || { echo "the comparison fails on unspoiled reports"; cat $(REV2_CASES)/unspoiled.log; exit 1; }
	@echo "unspoiled reports: the comparison passed, as it must"
	$(foreach case,$(REV2_COMPARE_CASES),$(call rev2_compare_case,$(case)))

	@CHECK_DB=$(REV2_BEFORE_DB) CHECK_REPORT=$(REV2_CASES)/repair_buffers_one_netlist.txt \
	  CHECK_SYNTH_NETLIST=$(REV2_SYNTH_NETLIST) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/repair_buffers.tcl \
	  > $(REV2_CASES)/repair_buffers_one_netlist.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "one synthesized netlist: the report passed, but must fail"; exit 1; \
	  elif grep -E "^FAIL  repair-buffers .*must be given together" $(REV2_CASES)/repair_buffers_one_netlist.log; then \
	    echo "one synthesized netlist: the report failed, as it must"; \
	  else \
	    echo "one synthesized netlist: the report failed for another reason"; \
	    tail -5 $(REV2_CASES)/repair_buffers_one_netlist.log; exit 1; \
	  fi

define rev2_compare_case
	@CHECK_CASE=$(1) tclsh scripts/repair_buffers_compare.tcl $(REV2_BEFORE_REPORT) $(REV2_BEFORE_REPORT) \
	  $(REV2_CASES)/$(basename $(notdir $(1))).txt > $(REV2_CASES)/$(basename $(notdir $(1))).log 2>&1; \
	  echo $$? > $(REV2_CASES)/$(basename $(notdir $(1))).status
	$(call expect_failure,$(1),$(REV2_CASES)/$(basename $(notdir $(1))).log,$$(cat $(REV2_CASES)/$(basename $(notdir $(1))).status))

endef

.DEFAULT_GOAL := $(rev2_reports_default_goal)
