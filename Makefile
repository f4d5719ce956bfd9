# ----------------------------------------------------------------------
# Makefile
# balloch_txas from synthesis to the placed layout
# ----------------------------------------------------------------------

include tools/tools.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/spares.mk
include scripts/rev2_reports.mk

.DEFAULT_GOAL := place
SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

PD_DIR   ?= build/pd
THREADS  ?= 8

# Processors for a pinned job: $(2) of those that make may use, from the
# $(1)-th on, counted from 0 and wrapping round (scripts/pick_cpus.sh).
# Under a narrower affinity mask every pinned job keeps within it.
pick_cpus = $(or $(shell sh scripts/pick_cpus.sh $(1) $(2)),$(error pick_cpus: the processors that make may use could not be read))
OPENROAD ?= openroad

# ======================================================================
# Stage inputs
# ======================================================================

# Each stage reruns only when the content of one of its inputs changes:
# its key file holds their hashes and is rewritten only on a difference.
CONSTRAINTS := constraints/balloch_txas_func.sdc constraints/grade.tcl

# A later release's stage settings, and the files that they read;
# release 1.0 names none
RELEASE_SETTINGS ?=
RELEASE_INPUTS   ?=
STAGE_SETUP := flow/setup.tcl $(CONSTRAINTS) $(RELEASE_SETTINGS) $(RELEASE_INPUTS)

# The floorplan script first, then the scripts that it sources
FLOORPLAN_SCRIPTS ?= flow/floorplan.tcl flow/pins.tcl flow/macros.tcl

INPUTS_1_floorplan := $(SYNTH_NETLIST) $(STAGE_SETUP) $(FLOORPLAN_SCRIPTS)
INPUTS_2_pdn       := $(PD_DIR)/1_floorplan.odb $(STAGE_SETUP) flow/pdn.tcl
INPUTS_3_scan      := $(PD_DIR)/2_pdn.odb $(STAGE_SETUP) flow/scan_swap.tcl
INPUTS_5_place     := $(PD_DIR)/3_scan.odb $(STAGE_SETUP) \
                      $(PD_DIR)/VDD.vsrc $(PD_DIR)/VSS.vsrc \
                      flow/place.tcl flow/scan_stitch.tcl
INPUTS_6_cts       := $(PD_DIR)/5_place.odb $(STAGE_SETUP) \
                      flow/cts.tcl flow/reports.tcl
INPUTS_7_grt       := $(PD_DIR)/6_cts.odb $(STAGE_SETUP) $(PNR_HOOKS) \
                      flow/route.tcl flow/reports.tcl
INPUTS_8_route     := $(PD_DIR)/7_grt.odb $(STAGE_SETUP) $(PNR_HOOKS) flow/route.tcl
INPUTS_9_eco       := $(PD_DIR)/8_route.odb $(STAGE_SETUP) \
                      flow/eco.tcl flow/reports.tcl
INPUTS_9_final     := $(PD_DIR)/9_eco.odb $(STAGE_SETUP) \
                      flow/final.tcl flow/reports.tcl

$(PD_DIR)/%.key: $$(INPUTS_$$*) FORCE
	@mkdir -p $(PD_DIR)/reports $(PD_DIR)/logs
	@sha256sum $(INPUTS_$*) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Stage script, database read (none for the first), database written,
# further environment
define run_stage
	@test -n "$(PNR)" || { echo "tools/tools.mk names no router (PNR)"; exit 1; }
	@echo "stage $(3)"
	@PD_DIR=$(PD_DIR) NETLIST=$(SYNTH_NETLIST) PNR_HOOKS=$(PNR_HOOKS) $(if $(2),STAGE_IN=$(2)) $(4) \
	  $(if $(RELEASE_SETTINGS),RELEASE_SETTINGS=$(RELEASE_SETTINGS)) \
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
	$(call run_stage,$(firstword $(FLOORPLAN_SCRIPTS)),,1_floorplan)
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

# ======================================================================
# Clock tree, routing, final layout
# ======================================================================

.PHONY: cts grt route eco final stream-fail-cases

KLAYOUT     ?= klayout
SRAM_VIEWS  := fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64

cts: $(PD_DIR)/6_cts.odb
	@cat $(PD_DIR)/reports/cts_summary.txt

grt: $(PD_DIR)/7_grt.odb $(PD_DIR)/grt_congestion.png
	@cat $(PD_DIR)/reports/grt_summary.txt

route: $(PD_DIR)/8_route.odb

