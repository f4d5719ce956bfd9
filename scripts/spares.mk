# ----------------------------------------------------------------------
# spares.mk
# Spare-cell check, its failing cases and view
# ----------------------------------------------------------------------

spares_default_goal := $(.DEFAULT_GOAL)

ifndef need
$(error scripts/spares.mk takes need from scripts/checks.mk, so include it after that file)
endif

SPARES_DIR      ?= build/rev2/checks/spares
SPARE_VIEW_FILE ?= build/rev2/views/balloch_txas_spares.txt
CHECK_THREADS   ?= 4

# Groups that the release 2.0 placement makes: 31 on the 30 um grid and
# 18 added for row reach
SPARE_GROUPS ?= 49

# List of the spare cells that a metal ECO took into use, as its stage
# writes it. Left empty on release 2.0, where every spare cell is spare.
SPARE_USED ?=

# Release 2.0's final layout, unless CHECK_DB is given on the command
# line or in the environment
ifeq ($(filter command line environment,$(origin CHECK_DB)),)
check-spares check-spares-cases spare-view: CHECK_DB = build/rev2/pd/9_final.odb
endif

.PHONY: check-spares check-spares-cases spare-view

# ======================================================================
# Spare-cell check
# ======================================================================

check-spares:
	$(call need,$(CHECK_DB))
	@mkdir -p $(SPARES_DIR)
	@rm -f $(SPARES_DIR)/unused_flop_reach.txt
	@CHECK_DB=$(CHECK_DB) CHECK_SPARE_GROUPS=$(SPARE_GROUPS) CHECK_SPARE_USED=$(SPARE_USED) \
	  CHECK_SPARE_REACH=$(SPARES_DIR)/unused_flop_reach.txt \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_spares.tcl > $(SPARES_DIR)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FIGURE|Error|spare-cell check|      spares)" $(SPARES_DIR)/check_spares.log; exit $$status

# ======================================================================
# Failing cases
# ======================================================================

# Each case spoils the layout, the expected count or the used list in
# one way and must make the check fail with the finding named on its
# "expect:" line. A case that the check survives is listed, and the
# target fails after every case has run. The cases take their cells
# from those left spare, through tests/cases/spares_pick.tcl, so that
# they run on release 2.0 and on a metal ECO alike. A case marked
# "needs: used list" spoils a used cell and runs only with SPARE_USED.
SPARE_PICK  := tests/cases/spares_pick.tcl
SPARE_CASES := $(sort $(filter-out $(SPARE_PICK),$(wildcard tests/cases/spares_*.tcl)))
SPARE_LIST_CASES = $(if $(SPARE_CASES),$(shell grep -l "needs: used list" $(SPARE_CASES)))
SPARE_RUN_CASES  = $(if $(strip $(SPARE_USED)),$(SPARE_CASES),$(filter-out $(SPARE_LIST_CASES),$(SPARE_CASES)))

check-spares-cases:
	$(call need,$(CHECK_DB) $(SPARE_PICK) $(SPARE_CASES))
	@test -n "$(SPARE_CASES)" || { echo "FAIL  no case matches tests/cases/spares_*.tcl"; exit 1; }
	@mkdir -p $(SPARES_DIR)/cases
	@echo "spare-cell cases: $(words $(SPARE_RUN_CASES)) of $(words $(SPARE_CASES)) run on $(CHECK_DB)$(if $(strip $(SPARE_USED)), with $(SPARE_USED))"
	$(if $(strip $(SPARE_USED)),,$(if $(SPARE_LIST_CASES),@echo "not run without a used list (SPARE_USED): $(notdir $(basename $(SPARE_LIST_CASES)))"))
	@missed=""; \
	for case in $(SPARE_RUN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(SPARES_DIR)/cases/$$(basename $$case .tcl).log; \
	  CHECK_DB=$(CHECK_DB) CHECK_CASE=$$case CHECK_SPARE_GROUPS=$(SPARE_GROUPS) CHECK_SPARE_USED=$(SPARE_USED) \
	    CHECK_CASE_DIR=$(SPARES_DIR)/cases \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_spares.tcl > $$log 2>&1; status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -Eq "^FAIL  $${expect%% *} +$${expect#* }" $$log; then \
	    echo "$$case: the check failed, as it must"; \
	    grep -E "^FAIL  $${expect%% *} +$${expect#* }" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$case: the check did not fail with \"$$expect\""; \
	    grep -E "^(FAIL|Error)" $$log | sed 's/^/  /'; \
	    missed="$$missed $$(basename $$case .tcl)"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "spare-cell cases missed:$$missed"; exit 1; fi

# ======================================================================
# Spare-cell view
# ======================================================================

spare-view:
	$(call need,$(CHECK_DB))
	@mkdir -p $(dir $(SPARE_VIEW_FILE)) $(SPARES_DIR)
	@VIEW_DB=$(CHECK_DB) SPARE_VIEW=$(SPARE_VIEW_FILE) CHECK_SPARE_USED=$(SPARE_USED) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_spare_view.tcl > $(SPARES_DIR)/spare_view.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/spare_view.log; exit 1; }
	@grep "^spare view:" $(SPARES_DIR)/spare_view.log

# The same list as a hand-off view, when a release names it among its
# views
$(VIEWS_DIR)/$(VIEW_NAME)_spares.txt: $(VIEW_KEY) scripts/write_spare_view.tcl $(SPARE_USED)
	@mkdir -p $(VIEWS_DIR)/work
	@VIEW_DB=$(CHECK_DB) SPARE_VIEW=$@ CHECK_SPARE_USED=$(SPARE_USED) $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_spare_view.tcl \
	  > $(VIEWS_DIR)/work/spare_view.log 2>&1 || { tail -5 $(VIEWS_DIR)/work/spare_view.log; exit 1; }

.DEFAULT_GOAL := $(spares_default_goal)
