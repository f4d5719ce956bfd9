# ----------------------------------------------------------------------
# eco1.mk
# Release 1.1: the patched copy of the sources that the first ECO
# implements
# ----------------------------------------------------------------------

eco1_default_goal := $(.DEFAULT_GOAL)

# The checkout stays release 1.0. The patches in eco/ apply to a copy of
# the RTL, the reference model, the bench and design.json under build/,
# and the copy's design.json names the copied files.
ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_BASE    := design.json $(ECO1_RTL) $(sort $(wildcard tb/*.sv tb/models/*))
ECO1_DESIGN  := $(ECO1_SRC)/design.json

.PHONY: eco1-src

eco1-src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.key: $(ECO1_PATCHES) $(ECO1_BASE) scripts/eco1.mk scripts/eco1_design.py FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_PATCHES) $(ECO1_BASE) scripts/eco1.mk scripts/eco1_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A patch that does not apply exactly, with no offset or fuzz, fails
$(ECO1_DESIGN): $(ECO1_DIR)/src.key
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -F0 -d $(ECO1_SRC) < $$patch > $(ECO1_DIR)/patch.log 2>&1 \
	    && ! grep -Eq "offset|fuzz" $(ECO1_DIR)/patch.log \
	    || { echo "$$patch does not apply to release 1.0"; cat $(ECO1_DIR)/patch.log; rm -rf $(ECO1_SRC); exit 1; }; \
	  echo "applied $$patch"; \
	done
	@python3 scripts/eco1_design.py design.json $(ECO1_SRC) > $@.new && mv $@.new $@

# The copy's RTL files, in design.json's order
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(ECO1_RTL))

$(ECO1_RTL_FILES): $(ECO1_DESIGN) ;

# ======================================================================
# Reference netlist
# ======================================================================

# The patched copy is synthesized by release 1.0's own target and script,
# with only the folder and the RTL files changed. The result is the
# netlist that the ECO layout must equal.
ECO1_SYNTH_DIR     := $(ECO1_DIR)/syn
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/balloch_txas.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" ECO1_SYNTH=1

ifndef ECO1_SYNTH
$(ECO1_SYNTH_NETLIST): eco1-synth ;
endif

# ======================================================================
# Layout
# ======================================================================

# The change starts from release 1.0's routed and repaired layout,
# before fill, and ends with fill, DEF, netlist and GDS as in the flow
ECO1_PD    := $(ECO1_DIR)/pd
ECO1_START := $(PD_DIR)/9_eco.odb

INPUTS_eco1_1_patch := $(ECO1_START) $(STAGE_SETUP) $(PNR_HOOKS) flow/eco1.tcl flow/reports.tcl
INPUTS_eco1_9_final := $(ECO1_PD)/1_patch.odb $(STAGE_SETUP) flow/final.tcl flow/reports.tcl

$(ECO1_PD)/%.key: $$(INPUTS_eco1_$$*) FORCE
	@mkdir -p $(ECO1_PD)/reports $(ECO1_PD)/logs
	@sha256sum $(INPUTS_eco1_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco1-patch eco1-final

eco1-patch: $(ECO1_PD)/1_patch.odb

eco1-final: $(ECO1_PD)/final.gds

# Stage script, database read, database written, as the flow's stages
define eco1_stage
	@test -n "$(PNR)" || { echo "tools/tools.mk names no router (PNR)"; exit 1; }
	@echo "stage eco1 $(3)"
	@PD_DIR=$(ECO1_PD) PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(2) \
	  $(PNR) -threads $(THREADS) -exit $(1) > $(ECO1_PD)/logs/$(3).log 2>&1 \
	  || { tail -30 $(ECO1_PD)/logs/$(3).log; exit 1; }
endef

$(ECO1_PD)/1_patch.odb: $(ECO1_PD)/1_patch.key
	$(call eco1_stage,flow/eco1.tcl,$(ECO1_START),1_patch)
	@sed -n '1,/^$$/p' $(ECO1_PD)/reports/eco1.txt

$(ECO1_PD)/9_final.odb: $(ECO1_PD)/9_final.key
	$(call eco1_stage,flow/final.tcl,$(ECO1_PD)/1_patch.odb,9_final)

$(ECO1_PD)/final.def $(ECO1_PD)/final.v: $(ECO1_PD)/9_final.odb ;

$(ECO1_PD)/final.gds: $(ECO1_PD)/final.def flow/stream.py
	@$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(ASAP7_DIR) \
	  -rd def_file=$(ECO1_PD)/final.def -rd gds_file=$@ -rd top=balloch_txas \
	  -rd black_boxes="$(SRAM_VIEWS)" > $(ECO1_PD)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO1_PD)/logs/stream.log; exit 1; }
	@tail -1 $(ECO1_PD)/logs/stream.log

.DEFAULT_GOAL := $(eco1_default_goal)
