# ----------------------------------------------------------------------
# reports.mk
# Closure reports on the routed layout
# ----------------------------------------------------------------------

reports_default_goal := $(.DEFAULT_GOAL)

ifndef need
$(error scripts/reports.mk takes need and expect_failure from scripts/checks.mk, so include it after that file)
endif

CHECK_DB      ?= build/pd/9_final.odb
CHECK_THREADS ?= 4
CLOSURE_DIR   := $(CHECKS_DIR)/closure

.PHONY: closure-reports path-classes repair-buffers closure-reports-fail-cases

closure-reports: path-classes repair-buffers

# ======================================================================
# Worst paths by class
# ======================================================================

# One session a corner. The slow session writes its record first, and
# the fast one writes the report from both records.
path-classes:
	$(call need,$(CHECK_DB))
	@mkdir -p $(CLOSURE_DIR)/logs
	@rm -f $(CLOSURE_DIR)/path_classes_SS.tsv $(CLOSURE_DIR)/path_classes_FF.tsv $(CLOSURE_DIR)/path_classes.txt
	@for corner in SS FF; do \
	  log=$(CLOSURE_DIR)/logs/path_classes_$$corner.log; \
	  CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_REPORT_DIR=$(CLOSURE_DIR) CHECK_SDC=$(CHECK_SDC) \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/path_classes.tcl > $$log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $$log || tail -5 $$log; exit 1; }; \
	done
	@sed -n '/^The worst setup path/,/^Each class/{/^Each class/d;p}' $(CLOSURE_DIR)/path_classes.txt
	@echo "wrote $(CLOSURE_DIR)/path_classes.txt"

# ======================================================================
# Repair buffers by class
# ======================================================================

repair-buffers:
	$(call need,$(CHECK_DB))
	@mkdir -p $(CLOSURE_DIR)/logs
	@rm -f $(CLOSURE_DIR)/repair_buffers.txt
	@CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CLOSURE_DIR)/repair_buffers.txt \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/repair_buffers.tcl \
	  > $(CLOSURE_DIR)/logs/repair_buffers.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(CLOSURE_DIR)/logs/repair_buffers.log \
	       || tail -5 $(CLOSURE_DIR)/logs/repair_buffers.log; exit 1; }
	@sed -n '/^Class  /,$$p' $(CLOSURE_DIR)/repair_buffers.txt
	@echo "wrote $(CLOSURE_DIR)/repair_buffers.txt"

# ======================================================================
# Failing cases
# ======================================================================

# Each case spoils one input, and its report must stop with the finding
# named on its "expect:" line. The fast session without a setup record
# must stop as well.
CLOSURE_CASES := $(CLOSURE_DIR)/cases

closure-reports-fail-cases:
	$(call need,$(CHECK_DB))
	@rm -rf $(CLOSURE_CASES)
	@mkdir -p $(CLOSURE_CASES)
	@CHECK_DB=$(CHECK_DB) CHECK_CORNER=SS CHECK_REPORT_DIR=$(CLOSURE_CASES) \
	  CHECK_CASE=tests/cases/path_classes_no_match.tcl \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/path_classes.tcl \
	  > $(CLOSURE_CASES)/path_classes_no_match.log 2>&1; \
	  echo $$? > $(CLOSURE_CASES)/path_classes_no_match.status
	$(call expect_failure,tests/cases/path_classes_no_match.tcl,$(CLOSURE_CASES)/path_classes_no_match.log,$$(cat $(CLOSURE_CASES)/path_classes_no_match.status))

	@CHECK_DB=$(CHECK_DB) CHECK_CORNER=FF CHECK_REPORT_DIR=$(CLOSURE_CASES) \
	  CHECK_CASE=tests/cases/path_classes_no_setup_record.tcl \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/path_classes.tcl \
	  > $(CLOSURE_CASES)/path_classes_no_setup_record.log 2>&1; \
	  echo $$? > $(CLOSURE_CASES)/path_classes_no_setup_record.status
	$(call expect_failure,tests/cases/path_classes_no_setup_record.tcl,$(CLOSURE_CASES)/path_classes_no_setup_record.log,$$(cat $(CLOSURE_CASES)/path_classes_no_setup_record.status))

	@CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CLOSURE_CASES)/repair_buffers.txt \
	  CHECK_CASE=tests/cases/repair_buffers_lanes_renamed.tcl \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/repair_buffers.tcl \
	  > $(CLOSURE_CASES)/repair_buffers_lanes_renamed.log 2>&1; \
	  echo $$? > $(CLOSURE_CASES)/repair_buffers_lanes_renamed.status
	$(call expect_failure,tests/cases/repair_buffers_lanes_renamed.tcl,$(CLOSURE_CASES)/repair_buffers_lanes_renamed.log,$$(cat $(CLOSURE_CASES)/repair_buffers_lanes_renamed.status))

.DEFAULT_GOAL := $(reports_default_goal)
