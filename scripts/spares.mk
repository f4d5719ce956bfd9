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
	@CHECK_DB=$(CHECK_DB) CHECK_SPARE_GROUPS=$(SPARE_GROUPS) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_spares.tcl > $(SPARES_DIR)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|Error|spare-cell check)" $(SPARES_DIR)/check_spares.log; exit $$status

# ======================================================================
# Failing cases
# ======================================================================

# Each case spoils the layout or the expected count in one way and must
# make the check fail with the finding named on its "expect:" line. A
# case that the check survives is listed, and the target fails after
# every case has run.
SPARE_CASES := $(sort $(wildcard tests/cases/spares_*.tcl))

check-spares-cases:
	$(call need,$(CHECK_DB) $(SPARE_CASES))
	@test -n "$(SPARE_CASES)" || { echo "FAIL  no case matches tests/cases/spares_*.tcl"; exit 1; }
	@mkdir -p $(SPARES_DIR)/cases
	@missed=""; \
	for case in $(SPARE_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(SPARES_DIR)/cases/$$(basename $$case .tcl).log; \
	  CHECK_DB=$(CHECK_DB) CHECK_CASE=$$case CHECK_SPARE_GROUPS=$(SPARE_GROUPS) \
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
	@VIEW_DB=$(CHECK_DB) SPARE_VIEW=$(SPARE_VIEW_FILE) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_spare_view.tcl > $(SPARES_DIR)/spare_view.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/spare_view.log; exit 1; }
	@grep "^spare view:" $(SPARES_DIR)/spare_view.log

# The same list as a hand-off view, when a release names it among its
# views
$(VIEWS_DIR)/$(VIEW_NAME)_spares.txt: $(VIEW_KEY) scripts/write_spare_view.tcl
	@mkdir -p $(VIEWS_DIR)/work
	@VIEW_DB=$(CHECK_DB) SPARE_VIEW=$@ $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_spare_view.tcl \
	  > $(VIEWS_DIR)/work/spare_view.log 2>&1 || { tail -5 $(VIEWS_DIR)/work/spare_view.log; exit 1; }

.DEFAULT_GOAL := $(spares_default_goal)
