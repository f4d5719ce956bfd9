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
	@sha256sum $(ECO1_PATCHES) $(ECO1_BASE) scripts/eco1.mk scripts/eco1_design.py > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# A patch that does not apply exactly, with no offset or fuzz, fails. The
# SRAM models include the model registry by its path from the checkout's
# root, so the copied models are pointed at the copy's registry.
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
	@sed -i 's|^`include "tb/models/|`include "$(ECO1_SRC)/tb/models/|' $(ECO1_SRC)/tb/models/*.sv
	@python3 scripts/eco1_design.py design.json $(ECO1_SRC) > $@.$$$$ && mv $@.$$$$ $@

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
	@sha256sum $(INPUTS_eco1_$*) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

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

# ======================================================================
# Own checks and views of the ECO layout
# ======================================================================

# The release targets run again on the ECO layout, each in folders of its
# own. The scan chains are release 1.0's, which the ECO keeps.
ECO1_SIGNOFF_DIR := build/signoff/balloch_txas_eco1
ECO1_LAYOUT_VARS := CHECK_DB=$(ECO1_PD)/9_final.odb CHECK_NETLIST=$(ECO1_PD)/final.v \
                    FINAL_GDS=$(ECO1_PD)/final.gds CHECKS_DIR=$(ECO1_DIR)/checks \
                    VIEWS_DIR=$(ECO1_DIR)/views ECO1_LAYOUT=1

.PHONY: eco1-checks eco1-fourstate eco1-views eco1-checks-fail-cases eco1-bench-fail-cases

eco1-checks:
	@$(MAKE) --no-print-directory checks $(ECO1_LAYOUT_VARS)

eco1-fourstate: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(ECO1_DIR)/checks RTL_FILES="$(ECO1_RTL_FILES)"

eco1-views:
	@$(MAKE) --no-print-directory views $(ECO1_LAYOUT_VARS)

eco1-checks-fail-cases:
	@$(MAKE) --no-print-directory checks-fail-cases $(ECO1_LAYOUT_VARS)

# make views builds the ECO's views beside release 1.0's
ifeq ($(ECO1_LAYOUT)$(REV2_LAYOUT)$(ECO2_LAYOUT)$(WAYS4_LAYOUT),)
views: eco1-views
endif

# ======================================================================
# Bench cases of the patched copy
# ======================================================================

# Each case runs the patched bench and model against RTL that must fail
# it: release 1.0's own RTL, and the patched RTL with a seeded fault. The
# run named on the case's "run:" line must fail with its "expect:"
# pattern. The 1.0 case is kept as the record that the new phase fails
# without the change.
ECO1_CASES       := $(sort $(wildcard eco/cases/bench_*.patch))
ECO1_SRAM_MODELS := $(addprefix $(ECO1_SRC)/,$(SRAM_MODELS))
ECO1_CASES_DIR   := $(ECO1_DIR)/cases

define eco1_case_files
	{ printf "%s\n" $(1); printf '%s\n' $(ECO1_SRAM_MODELS); grep SEQ $(CELL_MODELS); \
	  echo $(ECO1_SRC)/tb/txas_model_pkg.sv; echo $(ECO1_SRC)/tb/balloch_txas_tb.sv; } > $(2)
endef

eco1-bench-fail-cases: $(ECO1_DESIGN) $(CELL_MODELS) $(ECO1_CASES) eco/release_1_0.case
	@for case in eco/release_1_0.case $(ECO1_CASES); do \
	  name=$$(basename $$case | sed 's/\.[a-z]*$$//'); \
	  folder=$(ECO1_CASES_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if [ $$case = eco/release_1_0.case ]; then \
	    $(call eco1_case_files,$(ECO1_RTL),$$folder/files.f); \
	  else \
	    cp -r $(ECO1_SRC)/rtl $$folder/rtl; \
	    patch -s -p1 -F0 -d $$folder < $$case || exit 1; \
	    $(call eco1_case_files,$(addprefix $$folder/,$(ECO1_RTL)),$$folder/files.f); \
	  fi; \
	  plusargs=$$(sed -n 's/^# run: //p' $$case); \
	  test -n "$$plusargs" || { echo "$$case has no run: line"; exit 1; }; \
	  $(call simulate,$$folder/files.f,balloch_txas_tb,$$folder/run.log,$$plusargs); \
	  status=$$?; grep -q "^BENCH FAIL" $$folder/run.log && status=1; \
	  echo $$status > $$folder/status; \
	done
	@for case in eco/release_1_0.case $(ECO1_CASES); do \
	  folder=$(ECO1_CASES_DIR)/$$(basename $$case | sed 's/\.[a-z]*$$//'); \
	  $(MAKE) --no-print-directory bench-case-verdict CASE=$$case LOG=$$folder/run.log STATUS=$$(cat $$folder/status) || exit 1; \
	done

.DEFAULT_GOAL := $(eco1_default_goal)
