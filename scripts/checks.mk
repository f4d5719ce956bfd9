# ----------------------------------------------------------------------
# checks.mk
# Own checks, hand-off views and review reports
# ----------------------------------------------------------------------

include tools/simulator.mk

checks_default_goal := $(.DEFAULT_GOAL)

PD_DIR        ?= build/pd
CHECKS_DIR    := build/checks
VIEWS_DIR     := build/views
CHECK_THREADS ?= 4

# The final layout by default; a stage's database and netlist can be
# named instead, e.g. CHECK_DB=build/pd/5_place.odb
# CHECK_NETLIST=build/checks/netlist/5_place.v
CHECK_DB      ?= $(PD_DIR)/9_final.odb
CHECK_NETLIST ?= $(PD_DIR)/final.v
CHECK_CHAINS  ?= $(PD_DIR)/scan_chains.tsv
FINAL_GDS     ?= $(PD_DIR)/final.gds

# The layout is never remade from here: its stages belong to the flow's
# own targets, and a check only fails when its input is missing
define need
	@for input in $(1); do \
	  test -f $$input || { echo "FAIL  $$input does not exist"; exit 1; }; \
	done
endef

CORNERS := SS FF TT
MODES   := func shift

# Functional constraints of the layout under check; a speed grade names
# its own
FUNC_MODE_SDC ?= constraints/balloch_txas_func.sdc
MODE_SDC_func  = $(FUNC_MODE_SDC)
MODE_SDC_shift = constraints/balloch_txas_shift.sdc

# Layout checks run in the router's shell on OpenROAD commands
define run_check
	@mkdir -p $(CHECKS_DIR)/logs
	@CHECK_DB=$(CHECK_DB) PD_DIR=$(PD_DIR) $(2) \
	  $(PNR) -threads $(CHECK_THREADS) -exit $(1) > $(CHECKS_DIR)/logs/$(3).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|Error)" $(CHECKS_DIR)/logs/$(3).log; exit $$status
endef

# A failing case: the run must end with an error and print its "expect:"
# pattern on a FAIL or error line
define expect_failure
	@expect=$$(sed -n 's/^# expect: //p' $(1)); \
	  if [ $(3) -eq 0 ]; then \
	    echo "$(1): the check passed, but must fail"; exit 1; \
	  elif grep -Eq "$$expect" $(2); then \
	    echo "$(1): the check failed, as it must"; \
	    grep -E "$$expect" $(2) | head -3 | sed 's/^/  /'; \
	  else \
	    echo "$(1): the check failed without \"$$expect\""; tail -5 $(2); exit 1; \
	  fi
endef

.PHONY: bench-fail-cases bench-case-verdict checks checks-fail-cases slvt-share clock-layers clock-slew scan-shift \
        check-abstract check-netlist fourstate views review-reports checks-layout-changed

# ======================================================================
# All layout checks
# ======================================================================

# Each check runs even when an earlier one fails, and the target fails
# if any did
LAYOUT_CHECKS := slvt-share clock-layers clock-slew scan-shift check-abstract

checks:
	@failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ======================================================================
# SLVT share
# ======================================================================

slvt-share:
	$(call need,$(CHECK_DB))
	$(call run_check,scripts/slvt_share.tcl,CHECK_REPORT=$(CHECKS_DIR)/slvt_share.txt,slvt_share)

# ======================================================================
# Clock wiring by layer
# ======================================================================

clock-layers:
	$(call need,$(CHECK_DB))
	$(call run_check,scripts/clock_layers.tcl,CHECK_REPORT=$(CHECKS_DIR)/clock_layers.txt,clock_layers)

# ======================================================================
# Clock slew at every corner and mode
# ======================================================================

# One session a corner and mode. A run that fails still leaves its
# report, and the summary fails on it, on a missing report or on a
# report without a verdict.
CLOCK_SLEW_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(corner)_$(mode)))