eco: $(PD_DIR)/9_eco.odb
	@cat $(PD_DIR)/reports/eco.txt

final: $(PD_DIR)/final.gds $(PD_DIR)/final.png $(PD_DIR)/grt_congestion.png
	@cat $(PD_DIR)/reports/final_summary.txt

$(PD_DIR)/6_cts.odb: $(PD_DIR)/6_cts.key
	$(call run_stage,flow/cts.tcl,$(PD_DIR)/5_place.odb,6_cts)

$(PD_DIR)/7_grt.odb: $(PD_DIR)/7_grt.key
	$(call run_stage,flow/route.tcl,$(PD_DIR)/6_cts.odb,7_grt,ROUTE_STEP=global)

$(PD_DIR)/8_route.odb: $(PD_DIR)/8_route.key
	$(call run_stage,flow/route.tcl,$(PD_DIR)/7_grt.odb,8_route,ROUTE_STEP=detailed)
	@cat $(PD_DIR)/reports/route_summary.txt

# The ECO extracts in a session of its own, because a session that
# extracts cannot write the routed layout intact
$(PD_DIR)/9_eco.odb: $(PD_DIR)/9_eco.key
	$(call run_stage,flow/eco.tcl,$(PD_DIR)/8_route.odb,9_eco_extract,ECO_STEP=extract)
	$(call run_stage,flow/eco.tcl,$(PD_DIR)/8_route.odb,9_eco,ECO_STEP=repair)
	@sed -n '1,/^$$/p' $(PD_DIR)/reports/eco.txt

$(PD_DIR)/9_final.odb: $(PD_DIR)/9_final.key
	$(call run_stage,flow/final.tcl,$(PD_DIR)/9_eco.odb,9_final)

# The names that the sign-off configuration reads
$(PD_DIR)/final.def $(PD_DIR)/final.v: $(PD_DIR)/9_final.odb ;

$(PD_DIR)/final.gds: $(PD_DIR)/final.def flow/stream.py
	@$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(ASAP7_DIR) \
	  -rd def_file=$(PD_DIR)/final.def -rd gds_file=$@ -rd top=balloch_txas \
	  -rd black_boxes="$(SRAM_VIEWS)" > $(PD_DIR)/logs/stream.log 2>&1 \
	  || { tail -20 $(PD_DIR)/logs/stream.log; exit 1; }
	@tail -1 $(PD_DIR)/logs/stream.log

# The stream step on a DEF without the block's top cell must fail
stream-fail-cases: flow/stream.py tests/cases/stream_top_missing.def
	@rm -rf build/cases/stream; mkdir -p build/cases/stream
	@$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(ASAP7_DIR) \
	  -rd def_file=tests/cases/stream_top_missing.def -rd gds_file=build/cases/stream/top_missing.gds \
	  -rd top=balloch_txas -rd black_boxes="$(SRAM_VIEWS)" > build/cases/stream/top_missing.log 2>&1; \
	  echo $$? > build/cases/stream/top_missing.status
	@if [ -e build/cases/stream/top_missing.gds ]; then \
	  echo "tests/cases/stream_top_missing.def: the stream step wrote a GDS, but must not"; exit 1; fi
	$(call expect_failure,tests/cases/stream_top_missing.def,build/cases/stream/top_missing.log,$$(cat build/cases/stream/top_missing.status))

$(PD_DIR)/final.png: $(PD_DIR)/final.def flow/picture.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(PD_DIR)/logs/final_picture.log 2>&1 || { tail -20 $(PD_DIR)/logs/final_picture.log; exit 1; }
	@test -s $@

# The heat map exists only in the GUI, which runs here without a screen
$(PD_DIR)/grt_congestion.png: $(PD_DIR)/7_grt.odb flow/congestion.tcl
	@PICTURE_DEF=$(abspath $(PD_DIR)/7_grt.def) PICTURE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -threads $(THREADS) flow/congestion.tcl \
	  > $(PD_DIR)/logs/grt_congestion.log 2>&1 || { tail -20 $(PD_DIR)/logs/grt_congestion.log; exit 1; }
	@test -s $@

# The router draws no picture, so OpenROAD draws it from the DEF
$(PD_DIR)/place.png: $(PD_DIR)/5_place.odb flow/picture.tcl
	@PICTURE_DEF=$(abspath $(PD_DIR)/5_place.def) PICTURE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(PD_DIR)/logs/picture.log 2>&1 || { tail -20 $(PD_DIR)/logs/picture.log; exit 1; }
	@test -s $@

# The pictures in doc/ are these, scaled down, with a small palette
.PHONY: doc-pictures

