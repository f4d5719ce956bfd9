# ----------------------------------------------------------------------
# rev2.mk
# Release 2.0, the new layout of release 1.1
# ----------------------------------------------------------------------

rev2_default_goal := $(.DEFAULT_GOAL)

# Release 2.0 is built from release 1.1's patched copy of the sources
# (make eco1-src) and release 1.1's synthesis, the released script and
# target. Its stages are the flow's, with the settings and steps of
# flow/release_2_0.tcl, in folders of its own.
REV2_DIR      := build/rev2
REV2_PD       := $(REV2_DIR)/pd
REV2_SETTINGS := flow/release_2_0.tcl
REV2_INPUTS   := flow/spares.tcl flow/size_drivers.tcl
REV2_CONFIG   := signoff/balloch_txas_rev2.toml

# Spare groups that the placement makes, and so spare flip-flops
REV2_SPARES   := 49

REV2_MAKE = $(MAKE) --no-print-directory PD_DIR=$(REV2_PD) \
  SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" ECO1_SYNTH=1 \
  RELEASE_SETTINGS=$(REV2_SETTINGS) RELEASE_INPUTS="$(REV2_INPUTS)"

.PHONY: rev2-place rev2-cts rev2-grt rev2-final

rev2-place: eco1-synth
	@$(REV2_MAKE) place

rev2-cts: eco1-synth
	@$(REV2_MAKE) cts

rev2-grt: eco1-synth
	@$(REV2_MAKE) grt

rev2-final: eco1-synth
	@$(REV2_MAKE) final

# ======================================================================
# Own checks, reports and views of the release 2.0 layout
# ======================================================================

# The release targets run again on the new layout, each in folders of
# its own. Its scan chains are its own.
REV2_SIGNOFF_DIR  := build/signoff/balloch_txas_rev2
REV2_LAYOUT_VARS  := CHECK_DB=$(REV2_PD)/9_final.odb CHECK_NETLIST=$(REV2_PD)/final.v \
                     CHECK_CHAINS=$(REV2_PD)/scan_chains.tsv FINAL_GDS=$(REV2_PD)/final.gds \
                     CHECKS_DIR=$(REV2_DIR)/checks VIEWS_DIR=$(REV2_DIR)/views REV2_LAYOUT=1
REV2_SPARE_VARS   := CHECK_DB=$(REV2_PD)/9_final.odb SPARE_GROUPS=$(REV2_SPARES) \
                     SPARES_DIR=$(REV2_DIR)/checks/spares

.PHONY: rev2-checks rev2-fourstate rev2-views rev2-checks-fail-cases rev2-floorplan \
        rev2-floorplan-cases rev2-closure-reports rev2-early rev2-equivalence

rev2-checks:
	@status=0; \
	$(REV2_MAKE) checks $(REV2_LAYOUT_VARS) || status=1; \
	echo "== check-spares"; \
	$(MAKE) --no-print-directory check-spares $(REV2_SPARE_VARS) || status=1; \
	exit $$status

rev2-fourstate: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(REV2_DIR)/checks RTL_FILES="$(ECO1_RTL_FILES)"

rev2-views:
	@$(REV2_MAKE) views $(REV2_LAYOUT_VARS) \
	  EXTRA_VIEW_FILES=$(REV2_DIR)/views/balloch_txas_spares.txt

# make views builds release 2.0's views beside those of 1.0 and 1.1
ifeq ($(ECO1_LAYOUT)$(REV2_LAYOUT)$(ECO2_LAYOUT)$(WAYS4_LAYOUT),)
views: rev2-views
endif

# The four-state case patches release 1.0's RTL, as for release 1.1
rev2-checks-fail-cases:
	@status=0; \
	$(MAKE) --no-print-directory checks-fail-cases PD_DIR=$(REV2_PD) $(REV2_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory check-spares-cases $(REV2_SPARE_VARS) || status=1; \
	exit $$status

# The placed layout against the floorplan and scan targets, with the
# spare flip-flops counted apart
rev2-floorplan: eco1-synth
	@$(REV2_MAKE) check-floorplan CHECK_SPARE_FLOPS=$(REV2_SPARES)

rev2-floorplan-cases: eco1-synth
	@$(REV2_MAKE) check-floorplan-cases CHECK_SPARE_FLOPS=$(REV2_SPARES)

# Worst paths by class, and repair buffers before and after
rev2-closure-reports:
	@status=0; \
	$(MAKE) --no-print-directory path-classes CHECK_DB=$(REV2_PD)/9_final.odb \
	  CHECKS_DIR=$(REV2_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory rev2-repair-buffers REV2_CHECK_DB=$(REV2_PD)/9_final.odb || status=1; \
	exit $$status

# The windows of release 2.0's GDS that the whole run's drc draw and
# seeds 1 to 6 judged together, and the spare groups that lie in them.
# Not part of make signoff.
REV2_DRC_SEEDS  := 1 2 3 4 5 6
REV2_DRC_REPORT := $(REV2_PD)/reports/rev2_drc_windows.txt

.PHONY: rev2-drc-cover

rev2-drc-cover: $(REV2_PD)/final.gds
	$(call need,$(REV2_SIGNOFF_DIR)/drc/violations.txt)
	@mkdir -p $(REV2_DIR)/drc
	@status=0; pids=""; \
	for seed in $(REV2_DRC_SEEDS); do \
	  signoff run $(REV2_CONFIG) --only drc --seed $$seed -j $(DRC_THREADS) --out $(REV2_DIR)/drc/seed$$seed \
	    > $(REV2_DIR)/drc/seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	draws="default=$(REV2_SIGNOFF_DIR)/drc"; \
	for seed in $(REV2_DRC_SEEDS); do \
	  grep -E "^(PASS|FAIL) +drc" $(REV2_DIR)/drc/seed$$seed.log | sed "s/^/seed $$seed: /" \
	    || { echo "seed $$seed: no drc verdict"; status=1; }; \
	  draws="$$draws seed$$seed=$(REV2_DIR)/drc/seed$$seed/drc"; \
	done; \
	$(KLAYOUT) -zz -r scripts/drc_window_cover.py -rd gds=$(REV2_PD)/final.gds -rd before=- -rd nets=- \
	  -rd draws="$$draws" -rd report=$(REV2_DRC_REPORT) -rd spares=$(REV2_PD)/final.def || status=1; \
	grep -E "^Together|spare groups lie" $(REV2_DRC_REPORT); \
	exit $$status

# ======================================================================
# Continuous integration
# ======================================================================

# The early sign-off on the placed layout, and the placed netlist proved
# against release 1.1's patched RTL
rev2-early: eco1-synth
	@$(REV2_MAKE) place
	signoff run $(REV2_CONFIG) --early $(REV2_PD)/5_place.def --out $(CI_DIR)/rev2_early

rev2-equivalence: eco1-synth
	@$(REV2_MAKE) place
	@$(REV2_MAKE) check-netlist CHECK_DB=$(REV2_PD)/5_place.odb CHECKS_DIR=$(REV2_DIR)/checks
	@$(REV2_MAKE) equivalence EQ_NETLIST=$(REV2_DIR)/checks/netlist/5_place.v \
	  EQ_DIR=$(realpath build)/rev2/eqcheck

.DEFAULT_GOAL := $(rev2_default_goal)
