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
	    json.dump(design, sys.stdout, indent=2); print()' > $@.$$$$ && mv $@.$$$$ $@
	@echo "speed grade copy: $(words $(SPEED_PATCHES)) patches, core_clk at $(SPEED_PERIOD_NS) ns"

SPEED_RTL_FILES := $(addprefix $(SPEED_SRC)/,$(ECO1_RTL))

$(SPEED_RTL_FILES): $(SPEED_DESIGN) ;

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
# Reports
# ======================================================================

# Worst path of each class at the speed grade's period, on the placed
# layout (SPEED_CHECK_DB names another stage's database)
SPEED_CHECK_DB ?= $(SPEED_PD)/5_place.odb

.PHONY: speed-path-classes

speed-path-classes:
	@$(MAKE) --no-print-directory path-classes CHECK_DB=$(SPEED_CHECK_DB) CHECKS_DIR=$(SPEED_DIR)/checks \
	  CHECK_SDC=$(SPEED_SDC)

.DEFAULT_GOAL := $(speed_default_goal)
