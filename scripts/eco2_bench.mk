# ----------------------------------------------------------------------
# eco2_bench.mk
# Release 2.1 bench cases
# ----------------------------------------------------------------------

eco2_bench_default_goal := $(.DEFAULT_GOAL)

# Each case runs release 2.1's bench and model against RTL that must fail
# it: release 1.1's patched RTL, and release 2.1's RTL with a seeded
# fault. The run named on the case's "run:" line must fail with its
# "expect:" pattern. The 1.1 case is kept as the record that the new phase
# fails without the change.
ECO2_CASES       := $(sort $(wildcard eco/eco2/cases/bench_*.patch))
ECO2_RELEASE     := eco/eco2/release_1_1.case
ECO2_SRAM_MODELS := $(addprefix $(ECO2_SRC)/,$(SRAM_MODELS))
ECO2_CASES_DIR   := $(ECO2_DIR)/cases

define eco2_case_files
	{ printf "%s\n" $(1); printf '%s\n' $(ECO2_SRAM_MODELS); grep SEQ $(CELL_MODELS); \
	  echo $(ECO2_SRC)/tb/txas_model_pkg.sv; echo $(ECO2_SRC)/tb/balloch_txas_tb.sv; } > $(2)
endef

.PHONY: eco2-bench-fail-cases

eco2-bench-fail-cases: $(ECO2_DESIGN) $(ECO1_DESIGN) $(CELL_MODELS) $(ECO2_CASES) $(ECO2_RELEASE)
	@for case in $(ECO2_RELEASE) $(ECO2_CASES); do \
	  name=$$(basename $$case | sed 's/\.[a-z]*$$//'); \
	  folder=$(ECO2_CASES_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if [ $$case = $(ECO2_RELEASE) ]; then \
	    $(call eco2_case_files,$(ECO1_RTL_FILES),$$folder/files.f); \
	  else \
	    cp -r $(ECO2_SRC)/rtl $$folder/rtl; \
	    patch -s -p1 -F0 -d $$folder < $$case || exit 1; \
	    $(call eco2_case_files,$(addprefix $$folder/,$(ECO1_RTL)),$$folder/files.f); \
	  fi; \
	  plusargs=$$(sed -n 's/^# run: //p' $$case); \
	  test -n "$$plusargs" || { echo "$$case has no run: line"; exit 1; }; \
	  $(call simulate,$$folder/files.f,balloch_txas_tb,$$folder/run.log,$$plusargs); \
	  status=$$?; grep -q "^BENCH FAIL" $$folder/run.log && status=1; \
	  echo $$status > $$folder/status; \
	done
	@for case in $(ECO2_RELEASE) $(ECO2_CASES); do \
	  folder=$(ECO2_CASES_DIR)/$$(basename $$case | sed 's/\.[a-z]*$$//'); \
	  $(MAKE) --no-print-directory bench-case-verdict CASE=$$case LOG=$$folder/run.log STATUS=$$(cat $$folder/status) || exit 1; \
	done

.DEFAULT_GOAL := $(eco2_bench_default_goal)
