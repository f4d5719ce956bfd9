# ----------------------------------------------------------------------
# speed.mk
# Release 4.0, the 1.2 GHz speed grade of release 2.1
# ----------------------------------------------------------------------

speed_default_goal := $(.DEFAULT_GOAL)

# The speed grade is release 2.1's patched copy with the patches of
# eco/speed/ applied on top, in a copy of its own. Its design.json gives
# core_clk the speed grade's period, which the bench reads. With
# SPEED_PATCHES empty the copy is release 2.1's function unchanged, the
# starting point of the record (SPEED_DIR=build/speed_base).
SPEED_DIR       ?= build/speed
SPEED_SRC       := $(SPEED_DIR)/src
SPEED_PATCHES   ?= $(sort $(wildcard eco/speed/*.patch))
SPEED_DESIGN    := $(SPEED_SRC)/design.json
SPEED_PERIOD_NS := 0.833
SPEED_SDC       := constraints/balloch_txas_speed_func.sdc

# The bench patch of the speed grade adds a phase that holds the MAC
# ready low through a core reset. The sign-off allows twelve runs, so
# the core reset run takes the phase after its own test.
SPEED_TB_PATCH    := eco/speed/tb.patch
SPEED_RESET_RUN   := +test=reset_core +seed=5
SPEED_RESET_PHASE := +mac_reset_hold

.PHONY: speed-src

speed-src: $(SPEED_DESIGN)

$(SPEED_DIR)/src.key: $(SPEED_PATCHES) $(ECO2_DIR)/src.key scripts/speed.mk scripts/eco1_design.py FORCE
	@mkdir -p $(SPEED_DIR)
	@{ sha256sum $(SPEED_PATCHES) $(ECO2_DIR)/src.key scripts/speed.mk scripts/eco1_design.py; \
	   echo "patches $(SPEED_PATCHES)"; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SPEED_DESIGN): $(SPEED_DIR)/src.key $(ECO2_DESIGN)
	@rm -rf $(SPEED_SRC)
	@mkdir -p $(SPEED_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(SPEED_SRC)/
	@for patch in $(SPEED_PATCHES); do \
	  patch -p1 -F0 -d $(SPEED_SRC) < $$patch > $(SPEED_DIR)/patch.log 2>&1 \
	    && ! grep -Eq "offset|fuzz" $(SPEED_DIR)/patch.log \
	    || { echo "$$patch does not apply to release 2.1"; cat $(SPEED_DIR)/patch.log; rm -rf $(SPEED_SRC); exit 1; }; \
	  echo "applied $$patch"; \
	done
	@sed -i 's|^`include "$(ECO2_SRC)/tb/models/|`include "$(SPEED_SRC)/tb/models/|' $(SPEED_SRC)/tb/models/*.sv
	@python3 scripts/eco1_design.py design.json $(SPEED_SRC) \
	  | python3 -c 'import json, sys; design = json.load(sys.stdin); \
	    clock = [item for item in design["clocks"] if item["port"] == "core_clk"][0]; \
	    clock["period_ns"] = clock["target_ns"] = $(SPEED_PERIOD_NS); \
	    design["flow"]["sdc"] = ["$(SPEED_SDC)"]; \
	    runs = design["bench"]["plusargs"]; \
	    index = runs.index("$(SPEED_RESET_RUN)"); \
	    runs[index] += " $(SPEED_RESET_PHASE)" if "$(SPEED_TB_PATCH)" in "$(SPEED_PATCHES)" else ""; \
	    json.dump(design, sys.stdout, indent=2); print()' > $@.$$$$ && mv $@.$$$$ $@
	@echo "speed grade copy: $(words $(SPEED_PATCHES)) patches, core_clk at $(SPEED_PERIOD_NS) ns"

SPEED_RTL_FILES := $(addprefix $(SPEED_SRC)/,$(ECO1_RTL))

$(SPEED_RTL_FILES): $(SPEED_DESIGN) ;

# ======================================================================
# Bench cases
# ======================================================================

# Each case seeds a fault in a copy of the speed grade's RTL, and the
# bench run named on its "run:" line, at the speed grade's period, must
# fail with its "expect:" pattern
SPEED_CASES     := $(sort $(wildcard tests/cases/speed_bench_*.patch))
SPEED_CASES_DIR := $(SPEED_DIR)/checks/cases/bench
SPEED_SRAM_MODELS = $(addprefix $(SPEED_SRC)/,$(SRAM_MODELS))

.PHONY: speed-bench-fail-cases

speed-bench-fail-cases: $(SPEED_DESIGN) $(CELL_MODELS) $(SPEED_CASES)
	@test -n "$(SPEED_CASES)" || { echo "FAIL  no case matches tests/cases/speed_bench_*.patch"; exit 1; }
	@for case in $(SPEED_CASES); do \
	  folder=$(SPEED_CASES_DIR)/$$(basename $$case .patch); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp -r $(SPEED_SRC)/rtl $$folder/rtl; \
	  patch -s -p1 -F0 -d $$folder < $$case || exit 1; \
	  { printf "$$folder/%s\n" $(ECO1_RTL); printf '%s\n' $(SPEED_SRAM_MODELS); grep SEQ $(CELL_MODELS); \
	    echo $(SPEED_SRC)/tb/txas_model_pkg.sv; echo $(SPEED_SRC)/tb/balloch_txas_tb.sv; } > $$folder/files.f; \
	  plusargs=$$(sed -n 's/^# run: //p' $$case); \
	  test -n "$$plusargs" || { echo "$$case has no run: line"; exit 1; }; \
	  $(call simulate,$$folder/files.f,balloch_txas_tb,$$folder/run.log,$$plusargs +period_ns=$(SPEED_PERIOD_NS)); \
	  status=$$?; grep -q "^BENCH FAIL" $$folder/run.log && status=1; \
	  echo $$status > $$folder/status; \
	done
	@for case in $(SPEED_CASES); do \
	  folder=$(SPEED_CASES_DIR)/$$(basename $$case .patch); \
	  $(MAKE) --no-print-directory bench-case-verdict CASE=$$case LOG=$$folder/run.log STATUS=$$(cat $$folder/status) || exit 1; \
	done

# ======================================================================
# Reference netlist
# ======================================================================

# The released synthesis target and script on the copy, at the speed
# grade's period
SPEED_SYNTH_DIR     := $(SPEED_DIR)/syn
SPEED_SYNTH_NETLIST := $(SPEED_SYNTH_DIR)/balloch_txas.v

.PHONY: speed-synth

speed-synth: $(SPEED_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(SPEED_SYNTH_DIR) RTL_FILES="$(SPEED_RTL_FILES)" \
	  FUNC_SDC=$(SPEED_SDC) ECO1_SYNTH=1

ifndef ECO1_SYNTH
$(SPEED_SYNTH_NETLIST): speed-synth ;
endif

# ======================================================================
# Layout
# ======================================================================

# The flow's stages with release 2.0's floorplan, pin and macro scripts
# and methods, and the speed grade's constraints, in folders of its own
SPEED_PD       := $(SPEED_DIR)/pd
SPEED_SETTINGS := flow/release_4_0.tcl
SPEED_INPUTS   := flow/release_2_0.tcl $(REV2_INPUTS) $(SPEED_SDC)
SPEED_CONFIG   := signoff/balloch_txas_speed.toml

SPEED_MAKE = $(MAKE) --no-print-directory PD_DIR=$(SPEED_PD) \
  SYNTH_DIR=$(SPEED_SYNTH_DIR) RTL_FILES="$(SPEED_RTL_FILES)" FUNC_SDC=$(SPEED_SDC) ECO1_SYNTH=1 \
  RELEASE_SETTINGS=$(SPEED_SETTINGS) RELEASE_INPUTS="$(SPEED_INPUTS)"

.PHONY: speed-place speed-cts speed-grt speed-route speed-final

speed-place: speed-synth
	@$(SPEED_MAKE) place

speed-cts: speed-synth
	@$(SPEED_MAKE) cts

speed-grt: speed-synth
	@$(SPEED_MAKE) grt

speed-route: speed-synth
	@$(SPEED_MAKE) route

speed-final: speed-synth
	@$(SPEED_MAKE) final

# ======================================================================
# Own checks, reports and views of the release 4.0 layout
# ======================================================================

# Release 2.0's spare groups, from the same floorplan
SPEED_SPARES := $(REV2_SPARES)

SPEED_SIGNOFF_DIR := build/signoff/balloch_txas_speed
SPEED_LAYOUT_VARS := CHECK_DB=$(SPEED_PD)/9_final.odb CHECK_NETLIST=$(SPEED_PD)/final.v \
                     CHECK_CHAINS=$(SPEED_PD)/scan_chains.tsv FINAL_GDS=$(SPEED_PD)/final.gds \
                     CHECKS_DIR=$(SPEED_DIR)/checks VIEWS_DIR=$(SPEED_DIR)/views SPEED_LAYOUT=1 \
                     FUNC_MODE_SDC=$(SPEED_SDC)
SPEED_SPARE_VARS  := CHECK_DB=$(SPEED_PD)/9_final.odb SPARE_GROUPS=$(SPEED_SPARES) \
                     SPARES_DIR=$(SPEED_DIR)/checks/spares

# Pin segments are held to release 2.1's final layout, whose ports, pins
# and order the frozen table keeps; CI, which routes no layout, holds
# them to release 2.0's placed one
SPEED_PIN_REFERENCE ?= $(ECO2_PD)/final.def

.PHONY: speed-checks speed-fourstate speed-views speed-checks-fail-cases speed-floorplan \
        speed-floorplan-cases speed-closure-reports speed-path-classes speed-early speed-equivalence

speed-checks:
	@status=0; \
	$(SPEED_MAKE) checks $(SPEED_LAYOUT_VARS) || status=1; \
	echo "== check-spares"; \
	$(MAKE) --no-print-directory check-spares $(SPEED_SPARE_VARS) || status=1; \
	exit $$status

speed-fourstate: $(SPEED_DESIGN)
	@$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(SPEED_DIR)/checks RTL_FILES="$(SPEED_RTL_FILES)"

# The earlier releases' files add their views to a make views that sets
# none of their layout flags, so this one sets release 3.0's as well
speed-views:
	@$(SPEED_MAKE) views $(SPEED_LAYOUT_VARS) WAYS4_LAYOUT=1 \
	  EXTRA_VIEW_FILES=$(SPEED_DIR)/views/balloch_txas_spares.txt

# make views builds release 4.0's views beside those of the others
ifeq ($(ECO1_LAYOUT)$(REV2_LAYOUT)$(ECO2_LAYOUT)$(WAYS4_LAYOUT)$(SPEED_LAYOUT),)
views: speed-views
endif

speed-checks-fail-cases:
	@status=0; \
	$(MAKE) --no-print-directory checks-fail-cases PD_DIR=$(SPEED_PD) $(SPEED_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory check-spares-cases $(SPEED_SPARE_VARS) || status=1; \
	exit $$status

# The placed layout against the floorplan and scan targets, with the
# spare flip-flops counted apart and the pin segments held to the
# reference
speed-floorplan: speed-synth
	$(call need,$(SPEED_PIN_REFERENCE))
	@$(SPEED_MAKE) check-floorplan CHECK_SPARE_FLOPS=$(SPEED_SPARES) CHECK_PIN_REFERENCE=$(SPEED_PIN_REFERENCE)

speed-floorplan-cases: speed-synth
	$(call need,$(SPEED_PIN_REFERENCE))
	@$(SPEED_MAKE) check-floorplan-cases CHECK_SPARE_FLOPS=$(SPEED_SPARES) CHECK_PIN_REFERENCE=$(SPEED_PIN_REFERENCE)

# Worst path of each class at the speed grade's period; SPEED_CHECK_DB
# names another stage's database, such as the placed one
SPEED_CHECK_DB ?= $(SPEED_PD)/9_final.odb

speed-path-classes:
	@$(MAKE) --no-print-directory path-classes CHECK_DB=$(SPEED_CHECK_DB) CHECKS_DIR=$(SPEED_DIR)/checks \
	  CHECK_SDC=$(SPEED_SDC)

# Worst paths by class, and repair buffers against release 2.0's
SPEED_CLOSURE_DIR := $(SPEED_DIR)/checks/closure

speed-closure-reports:
	@status=0; \
	$(MAKE) --no-print-directory speed-path-classes || status=1; \
	$(MAKE) --no-print-directory speed-repair-buffers || status=1; \
	exit $$status

.PHONY: speed-repair-buffers

speed-repair-buffers:
	$(call need,$(SPEED_PD)/9_final.odb $(SPEED_SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(REV2_CLOSURE_DIR)/repair_buffers.txt)
	@mkdir -p $(SPEED_CLOSURE_DIR)/logs
	@rm -f $(SPEED_CLOSURE_DIR)/repair_buffers.txt $(SPEED_CLOSURE_DIR)/repair_buffers_compare.txt
	@CHECK_DB=$(SPEED_PD)/9_final.odb CHECK_REPORT=$(SPEED_CLOSURE_DIR)/repair_buffers.txt \
	  CHECK_SYNTH_NETLIST=$(SPEED_SYNTH_NETLIST) CHECK_BASE_SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/repair_buffers.tcl \
	  > $(SPEED_CLOSURE_DIR)/logs/repair_buffers.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(SPEED_CLOSURE_DIR)/logs/repair_buffers.log \
	       || tail -5 $(SPEED_CLOSURE_DIR)/logs/repair_buffers.log; exit 1; }
	@echo "wrote $(SPEED_CLOSURE_DIR)/repair_buffers.txt"
	@tclsh scripts/repair_buffers_compare.tcl $(REV2_CLOSURE_DIR)/repair_buffers.txt $(SPEED_CLOSURE_DIR)/repair_buffers.txt \
	  $(SPEED_CLOSURE_DIR)/repair_buffers_compare.txt
	@sed -n '/^Class  /,$$p' $(SPEED_CLOSURE_DIR)/repair_buffers_compare.txt

# The picture of the routed layout in the README
.PHONY: speed-doc-picture

speed-doc-picture: $(SPEED_PD)/final.png
	convert $< -resize 440x -colors 128 doc/layout_4_0.png

# ======================================================================
# Continuous integration
# ======================================================================

# The speed grade's function checks at 833 ps, with its mutants and
# coverage on the copy
SPEED_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci-speed

ci-speed: speed-src
	signoff run $(SPEED_CONFIG) --only $(SPEED_CI_CHECKS) --out $(CI_DIR)/speed

# The early sign-off on the placed layout, and the placed netlist proved
# against the speed grade's RTL
speed-early: speed-synth
	@$(SPEED_MAKE) place
	signoff run $(SPEED_CONFIG) --early $(SPEED_PD)/5_place.def --out $(CI_DIR)/speed_early

speed-equivalence: speed-synth
	@$(SPEED_MAKE) place
	@$(SPEED_MAKE) check-netlist CHECK_DB=$(SPEED_PD)/5_place.odb CHECKS_DIR=$(SPEED_DIR)/checks
	@$(SPEED_MAKE) equivalence EQ_NETLIST=$(SPEED_DIR)/checks/netlist/5_place.v \
	  EQ_DIR=$(realpath build)/speed/eqcheck

# CI routes no layout, so the pin segments are held to release 2.0's
# placed one
.PHONY: speed-ci-floorplan speed-ci-floorplan-cases

speed-ci-floorplan:
	@$(MAKE) --no-print-directory speed-floorplan SPEED_PIN_REFERENCE=$(REV2_PD)/5_place.def

speed-ci-floorplan-cases:
	@$(MAKE) --no-print-directory speed-floorplan-cases SPEED_PIN_REFERENCE=$(REV2_PD)/5_place.def

.DEFAULT_GOAL := $(speed_default_goal)