doc-pictures: $(PD_DIR)/final.png $(PD_DIR)/place.png $(PD_DIR)/grt_congestion.png
	convert $(PD_DIR)/final.png -resize 480x -colors 128 doc/layout.png
	convert $(PD_DIR)/place.png -resize 480x -colors 128 doc/placement.png
	convert $(PD_DIR)/grt_congestion.png -resize 480x -colors 128 doc/congestion.png

# ======================================================================
# Floorplan check
# ======================================================================

.PHONY: check-floorplan check-floorplan-cases

# Layout whose pin segments the placed layout must repeat (a DEF), by
# ports, edge and order; without one the comparison is skipped
CHECK_PIN_REFERENCE ?=

check-floorplan: $(PD_DIR)/5_place.odb
	@CHECK_DB=$(PD_DIR)/5_place.odb CHECK_PIN_REFERENCE=$(CHECK_PIN_REFERENCE) \
	  $(PNR) -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -E "^(PASS|FAIL|SKIP|Error|floorplan check)"; exit $${PIPESTATUS[0]}

# Each case damages the placed layout in one way and must make the
# check fail with the finding named on its "expect:" line. A segments
# case compares with the layout's own placed DEF unless a reference is
# named. The other cases run without one, since a moved pin would
# fail the comparison as well as their own finding.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-floorplan-cases: $(PD_DIR)/5_place.odb
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(PD_DIR)/logs/$$(basename $$case .tcl).log; \
	  reference=; \
	  if [ "$${expect%% *}" = segments ]; then reference=$(or $(CHECK_PIN_REFERENCE),$(PD_DIR)/5_place.def); fi; \
	  CHECK_DB=$(PD_DIR)/5_place.odb CHECK_CASE=$$case CHECK_PIN_REFERENCE=$$reference \
	    $(PNR) -exit scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq "^FAIL  $${expect%% *} +$${expect#* }" $$log; then \
	    echo "$$case: the check failed, as it must"; \
	    grep "^FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$case: the check did not fail with \"$$expect\""; exit 1; \
	  fi; \
	done

# ======================================================================
# Continuous integration
# ======================================================================

CI_DIR := build/ci

.PHONY: ci ci-prepare ci-group-1 ci-group-2 ci-group-3 ci-rel22 ci-rel31 ci-rel41 \
        rel22-early rel22-equivalence

# The README's test command, on the current releases 2.2, 3.1 and 4.1.
# The syntheses and placements that several parts read are made first,
# one after the other; three groups then run side by side, each with its
# own log, at the thread counts of the release build:
#   1. release 2.2's function checks with its mutants and coverage, its
#      early sign-off, floorplan and scan check with its failing cases,
#      the placed netlist proved against its RTL, the four-state run,
#      the bench's seeded faults, the bubble case on release 2.1's RTL
#      and the stream case;
#   2. the same for release 3.1, whose pin segments are held to release
#      2.0's placed layout, with its supply feed points;
#   3. the same for release 4.1, with its mutants and coverage, its bench
#      case, the lockstep test against release 2.2 and the proofs of its
#      counters, rewrite and output slice against release 2.2's, each
#      with its failing case.
CI_GROUPS := 1 2 3

ci:
	@mkdir -p $(CI_DIR)/logs
	@$(MAKE) --no-print-directory ci-prepare
	@status=0; pids=""; \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-group-$$group > $(CI_DIR)/logs/group_$$group.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	group=0; \
	for pid in $$pids; do \
	  group=$$((group + 1)); \
	  if wait $$pid; then result=passed; else result=FAILED; status=1; fi; \
	  echo "== CI group $$group $$result"; cat $(CI_DIR)/logs/group_$$group.log; \
	done; \
	exit $$status

ci-prepare: eco1-synth rev2-place rel22-place rel31-place rel41-place

ci-group-1: ci-rel22 rel22-early rel22-floorplan rel22-floorplan-cases rel22-equivalence rel22-fourstate \
    bench-fail-cases rel22-bench-fail-cases stream-fail-cases

ci-group-2: ci-rel31 rel31-early rel31-ci-floorplan rel31-ci-floorplan-cases rel31-equivalence \
    rel31-power-sources

ci-group-3: ci-rel41 rel41-early rel41-ci-floorplan rel41-ci-floorplan-cases rel41-equivalence \
    rel41-bench-fail-cases rel41-lockstep rel41-lockstep-fail-case rel41-unit-proofs \
    rel41-unit-proofs-fail-cases