clock-slew:
	$(call need,$(CHECK_DB))
	@mkdir -p $(CHECKS_DIR)/clock_slew $(CHECKS_DIR)/logs
	@rm -f $(CLOCK_SLEW_RUNS:%=$(CHECKS_DIR)/clock_slew/%.txt)
	@for run in $(CLOCK_SLEW_RUNS); do \
	  CHECK_DB=$(CHECK_DB) CHECK_CORNER=$${run%_*} CHECK_MODE=$${run#*_} CHECK_FUNC_SDC=$(FUNC_MODE_SDC) \
	  CHECK_REPORT=$(CHECKS_DIR)/clock_slew/$$run.txt \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_slew.tcl \
	    > $(CHECKS_DIR)/logs/clock_slew_$$run.log 2>&1; \
	  grep -E "^(PASS|FAIL|Error)" $(CHECKS_DIR)/logs/clock_slew_$$run.log; \
	done; true
	@CHECK_SRAMS=$(CHECK_SRAMS) tclsh scripts/clock_slew_summary.tcl $(CHECKS_DIR)/clock_slew $(CHECKS_DIR)/clock_slew.txt

# ======================================================================
# Scan shift simulation
# ======================================================================

# Cell models of the kit, used where they lie. The kit models RVT alone,
# so LVT and SLVT copies are renamed at run time, without the
# primitives that the RVT files already define.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CHECKS_DIR)/models/cells.list

$(CELL_MODELS):
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	@for model in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v; do \
	  for flavour in L SL; do \
	    perl -0pe 's/\bprimitive\b.*?\bendprimitive\b//sg; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' \
	      $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	@ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v $(@D)/*.v \
	  | sed 's/^/-v /' > $@

SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

# Netlist of the layout that CHECK_DB names, for a run before the final
# netlist exists
check-netlist:
	$(call need,$(CHECK_DB))
	@mkdir -p $(CHECKS_DIR)/netlist
	@CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECKS_DIR)/netlist/$(basename $(notdir $(CHECK_DB))).v \
	  $(PNR) -exit scripts/netlist_from_db.tcl > $(CHECKS_DIR)/netlist/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/netlist/netlist.log; exit 1; }
	@echo "wrote $(CHECKS_DIR)/netlist/$(basename $(notdir $(CHECK_DB))).v"

# Chain lengths from the chain list as plusargs
define scan_files
	@mkdir -p $(2)
	@awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain = 0; chain < 16; chain++) printf "+length%d=%d\n", chain, count[chain] }' \
	  $(CHECK_CHAINS) > $(2)/lengths.f
	@{ cat $(CELL_MODELS); printf '%s\n' $(SRAM_MODELS) $(1) tests/scan_shift_tb.sv; } > $(2)/files.f
endef

scan-shift: $(CELL_MODELS)
	$(call need,$(CHECK_NETLIST) $(CHECK_CHAINS))
	$(call scan_files,$(CHECK_NETLIST),$(CHECKS_DIR)/scan)
	@$(call simulate,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,$(CHECKS_DIR)/scan/run.log,-f $(CHECKS_DIR)/scan/lengths.f); \
	  status=$$?; grep -E "^scan chain|SCAN SHIFT|ERROR|watchdog" $(CHECKS_DIR)/scan/run.log | head -30; exit $$status

# ======================================================================
# Four-state simulation
# ======================================================================

FOURSTATE_DIR := $(CHECKS_DIR)/fourstate

# RTL of design.json, the SRAM models and the clock gate's kit model
define fourstate_files
	@mkdir -p $(2)
	@{ printf '$(1)/%s\n' $(RTL_FILES); printf '%s\n' $(SRAM_MODELS); \
	   grep SEQ $(CELL_MODELS); echo tests/fourstate_tb.sv; } > $(2)/files.f
endef

fourstate: $(RTL_FILES) $(CELL_MODELS) tests/fourstate_tb.sv
	$(call fourstate_files,.,$(FOURSTATE_DIR))
	@$(call simulate,$(FOURSTATE_DIR)/files.f,fourstate_tb,$(FOURSTATE_DIR)/run.log); \
	  status=$$?; grep -E "^fourstate|FOURSTATE|ERROR|watchdog" $(FOURSTATE_DIR)/run.log | head -20; exit $$status

# ======================================================================
# Bench cases
# ======================================================================

# Each patch seeds one fault in a copy of the RTL, and the bench run named
# on its "run:" line must fail with its "expect:" pattern. The bench ends
# a failing run with a BENCH FAIL line, which the simulator's exit status
# does not carry.
BENCH_CASES     := $(sort $(wildcard tests/cases/bench_*.patch))
BENCH_CASES_DIR := $(CHECKS_DIR)/cases/bench

bench-fail-cases: $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_CASES) tb/txas_model_pkg.sv tb/balloch_txas_tb.sv
	@for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  folder=$(BENCH_CASES_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -p1 -d $$folder < $$case || exit 1; \
	  { printf "$$folder/%s\n" $(RTL_FILES); printf '%s\n' $(SRAM_MODELS); grep SEQ $(CELL_MODELS); \
	    echo tb/txas_model_pkg.sv; echo tb/balloch_txas_tb.sv; } > $$folder/files.f; \
	  plusargs=$$(sed -n 's/^# run: //p' $$case); \
	  test -n "$$plusargs" || { echo "$$case has no run: line"; exit 1; }; \
	  $(call simulate,$$folder/files.f,balloch_txas_tb,$$folder/run.log,$$plusargs); \
	  status=$$?; grep -q "^BENCH FAIL" $$folder/run.log && status=1; \
	  echo $$status > $$folder/status; \
	done
	@for case in $(BENCH_CASES); do \
	  folder=$(BENCH_CASES_DIR)/$$(basename $$case .patch); \
	  $(MAKE) --no-print-directory bench-case-verdict CASE=$$case LOG=$$folder/run.log STATUS=$$(cat $$folder/status) || exit 1; \
	done

bench-case-verdict:
	$(call expect_failure,$(CASE),$(LOG),$(STATUS))

# ======================================================================
# Hand-off views
# ======================================================================

VIEW_NAME := balloch_txas
VIEW_KEY  := $(VIEWS_DIR)/work/layout.key

# The views follow the layout they were written from; the key changes
# when another database is named or its content changes
$(VIEW_KEY): checks-layout-changed
	$(call need,$(CHECK_DB))
	@mkdir -p $(@D)
	@sha256sum $(CHECK_DB) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
VIEW_LIBS := $(CORNERS:%=$(VIEWS_DIR)/$(VIEW_NAME)_%.lib)
EARLY_LIBS := $(CORNERS:%=$(VIEWS_DIR)/$(VIEW_NAME)_%_early.lib)
VIEW_SPEF := $(CORNERS:%=$(VIEWS_DIR)/$(VIEW_NAME)_%.spef)
VIEW_SDC  := $(MODES:%=$(VIEWS_DIR)/$(VIEW_NAME)_%.sdc)

# A release may add views of its own (EXTRA_VIEW_FILES), with their rules
VIEW_FILES := $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v \
              $(VIEW_LIBS) $(EARLY_LIBS) $(VIEW_SPEF) $(VIEW_SDC) $(VIEWS_DIR)/grade.tcl \
              $(VIEWS_DIR)/clock_wiring.txt $(EXTRA_VIEW_FILES)

views: $(VIEWS_DIR)/MANIFEST.txt
	@cat $<

# The list names the commit whose files built the views, and says so
# when the working tree differed from it
$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES)
	@{ echo "Balloch-TXAS hand-off views"; \
	   echo "Commit   $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ', with uncommitted changes')"; \
	   echo "Layout   $(CHECK_DB)"; \
	   echo "Written  by make views"; echo; \
	   cd $(VIEWS_DIR) && for file in $(notdir $^); do \
	     printf "%-28s %12s  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16); \
	   done; } > $@

$(VIEWS_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/clock_wiring.txt: $(VIEW_KEY) scripts/clock_layers.tcl
	@mkdir -p $(VIEWS_DIR)/work
	@CHECK_DB=$(CHECK_DB) CHECK_REPORT=$@ $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_layers.tcl \
	  > $(VIEWS_DIR)/work/clock_wiring.log 2>&1 || { tail -5 $(VIEWS_DIR)/work/clock_wiring.log; exit 1; }

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(VIEW_KEY) scripts/write_abstract.tcl
	@mkdir -p $(VIEWS_DIR)/work
	@VIEW_DB=$(CHECK_DB) VIEW_DIR=$(VIEWS_DIR) $(PNR) -threads $(CHECK_THREADS) \
	  -exit scripts/write_abstract.tcl > $(VIEWS_DIR)/work/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/work/abstract.log; exit 1; }
	@grep "^abstract:" $(VIEWS_DIR)/work/abstract.log

$(VIEWS_DIR)/$(VIEW_NAME).v: $(VIEW_KEY) scripts/netlist_from_db.tcl
	@mkdir -p $(VIEWS_DIR)/work
	@CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@ $(PNR) -exit scripts/netlist_from_db.tcl \
	  > $(VIEWS_DIR)/work/netlist.log 2>&1 || { tail -5 $(VIEWS_DIR)/work/netlist.log; exit 1; }

# The models are written from the functional constraints without their
# driving cells, which would add the input driver to every arc
$(VIEWS_DIR)/work/$(VIEW_NAME)_model.sdc: $(FUNC_MODE_SDC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "$< has no set_driving_cell line to take out"; exit 1; }
	@grep -v '^set_driving_cell' $< > $@

# Each corner's late model, its early copy and its SPEF come from one run
$(EARLY_LIBS): $(VIEWS_DIR)/$(VIEW_NAME)_%_early.lib: $(VIEWS_DIR)/$(VIEW_NAME)_%.lib ;

$(VIEWS_DIR)/$(VIEW_NAME)_%.lib $(VIEWS_DIR)/$(VIEW_NAME)_%.spef &: $(VIEW_KEY) \
    $(VIEWS_DIR)/work/$(VIEW_NAME)_model.sdc scripts/write_timing_views.tcl scripts/corner_views.tcl \
    scripts/derate_model.tcl constraints/grade.tcl
	@mkdir -p $(VIEWS_DIR)/work
	@VIEW_DB=$(CHECK_DB) VIEW_CORNER=$* VIEW_DIR=$(VIEWS_DIR) \
	  VIEW_SDC=$(VIEWS_DIR)/work/$(VIEW_NAME)_model.sdc \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_timing_views.tcl \
	  > $(VIEWS_DIR)/work/timing_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/work/timing_$*.log; exit 1; }

$(VIEWS_DIR)/$(VIEW_NAME)_%.sdc: $(VIEW_KEY) $(VIEWS_DIR)/$(VIEW_NAME)_SS.spef $(VIEWS_DIR)/$(VIEW_NAME)_FF.spef \
    $(MODE_SDC_func) $(MODE_SDC_shift) constraints/grade.tcl scripts/write_mode_sdc.tcl scripts/corner_views.tcl
	@VIEW_DB=$(CHECK_DB) VIEW_MODE=$* VIEW_DIR=$(VIEWS_DIR) VIEW_FUNC_SDC=$(FUNC_MODE_SDC) \
	  VIEW_SPEF_SS=$(VIEWS_DIR)/$(VIEW_NAME)_SS.spef VIEW_SPEF_FF=$(VIEWS_DIR)/$(VIEW_NAME)_FF.spef \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_mode_sdc.tcl \
	  > $(VIEWS_DIR)/work/sdc_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/work/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(VIEW_KEY)
	$(call need,$(FINAL_GDS))
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

# ======================================================================
# Abstract check
# ======================================================================

check-abstract: $(VIEWS_DIR)/$(VIEW_NAME).lef scripts/check_abstract.tcl
	@CHECK_LEF=$< tclsh scripts/check_abstract.tcl

# ======================================================================
# Failing cases
# ======================================================================

# Each case spoils one input and must make its check fail with the
# finding named on its "expect:" line
checks-fail-cases: $(CELL_MODELS) $(VIEWS_DIR)/$(VIEW_NAME).lef
	$(call need,$(CHECK_DB) $(CHECK_CHAINS))
	@mkdir -p $(CHECKS_DIR)/cases
	@CHECK_DB=$(CHECK_DB) CHECK_CASE=tests/cases/slvt_over_limit.tcl \
	  CHECK_REPORT=$(CHECKS_DIR)/cases/slvt_share.txt \
	  $(PNR) -exit scripts/slvt_share.tcl > $(CHECKS_DIR)/cases/slvt_share.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/cases/slvt_share.status
	$(call expect_failure,tests/cases/slvt_over_limit.tcl,$(CHECKS_DIR)/cases/slvt_share.log,$$(cat $(CHECKS_DIR)/cases/slvt_share.status))

	@CHECK_DB=$(CHECK_DB) CHECK_CASE=tests/cases/clock_layers_low_trunk.tcl \
	  CHECK_REPORT=$(CHECKS_DIR)/cases/clock_layers.txt \
	  $(PNR) -exit scripts/clock_layers.tcl > $(CHECKS_DIR)/cases/clock_layers.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/cases/clock_layers.status
	$(call expect_failure,tests/cases/clock_layers_low_trunk.tcl,$(CHECKS_DIR)/cases/clock_layers.log,$$(cat $(CHECKS_DIR)/cases/clock_layers.status))

	@CHECK_DB=$(CHECK_DB) CHECK_CASE=tests/cases/clock_slew_small_gate.tcl CHECK_CORNER=SS CHECK_MODE=func \
	  CHECK_REPORT=$(CHECKS_DIR)/cases/clock_slew.txt \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_slew.tcl > $(CHECKS_DIR)/cases/clock_slew.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/cases/clock_slew.status
	$(call expect_failure,tests/cases/clock_slew_small_gate.tcl,$(CHECKS_DIR)/cases/clock_slew.log,$$(cat $(CHECKS_DIR)/cases/clock_slew.status))

	@CHECK_DB=$(CHECK_DB) PD_DIR=$(PD_DIR) CHECK_CASE=tests/cases/scan_shift_broken_link.tcl \
	  CHECK_NETLIST=$(CHECKS_DIR)/cases/scan_broken.v \
	  $(PNR) -exit scripts/netlist_from_db.tcl > $(CHECKS_DIR)/cases/scan_netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/cases/scan_netlist.log; exit 1; }
	$(call scan_files,$(CHECKS_DIR)/cases/scan_broken.v,$(CHECKS_DIR)/cases/scan)
	@$(call simulate,$(CHECKS_DIR)/cases/scan/files.f,scan_shift_tb,$(CHECKS_DIR)/cases/scan_shift.log,-f $(CHECKS_DIR)/cases/scan/lengths.f); \
	  echo $$? > $(CHECKS_DIR)/cases/scan_shift.status
	$(call expect_failure,tests/cases/scan_shift_broken_link.tcl,$(CHECKS_DIR)/cases/scan_shift.log,$$(cat $(CHECKS_DIR)/cases/scan_shift.status))

	@rm -rf $(CHECKS_DIR)/cases/rtl
	@mkdir -p $(CHECKS_DIR)/cases/rtl
	@cp -r rtl $(CHECKS_DIR)/cases/rtl/
	@patch -s -p1 -d $(CHECKS_DIR)/cases/rtl < tests/cases/fourstate_tvalid_no_reset.patch
	$(call fourstate_files,$(CHECKS_DIR)/cases/rtl,$(CHECKS_DIR)/cases/fourstate)
	@$(call simulate,$(CHECKS_DIR)/cases/fourstate/files.f,fourstate_tb,$(CHECKS_DIR)/cases/fourstate.log); \
	  echo $$? > $(CHECKS_DIR)/cases/fourstate.status
	$(call expect_failure,tests/cases/fourstate_tvalid_no_reset.patch,$(CHECKS_DIR)/cases/fourstate.log,$$(cat $(CHECKS_DIR)/cases/fourstate.status))

	@for case in tests/cases/abstract_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  CHECK_LEF=$(VIEWS_DIR)/$(VIEW_NAME).lef CHECK_CASE=$$case tclsh scripts/check_abstract.tcl \
	    > $(CHECKS_DIR)/cases/$$name.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/cases/$$name.status; \
	done
	$(call expect_failure,tests/cases/abstract_notch_blocked.tcl,$(CHECKS_DIR)/cases/abstract_notch_blocked.log,$$(cat $(CHECKS_DIR)/cases/abstract_notch_blocked.status))
	$(call expect_failure,tests/cases/abstract_pin_on_north.tcl,$(CHECKS_DIR)/cases/abstract_pin_on_north.log,$$(cat $(CHECKS_DIR)/cases/abstract_pin_on_north.status))
	$(call expect_failure,tests/cases/abstract_notch_pin_blocked.tcl,$(CHECKS_DIR)/cases/abstract_notch_pin_blocked.log,$$(cat $(CHECKS_DIR)/cases/abstract_notch_pin_blocked.status))
	$(call expect_failure,tests/cases/abstract_layer_hole.tcl,$(CHECKS_DIR)/cases/abstract_layer_hole.log,$$(cat $(CHECKS_DIR)/cases/abstract_layer_hole.status))

# ======================================================================
# Review reports
# ======================================================================

REVIEW_DIR := $(CHECKS_DIR)/review

# Timing at SS for R1, R10 and R12, the SRAM clock pins of the clock
# slew runs for R9, and the floorplan check's macro findings for R11
review-reports:
	$(call need,$(CHECK_DB))
	@mkdir -p $(REVIEW_DIR) $(CHECKS_DIR)/logs
	@CHECK_DB=$(CHECK_DB) CHECK_REPORT_DIR=$(REVIEW_DIR) $(PNR) -threads $(CHECK_THREADS) \
	  -exit scripts/review_reports.tcl > $(CHECKS_DIR)/logs/review.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/logs/review.log; exit 1; }
	@$(MAKE) --no-print-directory clock-slew > $(CHECKS_DIR)/logs/review_clock_slew.log 2>&1 || true
	@{ echo "SRAM clock pin slew at every corner and mode (R9)"; \
	   sed -n '/^Layout/p; /^SRAM clock pins/,$$p' $(CHECKS_DIR)/clock_slew.txt; } > $(REVIEW_DIR)/sram_clock_slew.txt
	@{ echo "Macro boxes against the pin segments (R11)"; echo "Layout  $(CHECK_DB)"; echo; \
	   CHECK_DB=$(CHECK_DB) $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL)  macros"; \
	   true; } > $(REVIEW_DIR)/macro_pin_segments.txt
	@for report in mac_tready_paths port_groups sram_read_arc; do \
	  awk 'NR == 1 || (NR > 5 && /^$$/) { if (NR > 1) exit; print; next } NR > 5' $(REVIEW_DIR)/$$report.txt; echo; \
	done
	@cat $(REVIEW_DIR)/macro_pin_segments.txt

checks-layout-changed:

.DEFAULT_GOAL := $(checks_default_goal)
