# ----------------------------------------------------------------------
# lockstep.mk
# Release 2.1 against the speed grade, port by port
# ----------------------------------------------------------------------

lockstep_default_goal := $(.DEFAULT_GOAL)

# Release 4.0 changes timing alone, so both RTL copies run side by side
# on one random stimulus and every output port must agree in every
# cycle. Each seed is a run of its own, four-state.
LOCKSTEP_DIR    ?= $(SPEED_DIR)/lockstep
LOCKSTEP_SEEDS  ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 200000

# Every port is compared in every cycle, and the MAC streams' tkeep,
# tlast and tuser only while their tvalid is high, tdata only in the
# bytes that tkeep marks (+beats_only). The interface leaves those
# fields free outside a beat, and release 4.0's gated banks hold other
# values there than release 2.1 (unknown ones after a reset). Set
# LOCKSTEP_OPTIONS empty to compare them in every cycle too.
LOCKSTEP_OPTIONS ?= +beats_only
LOCKSTEP_MODELS := $(addprefix $(SPEED_SRC)/,$(SRAM_MODELS))
LOCKSTEP_CASE   := tests/cases/lockstep_ready_late.patch

# Release 2.1's RTL in folder $(1), with a prefix on every module that
# it defines, so that both tops elaborate in one run. The SRAM models and
# the kit's cells keep their names and serve both designs.
define lockstep_reference
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(ECO2_RTL_FILES); do \
	  sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $$file; \
	done | sed 's/.*/s\/\\b&\\b\/r21_&\/g/' > $(1)/rename.sed
	@test $$(wc -l < $(1)/rename.sed) -eq $(words $(ECO2_RTL_FILES)) \
	  || { echo "FAIL  release $(SPEED_GOLD_RELEASE) does not define one module a file"; exit 1; }
	@for file in $(ECO2_RTL_FILES); do \
	  sed -f $(1)/rename.sed $$file > $(1)/$$(basename $$file); \
	done
endef

# Renamed release 2.1 from folder $(1), the speed grade's RTL $(2), the
# SRAM models and the clock gate's kit model, into file list $(3)
define lockstep_files
	@{ printf '$(1)/%s\n' $(notdir $(ECO2_RTL_FILES)); printf '%s\n' $(2) $(LOCKSTEP_MODELS); \
	   grep SEQ $(CELL_MODELS); echo tests/lockstep_tb.sv; } > $(3)
endef

.PHONY: speed-lockstep speed-lockstep-fail-case

# A seed passes only with exit status 0, no failure line and the end line
speed-lockstep: $(CELL_MODELS)
	$(call need,$(ECO2_RTL_FILES) $(SPEED_RTL_FILES) $(LOCKSTEP_MODELS) tests/lockstep_tb.sv)
	$(call lockstep_reference,$(LOCKSTEP_DIR)/run/release_2_1)
	$(call lockstep_files,$(LOCKSTEP_DIR)/run/release_2_1,$(SPEED_RTL_FILES),$(LOCKSTEP_DIR)/run/files.f)
	@failed=""; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/run/seed_$$seed.log; \
	  $(call simulate,$(LOCKSTEP_DIR)/run/files.f,lockstep_tb,$$log,+seed=$$seed +cycles=$(LOCKSTEP_CYCLES) $(LOCKSTEP_OPTIONS) +period_ns=$(SPEED_PERIOD_NS)); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q "^LOCKSTEP FAIL" $$log && grep -q "^LOCKSTEP PASS" $$log; then \
	    sed -n '/^compared/,/^LOCKSTEP PASS/p' $$log; \
	  else \
	    failed="$$failed $$seed"; \
	    grep -E "^LOCKSTEP|differs|^  release|ERROR|Error" $$log | head -8; \
	    grep -q "^LOCKSTEP" $$log || { echo "seed $$seed ended without its end line:"; tail -5 $$log; }; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  lockstep seeds$$failed, logs in $(LOCKSTEP_DIR)/run"; exit 1; fi; \
	echo "PASS  lockstep seeds $(LOCKSTEP_SEEDS), $(LOCKSTEP_CYCLES) cycles each"

# The case seeds a fault in a copy of the speed grade's RTL, and the run
# on its "run:" line must fail with its "expect:" pattern
speed-lockstep-fail-case: $(CELL_MODELS)
	$(call need,$(ECO2_RTL_FILES) $(SPEED_RTL_FILES) $(LOCKSTEP_MODELS) tests/lockstep_tb.sv $(LOCKSTEP_CASE))
	$(call lockstep_reference,$(LOCKSTEP_DIR)/case/release_2_1)
	@rm -rf $(LOCKSTEP_DIR)/case/rtl
	@cp -r $(SPEED_SRC)/rtl $(LOCKSTEP_DIR)/case/rtl
	@patch -p1 -F0 -d $(LOCKSTEP_DIR)/case < $(LOCKSTEP_CASE) > $(LOCKSTEP_DIR)/case/patch.log 2>&1 \
	  && ! grep -Eq "offset|fuzz" $(LOCKSTEP_DIR)/case/patch.log \
	  || { echo "FAIL  $(LOCKSTEP_CASE) does not apply to $(SPEED_SRC)"; cat $(LOCKSTEP_DIR)/case/patch.log; exit 1; }
	$(call lockstep_files,$(LOCKSTEP_DIR)/case/release_2_1,$(addprefix $(LOCKSTEP_DIR)/case/,$(ECO1_RTL)),$(LOCKSTEP_DIR)/case/files.f)
	@plusargs=$$(sed -n 's/^# run: //p' $(LOCKSTEP_CASE)); \
	  test -n "$$plusargs" || { echo "$(LOCKSTEP_CASE) has no run: line"; exit 1; }; \
	  $(call simulate,$(LOCKSTEP_DIR)/case/files.f,lockstep_tb,$(LOCKSTEP_DIR)/case/run.log,$$plusargs $(LOCKSTEP_OPTIONS) +period_ns=$(SPEED_PERIOD_NS)); \
	  echo $$? > $(LOCKSTEP_DIR)/case/status
	$(call expect_failure,$(LOCKSTEP_CASE),$(LOCKSTEP_DIR)/case/run.log,$$(cat $(LOCKSTEP_DIR)/case/status))

.DEFAULT_GOAL := $(lockstep_default_goal)