CI_CHECKS ?= lock,design,bench,mutants,coverage

ci-rel22: rel22-src
	signoff run $(REL22_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/rel22

ci-rel31: rel31-src
	signoff run $(REL31_CONFIG) --only lock,design,bench --out $(CI_DIR)/rel31

ci-rel41: rel41-src
	signoff run $(REL41_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/rel41

# The early sign-off on the placed layout, and the placed netlist proved
# against the copy's RTL
rel22-early: rel22-place
	signoff run $(REL22_CONFIG) --early $(REL22_PD)/5_place.def --out $(CI_DIR)/rel22_early

rel22-equivalence: rel22-place
	@$(REL22_MAKE) check-netlist CHECK_DB=$(REL22_PD)/5_place.odb CHECKS_DIR=$(REL22_DIR)/checks
	@$(REL22_MAKE) equivalence EQ_NETLIST=$(REL22_DIR)/checks/netlist/5_place.v \
	  EQ_DIR=$(realpath build)/rel22/eqcheck

# ======================================================================
# Sign-off
# ======================================================================

SIGNOFF_DIR := build/signoff/balloch_txas

# Releases 2.2, 3.1 and 4.1 from synthesis to GDS, each laid out anew,
# with release 1.0's and release 2.0's layouts, whose reports and pins
# the new releases' checks compare with. Each new release then gets the
# sign-off command with the release bars, the project's own
# measurements and their failing cases: the layout checks, the
# spare-cell check, the floorplan and scan check and the closure
# reports of each, release 2.2's bench case on release 2.1's RTL and the
# stream case, release 3.1's feed points, and release 4.1's bench case,
# lockstep test, tail proof and input slice proof against release 2.2,
# each with its case. Any failure fails the target, after all have run.
#
# The chains of layouts are built side by side, each stage at the
# thread count of the release build. The sign-offs run one at a time,
# since one takes most of the machine's memory; each release's own
# checks run beside the next release's sign-off.
SIGNOFF_RELEASES := 2.2 3.1 4.1
SIGNOFF_RUN_DIR  := build/signoff/run

.PHONY: signoff signoff-layouts $(addprefix signoff-run-,$(SIGNOFF_RELEASES)) \
        $(addprefix signoff-checks-,$(SIGNOFF_RELEASES))

signoff: signoff-layouts
	@rm -rf $(SIGNOFF_RUN_DIR)/signoff_* $(SIGNOFF_RUN_DIR)/checks_*
	@mkdir -p $(SIGNOFF_RUN_DIR)
	@status=0; \
	( for release in $(SIGNOFF_RELEASES); do \
	    $(MAKE) --no-print-directory signoff-run-$$release > $(SIGNOFF_RUN_DIR)/signoff_$$release.log 2>&1; \
	    echo $$? > $(SIGNOFF_RUN_DIR)/signoff_$$release.status; \
	  done ) & runs=$$!; \
	for release in $(SIGNOFF_RELEASES); do \
	  while [ ! -f $(SIGNOFF_RUN_DIR)/signoff_$$release.status ]; do sleep 10; done; \
	  echo "== release $$release: sign-off (exit $$(cat $(SIGNOFF_RUN_DIR)/signoff_$$release.status))"; \
	  cat $(SIGNOFF_RUN_DIR)/signoff_$$release.log; \
	  [ "$$(cat $(SIGNOFF_RUN_DIR)/signoff_$$release.status)" = 0 ] || status=1; \
	  $(MAKE) --no-print-directory -k signoff-checks-$$release > $(SIGNOFF_RUN_DIR)/checks_$$release.log 2>&1 \
	    && result=0 || { result=1; status=1; }; \
	  echo "== release $$release: own checks and cases (exit $$result)"; \
	  cat $(SIGNOFF_RUN_DIR)/checks_$$release.log; \
	done; \
	wait $$runs; \
	exit $$status

signoff-layouts:
	@mkdir -p $(SIGNOFF_RUN_DIR)
	@$(MAKE) --no-print-directory synth eco1-synth rel22-synth rel31-synth rel41-synth
	@status=0; pids=""; \
	$(MAKE) --no-print-directory final > $(SIGNOFF_RUN_DIR)/layout_1.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) --no-print-directory rev2-final > $(SIGNOFF_RUN_DIR)/layout_2.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) --no-print-directory rel22-final > $(SIGNOFF_RUN_DIR)/layout_3.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) --no-print-directory rel31-final > $(SIGNOFF_RUN_DIR)/layout_4.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) --no-print-directory rel41-final > $(SIGNOFF_RUN_DIR)/layout_5.log 2>&1 & pids="$$pids $$!"; \
	chain=0; \
	for pid in $$pids; do \
	  chain=$$((chain + 1)); \
	  wait $$pid || status=1; \
	  echo "== layout chain $$chain"; cat $(SIGNOFF_RUN_DIR)/layout_$$chain.log; \
	done; \
	exit $$status

