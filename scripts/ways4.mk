# ----------------------------------------------------------------------
# ways4.mk
# Release 3.0, the four-way derivative of release 2.1
# ----------------------------------------------------------------------

ways4_default_goal := $(.DEFAULT_GOAL)

# The derivative is release 2.1's patched copy with the top's MAC_WAYS
# set to 4, its only source change, made on a copy of its own. The
# synthesis, the bench and the sign-off's design all read that copy.
WAYS4_DIR      := build/ways4
WAYS4_SRC      := $(WAYS4_DIR)/src
WAYS4_DESIGN   := $(WAYS4_SRC)/design.json
WAYS4_MAC_WAYS := 4

.PHONY: ways4-src

ways4-src: $(WAYS4_DESIGN)

$(WAYS4_DIR)/src.key: $(ECO2_DIR)/src.key scripts/ways4.mk scripts/eco1_design.py FORCE
	@mkdir -p $(WAYS4_DIR)
	@{ sha256sum $(ECO2_DIR)/src.key scripts/ways4.mk scripts/eco1_design.py; \
	   echo "MAC_WAYS $(WAYS4_MAC_WAYS)"; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The top's parameter line must match exactly once, or the copy fails
$(WAYS4_DESIGN): $(WAYS4_DIR)/src.key $(ECO2_DESIGN)
	@rm -rf $(WAYS4_SRC)
	@mkdir -p $(WAYS4_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(WAYS4_SRC)/
	@test $$(grep -c '^  parameter int MAC_WAYS = 8$$' $(WAYS4_SRC)/rtl/balloch_txas.sv) -eq 1 \
	  || { echo "rtl/balloch_txas.sv of release 2.1 holds no single MAC_WAYS = 8 line"; rm -rf $(WAYS4_SRC); exit 1; }
	@sed -i 's/^  parameter int MAC_WAYS = 8$$/  parameter int MAC_WAYS = $(WAYS4_MAC_WAYS)/' $(WAYS4_SRC)/rtl/balloch_txas.sv
	@diff -r $(ECO2_SRC)/rtl $(WAYS4_SRC)/rtl > $(WAYS4_DIR)/src.diff; \
	  test $$(grep -c '^[<>]' $(WAYS4_DIR)/src.diff) -eq 2 \
	  || { echo "the copy differs from release 2.1 in more than the MAC_WAYS line"; cat $(WAYS4_DIR)/src.diff; exit 1; }
	@sed -i 's|^`include "$(ECO2_SRC)/tb/models/|`include "$(WAYS4_SRC)/tb/models/|' $(WAYS4_SRC)/tb/models/*.sv
	@python3 scripts/eco1_design.py design.json $(WAYS4_SRC) > $@.$$$$ && mv $@.$$$$ $@
	@echo "release 3.0 copy: MAC_WAYS = $(WAYS4_MAC_WAYS)"

WAYS4_RTL_FILES := $(addprefix $(WAYS4_SRC)/,$(ECO1_RTL))

$(WAYS4_RTL_FILES): $(WAYS4_DESIGN) ;

# ======================================================================
# Reference netlist
# ======================================================================

# The released synthesis target and script on the copy
WAYS4_SYNTH_DIR     := $(WAYS4_DIR)/syn
WAYS4_SYNTH_NETLIST := $(WAYS4_SYNTH_DIR)/balloch_txas.v

.PHONY: ways4-synth

ways4-synth: $(WAYS4_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(WAYS4_SYNTH_DIR) RTL_FILES="$(WAYS4_RTL_FILES)" ECO1_SYNTH=1

ifndef ECO1_SYNTH
$(WAYS4_SYNTH_NETLIST): ways4-synth ;
endif

# ======================================================================
# Layout
# ======================================================================

# The flow's stages with release 3.0's settings, which take release
# 2.0's methods, and its own floorplan, pin and macro scripts, in
# folders of its own
WAYS4_PD       := $(WAYS4_DIR)/pd
WAYS4_SETTINGS := flow/release_3_0.tcl
WAYS4_INPUTS   := flow/release_2_0.tcl $(REV2_INPUTS)
WAYS4_SCRIPTS  := flow/release_3_0_floorplan.tcl flow/release_3_0_pins.tcl flow/release_3_0_macros.tcl
WAYS4_CONFIG   := signoff/balloch_txas_ways4.toml

WAYS4_MAKE = $(MAKE) --no-print-directory PD_DIR=$(WAYS4_PD) \
  SYNTH_DIR=$(WAYS4_SYNTH_DIR) RTL_FILES="$(WAYS4_RTL_FILES)" ECO1_SYNTH=1 \
  RELEASE_SETTINGS=$(WAYS4_SETTINGS) RELEASE_INPUTS="$(WAYS4_INPUTS)" \
  FLOORPLAN_SCRIPTS="$(WAYS4_SCRIPTS)"

.PHONY: ways4-place ways4-cts ways4-grt ways4-route ways4-final

ways4-place: ways4-synth
	@$(WAYS4_MAKE) place

ways4-cts: ways4-synth
	@$(WAYS4_MAKE) cts

ways4-grt: ways4-synth
	@$(WAYS4_MAKE) grt

ways4-route: ways4-synth
	@$(WAYS4_MAKE) route

ways4-final: ways4-synth
	@$(WAYS4_MAKE) final

# ======================================================================
# Own checks, reports and views of the release 3.0 layout
# ======================================================================

# Spare groups that the placement makes on this outline
WAYS4_SPARES := 45

WAYS4_SIGNOFF_DIR  := build/signoff/balloch_txas_ways4
WAYS4_LAYOUT_VARS  := CHECK_DB=$(WAYS4_PD)/9_final.odb CHECK_NETLIST=$(WAYS4_PD)/final.v \
                      CHECK_CHAINS=$(WAYS4_PD)/scan_chains.tsv FINAL_GDS=$(WAYS4_PD)/final.gds \
                      CHECKS_DIR=$(WAYS4_DIR)/checks VIEWS_DIR=$(WAYS4_DIR)/views WAYS4_LAYOUT=1 \
                      CHECK_SRAMS=17
WAYS4_SPARE_VARS   := CHECK_DB=$(WAYS4_PD)/9_final.odb SPARE_GROUPS=$(WAYS4_SPARES) \
                      SPARES_DIR=$(WAYS4_DIR)/checks/spares

# Pin segments are held to release 2.1's final layout; CI, which routes
# no layout, holds them to release 2.0's placed one, whose ports, pin
# shapes and order the frozen tables of 2.0 and 2.1 keep
WAYS4_PIN_REFERENCE ?= $(ECO2_PD)/final.def

.PHONY: ways4-checks ways4-fourstate ways4-views ways4-checks-fail-cases ways4-floorplan \
        ways4-floorplan-cases ways4-closure-reports ways4-repair-buffers ways4-early ways4-equivalence \
        ways4-power-sources

ways4-checks:
	@status=0; \
	$(WAYS4_MAKE) checks $(WAYS4_LAYOUT_VARS) || status=1; \
	echo "== check-spares"; \
	$(MAKE) --no-print-directory check-spares $(WAYS4_SPARE_VARS) || status=1; \
	exit $$status

ways4-fourstate: $(WAYS4_DESIGN)
	@$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(WAYS4_DIR)/checks RTL_FILES="$(WAYS4_RTL_FILES)"

ways4-views:
	@$(WAYS4_MAKE) views $(WAYS4_LAYOUT_VARS) \
	  EXTRA_VIEW_FILES=$(WAYS4_DIR)/views/balloch_txas_spares.txt

# make views builds release 3.0's views beside those of the others
ifeq ($(ECO1_LAYOUT)$(REV2_LAYOUT)$(ECO2_LAYOUT)$(WAYS4_LAYOUT),)
views: ways4-views
endif

ways4-checks-fail-cases:
	@status=0; \
	$(MAKE) --no-print-directory checks-fail-cases PD_DIR=$(WAYS4_PD) $(WAYS4_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory check-spares-cases $(WAYS4_SPARE_VARS) || status=1; \
	exit $$status

# The placed layout against the floorplan and scan targets, with the
# pin segments held to the reference
ways4-floorplan: ways4-synth
	$(call need,$(WAYS4_PIN_REFERENCE))
	@$(WAYS4_MAKE) check-floorplan CHECK_SPARE_FLOPS=$(WAYS4_SPARES) CHECK_PIN_REFERENCE=$(WAYS4_PIN_REFERENCE)

ways4-floorplan-cases: ways4-synth
	$(call need,$(WAYS4_PIN_REFERENCE))
	@$(WAYS4_MAKE) check-floorplan-cases CHECK_SPARE_FLOPS=$(WAYS4_SPARES) CHECK_PIN_REFERENCE=$(WAYS4_PIN_REFERENCE)

# Worst paths by class, and repair buffers against release 2.0's
WAYS4_CLOSURE_DIR := $(WAYS4_DIR)/checks/closure
WAYS4_BEFORE_REPORT := $(REV2_CLOSURE_DIR)/repair_buffers.txt

ways4-closure-reports:
	@status=0; \
	$(MAKE) --no-print-directory path-classes CHECK_DB=$(WAYS4_PD)/9_final.odb \
	  CHECKS_DIR=$(WAYS4_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory ways4-repair-buffers || status=1; \
	exit $$status

ways4-repair-buffers:
	$(call need,$(WAYS4_PD)/9_final.odb $(WAYS4_SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(WAYS4_BEFORE_REPORT))
	@mkdir -p $(WAYS4_CLOSURE_DIR)/logs
	@rm -f $(WAYS4_CLOSURE_DIR)/repair_buffers.txt $(WAYS4_CLOSURE_DIR)/repair_buffers_compare.txt
	@CHECK_DB=$(WAYS4_PD)/9_final.odb CHECK_REPORT=$(WAYS4_CLOSURE_DIR)/repair_buffers.txt \
	  CHECK_SYNTH_NETLIST=$(WAYS4_SYNTH_NETLIST) CHECK_BASE_SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/repair_buffers.tcl \
	  > $(WAYS4_CLOSURE_DIR)/logs/repair_buffers.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(WAYS4_CLOSURE_DIR)/logs/repair_buffers.log \
	       || tail -5 $(WAYS4_CLOSURE_DIR)/logs/repair_buffers.log; exit 1; }
	@echo "wrote $(WAYS4_CLOSURE_DIR)/repair_buffers.txt"
	@tclsh scripts/repair_buffers_compare.tcl $(WAYS4_BEFORE_REPORT) $(WAYS4_CLOSURE_DIR)/repair_buffers.txt \
	  $(WAYS4_CLOSURE_DIR)/repair_buffers_compare.txt
	@sed -n '/^Class  /,$$p' $(WAYS4_CLOSURE_DIR)/repair_buffers_compare.txt

# The sign-off's feed points come from the grid stage; the committed
# file must be the one that the current grid gives
ways4-power-sources: ways4-synth
	@$(WAYS4_MAKE) pdn
	@python3 scripts/power_sources.py $(WAYS4_PD) power_sources_ways4.toml > $(WAYS4_DIR)/power_sources_ways4.toml
	@cmp -s $(WAYS4_DIR)/power_sources_ways4.toml signoff/power_sources_ways4.toml \
	  || { echo "signoff/power_sources_ways4.toml differs from the grid stage's feed points"; \
	       diff $(WAYS4_DIR)/power_sources_ways4.toml signoff/power_sources_ways4.toml | head; exit 1; }
	@echo "signoff/power_sources_ways4.toml matches the grid stage"
	@sed '0,/\["M9", /s/\["M9", [0-9.]*,/["M9", 0.000,/' signoff/power_sources_ways4.toml > $(WAYS4_DIR)/power_sources_moved.toml
	@if cmp -s $(WAYS4_DIR)/power_sources_ways4.toml $(WAYS4_DIR)/power_sources_moved.toml; then \
	  echo "one feed point moved: the comparison passed, but must fail"; exit 1; \
	else echo "one feed point moved: the comparison failed, as it must"; fi

# ======================================================================
# Continuous integration
# ======================================================================

# The early sign-off on the placed layout, and the placed netlist proved
# against the four-way RTL
ways4-early: ways4-synth
	@$(WAYS4_MAKE) place
	signoff run $(WAYS4_CONFIG) --early $(WAYS4_PD)/5_place.def --out $(CI_DIR)/ways4_early

ways4-equivalence: ways4-synth
	@$(WAYS4_MAKE) place
	@$(WAYS4_MAKE) check-netlist CHECK_DB=$(WAYS4_PD)/5_place.odb CHECKS_DIR=$(WAYS4_DIR)/checks
	@$(WAYS4_MAKE) equivalence EQ_NETLIST=$(WAYS4_DIR)/checks/netlist/5_place.v \
	  EQ_DIR=$(realpath build)/ways4/eqcheck

.DEFAULT_GOAL := $(ways4_default_goal)
