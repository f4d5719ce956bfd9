# ----------------------------------------------------------------------
# Makefile
# balloch_txas from synthesis to the placed layout
# ----------------------------------------------------------------------

include tools/tools.mk

.DEFAULT_GOAL := place
SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

PD_DIR   ?= build/pd
THREADS  ?= 8
OPENROAD ?= openroad

# ======================================================================
# Stage inputs
# ======================================================================

# Each stage reruns only when the content of one of its inputs changes:
# its key file holds their hashes and is rewritten only on a difference.
CONSTRAINTS := constraints/balloch_txas_func.sdc constraints/grade.tcl
STAGE_SETUP := flow/setup.tcl $(CONSTRAINTS)

INPUTS_1_floorplan := $(SYNTH_NETLIST) $(STAGE_SETUP) \
                      flow/floorplan.tcl flow/pins.tcl flow/macros.tcl
INPUTS_2_pdn       := $(PD_DIR)/1_floorplan.odb $(STAGE_SETUP) flow/pdn.tcl
INPUTS_3_scan      := $(PD_DIR)/2_pdn.odb $(STAGE_SETUP) flow/scan_swap.tcl
INPUTS_5_place     := $(PD_DIR)/3_scan.odb $(STAGE_SETUP) \
                      $(PD_DIR)/VDD.vsrc $(PD_DIR)/VSS.vsrc \
                      flow/place.tcl flow/scan_stitch.tcl

$(PD_DIR)/%.key: $$(INPUTS_$$*) FORCE
	@mkdir -p $(PD_DIR)/reports $(PD_DIR)/logs
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stage script, database read (none for the first), database written
define run_stage
	@test -n "$(PNR)" || { echo "tools/tools.mk names no router (PNR)"; exit 1; }
	@echo "stage $(3)"
	@PD_DIR=$(PD_DIR) NETLIST=$(SYNTH_NETLIST) $(if $(2),STAGE_IN=$(2)) \
	  $(PNR) -threads $(THREADS) -exit $(1) > $(PD_DIR)/logs/$(3).log 2>&1 \
	  || { tail -30 $(PD_DIR)/logs/$(3).log; exit 1; }
endef

# ======================================================================
# Floorplan, grid, scan, placement
# ======================================================================

.PHONY: floorplan pdn scan place

floorplan: $(PD_DIR)/1_floorplan.odb
pdn:       $(PD_DIR)/2_pdn.odb
scan:      $(PD_DIR)/3_scan.odb

$(PD_DIR)/1_floorplan.odb: $(PD_DIR)/1_floorplan.key
	$(call run_stage,flow/floorplan.tcl,,1_floorplan)
	@cat $(PD_DIR)/reports/floorplan.txt

$(PD_DIR)/2_pdn.odb: $(PD_DIR)/2_pdn.key
	$(call run_stage,flow/pdn.tcl,$(PD_DIR)/1_floorplan.odb,2_pdn)

# Supply feed points come with the grid
$(PD_DIR)/VDD.vsrc $(PD_DIR)/VSS.vsrc: $(PD_DIR)/2_pdn.odb ;

$(PD_DIR)/3_scan.odb: $(PD_DIR)/3_scan.key
	$(call run_stage,flow/scan_swap.tcl,$(PD_DIR)/2_pdn.odb,3_scan)
	@head -2 $(PD_DIR)/reports/scan_swap.txt

$(PD_DIR)/5_place.odb: $(PD_DIR)/5_place.key
	$(call run_stage,flow/place.tcl,$(PD_DIR)/3_scan.odb,5_place)

place: $(PD_DIR)/5_place.odb $(PD_DIR)/place.png
	@cat $(PD_DIR)/reports/place_summary.txt

# The router draws no picture, so OpenROAD draws it from the DEF
$(PD_DIR)/place.png: $(PD_DIR)/5_place.odb flow/picture.tcl
	@PICTURE_DEF=$(abspath $(PD_DIR)/5_place.def) PICTURE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(PD_DIR)/logs/picture.log 2>&1 || { tail -20 $(PD_DIR)/logs/picture.log; exit 1; }
	@test -s $@

# ======================================================================
# Floorplan check
# ======================================================================

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: $(PD_DIR)/5_place.odb
	@CHECK_DB=$(PD_DIR)/5_place.odb $(PNR) -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -E "^(PASS|FAIL|Error|floorplan check)"; exit $${PIPESTATUS[0]}

# Each case damages the placed layout in one way and must make the
# check fail with the finding named on its "expect:" line
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-floorplan-cases: $(PD_DIR)/5_place.odb
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(PD_DIR)/logs/$$(basename $$case .tcl).log; \
	  CHECK_DB=$(PD_DIR)/5_place.odb CHECK_CASE=$$case $(PNR) -exit scripts/check_floorplan.tcl \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq "^FAIL  $${expect%% *} +$${expect#* }" $$log; then \
	    echo "$$case: the check failed, as it must"; \
	    grep "^FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$case: the check did not fail with \"$$expect\""; exit 1; \
	  fi; \
	done

# ======================================================================
# Housekeeping
# ======================================================================

.PHONY: clean-pd FORCE
FORCE:

clean-pd:
	rm -rf $(PD_DIR)