signoff-run-2.2:
	signoff run $(REL22_CONFIG) --release --out build/signoff/balloch_txas_rel22

signoff-run-3.1:
	signoff run $(REL31_CONFIG) --release --out build/signoff/balloch_txas_rel31

signoff-run-4.1:
	signoff run $(REL41_CONFIG) --release --out build/signoff/balloch_txas_rel41

signoff-checks-2.2: rel22-checks rel22-fourstate rel22-floorplan rel22-floorplan-cases rel22-closure-reports \
    rel22-checks-fail-cases rel22-bench-fail-cases rev2-repair-buffers-cases stream-fail-cases

signoff-checks-3.1: rel31-checks rel31-fourstate rel31-floorplan rel31-floorplan-cases rel31-closure-reports \
    rel31-checks-fail-cases rel31-power-sources

signoff-checks-4.1: rel41-checks rel41-fourstate rel41-floorplan rel41-floorplan-cases rel41-closure-reports \
    rel41-checks-fail-cases rel41-bench-fail-cases rel41-lockstep rel41-lockstep-fail-case \
    rel41-tail-proof rel41-tail-proof-fail-case rel41-rx-proof rel41-rx-proof-fail-case

# The hand-off views of the three releases
.PHONY: release-views

release-views: rel22-views rel31-views rel41-views

# First 16 hex digits of each release's final DEF and GDS and of its
# netlist, slow Liberty and LEF views, as the run records list them.
# The views come from make release-views; a file not built is named so.
RELEASE_FOLDERS = 2.2:$(REL22_PD):$(REL22_DIR)/views 3.1:$(REL31_DIR)/pd:$(REL31_DIR)/views \
                   4.1:$(REL41_DIR)/pd:$(REL41_DIR)/views

.PHONY: release-hashes

release-hashes:
	@printf "%-8s %-18s %-18s %-18s %-18s %-18s\n" Release final.def final.gds final.v "SS Liberty" LEF
	@for item in $(RELEASE_FOLDERS); do \
	  IFS=: read release layout views <<< "$$item"; \
	  line=$$(printf "%-8s" $$release); \
	  for file in $$layout/final.def $$layout/final.gds $$layout/final.v $$views/balloch_txas_SS.lib $$views/balloch_txas.lef; do \
	    if [ -f $$file ]; then line="$$line $$(printf '%-18s' $$(sha256sum $$file | cut -c1-16))"; \
	    else line="$$line $$(printf '%-18s' 'not built')"; fi; \
	  done; \
	  echo "$$line"; \
	done

# ======================================================================
# Housekeeping
# ======================================================================

.PHONY: clean-pd FORCE
FORCE:

clean-pd:
	rm -rf $(PD_DIR)

# ======================================================================
# Release 1.1
# ======================================================================

# The first ECO, on release 1.0's layout; it needs the stages above
include scripts/eco1.mk

# ======================================================================
# Release 2.0
# ======================================================================

# The new layout of release 1.1, in folders of its own
include scripts/rev2.mk

# ======================================================================
# Release 2.1
# ======================================================================

# The metal-only ECO on release 2.0's final layout
include scripts/eco2.mk
include scripts/eco2_bench.mk
include scripts/drc_clips.mk

# ======================================================================
# Release 3.0
# ======================================================================

# The four-way derivative in its own outline, in folders of its own
include scripts/ways4.mk
include scripts/ways4_drc.mk

# ======================================================================
# Release 4.0
# ======================================================================

# The 1.2 GHz speed grade of release 2.1 in release 2.0's footprint
include scripts/speed.mk
include scripts/lockstep.mk

# ======================================================================
# Proofs outside CI
# ======================================================================

# Induction proof of the rewrite's reserved tail cycle, and its case
include scripts/tail_proof.mk
include scripts/speed_tail_proof.mk
include scripts/speed_rx_proof.mk
include scripts/speed_unit_proofs.mk

# ======================================================================
# Releases 2.2, 3.1 and 4.1
# ======================================================================

# The register bubble mend on releases 2.1, 3.0 and 4.0, laid out anew
include scripts/bubble.mk
