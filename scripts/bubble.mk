# ----------------------------------------------------------------------
# bubble.mk
# Releases 2.2, 3.1 and 4.1 with the register bubble mend
# ----------------------------------------------------------------------

bubble_default_goal := $(.DEFAULT_GOAL)

# Each release is its predecessor's copy with the patches of eco/bubble/
# applied last, laid out anew by its predecessor's flow, in folders of
# its own. The targets of releases 3.0 and 4.0 build and check releases
# 3.1 and 4.1, with their folders, copies and configurations named here.

# ======================================================================
# Release 2.2
# ======================================================================

# Release 2.1's patched copy with the mend, built by release 2.1's
# target in a folder of its own, and laid out by release 2.0's flow
REL22_DIR     := build/rel22
REL22_SRC     := $(REL22_DIR)/src
REL22_PD      := $(REL22_DIR)/pd
REL22_PATCHES := $(ECO2_PATCHES) eco/bubble/rtl.patch eco/bubble/tb.patch
REL22_CONFIG  := signoff/balloch_txas_rel22.toml
REL22_VARS    := ECO2_DIR=$(REL22_DIR) ECO2_PATCHES="$(REL22_PATCHES)"

REL22_RTL_FILES := $(addprefix $(REL22_SRC)/,$(ECO1_RTL))

REL22_MAKE = $(MAKE) --no-print-directory PD_DIR=$(REL22_PD) \
  SYNTH_DIR=$(REL22_DIR)/syn RTL_FILES="$(REL22_RTL_FILES)" ECO1_SYNTH=1 \
  RELEASE_SETTINGS=$(REV2_SETTINGS) RELEASE_INPUTS="$(REV2_INPUTS)"

.PHONY: rel22-src rel22-synth rel22-place rel22-cts rel22-grt rel22-final

rel22-src:
	@$(MAKE) --no-print-directory eco2-src $(REL22_VARS)

rel22-synth:
	@$(MAKE) --no-print-directory eco2-synth $(REL22_VARS)

rel22-place: rel22-synth
	@$(REL22_MAKE) place

rel22-cts: rel22-synth
	@$(REL22_MAKE) cts

rel22-grt: rel22-synth
	@$(REL22_MAKE) grt

rel22-final: rel22-synth
	@$(REL22_MAKE) final

# ======================================================================
# Release 3.1
# ======================================================================

# Release 2.2's copy at MAC_WAYS = 4, by release 3.0's targets
REL31_DIR    := build/rel31
REL31_CONFIG := signoff/balloch_txas_rel31.toml
REL31_VARS   := WAYS4_DIR=$(REL31_DIR) $(REL22_VARS) WAYS4_CONFIG=$(REL31_CONFIG) \
                WAYS4_SIGNOFF_DIR=build/signoff/balloch_txas_rel31 \
                WAYS4_PIN_REFERENCE=$(REL22_PD)/final.def

.PHONY: rel31-src rel31-synth rel31-place rel31-final

rel31-src:
	@$(MAKE) --no-print-directory ways4-src $(REL31_VARS)

rel31-synth:
	@$(MAKE) --no-print-directory ways4-synth $(REL31_VARS)

rel31-place:
	@$(MAKE) --no-print-directory ways4-place $(REL31_VARS)

rel31-final:
	@$(MAKE) --no-print-directory ways4-final $(REL31_VARS)

# ======================================================================
# Release 4.1
# ======================================================================

# Release 2.1's copy with the speed grade's patches and the mend of the
# speed grade's input slice, by release 4.0's targets. The comparisons
# of release 4.0 with release 2.1 compare release 4.1 with release 2.2.
REL41_DIR     := build/rel41
REL41_CONFIG  := signoff/balloch_txas_rel41.toml
REL41_PATCHES := eco/speed/rtl.patch eco/speed/tb.patch eco/bubble/speed_rtl.patch eco/bubble/speed_tb.patch
REL41_VARS    := SPEED_DIR=$(REL41_DIR) SPEED_PATCHES="$(REL41_PATCHES)" SPEED_CONFIG=$(REL41_CONFIG) \
                 SPEED_SIGNOFF_DIR=build/signoff/balloch_txas_rel41 \
                 SPEED_PIN_REFERENCE=$(REL22_PD)/final.def
REL41_GOLD    := ECO2_SRC=$(REL22_SRC) SPEED_RELEASE=4.1 SPEED_GOLD_RELEASE=2.2 \
                 SPEED_UNIT_PROOF_DIR=$(REL41_DIR)/unit_proofs \
                 SPEED_RX_PROOF_DIR=$(REL41_DIR)/rx_proof \
                 LOCKSTEP_CASE=tests/cases/rel41_lockstep_ready_late.patch \
                 SPEED_RX_PROOF_CASE=tests/cases/rel41_lockstep_ready_late.patch

.PHONY: rel41-src rel41-synth rel41-place rel41-final

rel41-src:
	@$(MAKE) --no-print-directory speed-src $(REL41_VARS)

rel41-synth:
	@$(MAKE) --no-print-directory speed-synth $(REL41_VARS)

rel41-place:
	@$(MAKE) --no-print-directory speed-place $(REL41_VARS)

rel41-final:
	@$(MAKE) --no-print-directory speed-final $(REL41_VARS)

# ======================================================================
# Own checks, reports and views of release 2.2
# ======================================================================

# Release 2.0's targets on the new layout, in release 2.2's folders. The
# floorplan gives it release 2.0's 49 spare groups.
REL22_LAYOUT_VARS := CHECK_DB=$(REL22_PD)/9_final.odb CHECK_NETLIST=$(REL22_PD)/final.v \
                     CHECK_CHAINS=$(REL22_PD)/scan_chains.tsv FINAL_GDS=$(REL22_PD)/final.gds \
                     CHECKS_DIR=$(REL22_DIR)/checks VIEWS_DIR=$(REL22_DIR)/views REV2_LAYOUT=1
REL22_SPARE_VARS  := CHECK_DB=$(REL22_PD)/9_final.odb SPARE_GROUPS=$(REV2_SPARES) \
                     SPARES_DIR=$(REL22_DIR)/checks/spares

.PHONY: rel22-checks rel22-fourstate rel22-views rel22-checks-fail-cases rel22-floorplan \
        rel22-floorplan-cases rel22-closure-reports rel22-bench-fail-cases

rel22-checks:
	@status=0; \
	$(REL22_MAKE) checks $(REL22_LAYOUT_VARS) || status=1; \
	echo "== check-spares"; \
	$(MAKE) --no-print-directory check-spares $(REL22_SPARE_VARS) || status=1; \
	exit $$status

rel22-fourstate: rel22-src
	@$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(REL22_DIR)/checks RTL_FILES="$(REL22_RTL_FILES)"

rel22-views:
	@$(REL22_MAKE) views $(REL22_LAYOUT_VARS) \
	  EXTRA_VIEW_FILES=$(REL22_DIR)/views/balloch_txas_spares.txt

rel22-checks-fail-cases:
	@status=0; \
	$(MAKE) --no-print-directory checks-fail-cases PD_DIR=$(REL22_PD) $(REL22_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory check-spares-cases $(REL22_SPARE_VARS) || status=1; \
	exit $$status

# The placed layout against the floorplan and scan targets, with the
# spare flip-flops counted apart and the pin segments held to release
# 2.0's placed layout
rel22-floorplan: rel22-synth
	$(call need,$(REV2_PD)/5_place.def)
	@$(REL22_MAKE) check-floorplan CHECK_SPARE_FLOPS=$(REV2_SPARES) CHECK_PIN_REFERENCE=$(REV2_PD)/5_place.def

rel22-floorplan-cases: rel22-synth
	$(call need,$(REV2_PD)/5_place.def)
	@$(REL22_MAKE) check-floorplan-cases CHECK_SPARE_FLOPS=$(REV2_SPARES) CHECK_PIN_REFERENCE=$(REV2_PD)/5_place.def

# Worst paths by class, and repair buffers against release 1.0's
rel22-closure-reports:
	@status=0; \
	$(MAKE) --no-print-directory path-classes CHECK_DB=$(REL22_PD)/9_final.odb \
	  CHECKS_DIR=$(REL22_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory rev2-repair-buffers REV2_CHECK_DB=$(REL22_PD)/9_final.odb \
	  REV2_SYNTH_NETLIST=$(REL22_DIR)/syn/balloch_txas.v REV2_CLOSURE_DIR=$(REL22_DIR)/checks/closure \
	  || status=1; \
	exit $$status

# The bench of release 2.2 on release 2.1's RTL must fail in the bubble
# phase, as a frame then takes 14 cycles
REL22_RELEASE   := eco/bubble/release_2_1.case
REL22_CASES_DIR := $(REL22_DIR)/cases

rel22-bench-fail-cases: rel22-src eco2-src $(CELL_MODELS) $(REL22_RELEASE)
	@folder=$(REL22_CASES_DIR)/release_2_1; \
	rm -rf $$folder; mkdir -p $$folder; \
	{ printf "%s\n" $(ECO2_RTL_FILES); printf '%s\n' $(addprefix $(REL22_SRC)/,$(SRAM_MODELS)); \
	  grep SEQ $(CELL_MODELS); echo $(REL22_SRC)/tb/txas_model_pkg.sv; echo $(REL22_SRC)/tb/balloch_txas_tb.sv; } \
	  > $$folder/files.f; \
	plusargs=$$(sed -n 's/^# run: //p' $(REL22_RELEASE)); \
	test -n "$$plusargs" || { echo "$(REL22_RELEASE) has no run: line"; exit 1; }; \
	$(call simulate,$$folder/files.f,balloch_txas_tb,$$folder/run.log,$$plusargs); \
	status=$$?; grep -q "^BENCH FAIL" $$folder/run.log && status=1; \
	$(MAKE) --no-print-directory bench-case-verdict CASE=$(REL22_RELEASE) LOG=$$folder/run.log STATUS=$$status

# ======================================================================
# Own checks, reports and views of releases 3.1 and 4.1
# ======================================================================

# Release 3.0's and 4.0's targets in the new releases' folders
REL31_TARGETS := checks fourstate views checks-fail-cases floorplan floorplan-cases closure-reports \
                 power-sources early equivalence ci-floorplan ci-floorplan-cases
REL41_TARGETS := checks fourstate views checks-fail-cases floorplan floorplan-cases closure-reports \
                 bench-fail-cases early equivalence ci-floorplan ci-floorplan-cases

.PHONY: $(addprefix rel31-,$(REL31_TARGETS)) $(addprefix rel41-,$(REL41_TARGETS)) \
        rel41-lockstep rel41-lockstep-fail-case rel41-unit-proofs rel41-unit-proofs-fail-cases \
        rel41-tail-proof rel41-tail-proof-fail-case rel41-rx-proof rel41-rx-proof-fail-case

$(addprefix rel31-,$(REL31_TARGETS)): rel31-%:
	@$(MAKE) --no-print-directory ways4-$* $(REL31_VARS)

$(addprefix rel41-,$(REL41_TARGETS)): rel41-%:
	@$(MAKE) --no-print-directory speed-$* $(REL41_VARS)

# Their transition buffers are compared with release 2.0's report
rel31-closure-reports rel41-closure-reports: rev2-repair-buffers

# CI routes no layout, so release 3.1's pin segments are held to release
# 2.0's placed one, whose ports, pin shapes and order the frozen tables
# keep
.PHONY: ways4-ci-floorplan ways4-ci-floorplan-cases

ways4-ci-floorplan:
	@$(MAKE) --no-print-directory ways4-floorplan WAYS4_PIN_REFERENCE=$(REV2_PD)/5_place.def

ways4-ci-floorplan-cases:
	@$(MAKE) --no-print-directory ways4-floorplan-cases WAYS4_PIN_REFERENCE=$(REV2_PD)/5_place.def

# Release 4.1 against release 2.2, as release 4.0 against release 2.1
rel41-lockstep rel41-lockstep-fail-case rel41-unit-proofs rel41-unit-proofs-fail-cases \
rel41-rx-proof rel41-rx-proof-fail-case: rel41-%:
	@$(MAKE) --no-print-directory speed-$* $(REL41_VARS) $(REL41_GOLD)

# The released case names the old bubble's counter, so release 4.1 has
# its own
rel41-tail-proof rel41-tail-proof-fail-case: rel41-%:
	@$(MAKE) --no-print-directory speed-$* $(REL41_VARS) SPEED_TAIL_PROOF_DIR=$(REL41_DIR)/tail_proof \
	  SPEED_TAIL_PROOF_CASE=tests/cases/rel41_tail_proof_no_reservation.patch

# ======================================================================
# Pictures
# ======================================================================

# The pictures of the routed layouts in the README
.PHONY: bubble-doc-pictures

bubble-doc-pictures: $(REL22_PD)/final.png $(REL31_DIR)/pd/final.png $(REL41_DIR)/pd/final.png
	convert $(REL22_PD)/final.png -resize 480x -colors 128 doc/layout_2_2.png
	convert $(REL31_DIR)/pd/final.png -resize 440x -colors 128 doc/layout_3_1.png
	convert $(REL41_DIR)/pd/final.png -resize 440x -colors 128 doc/layout_4_1.png

.DEFAULT_GOAL := $(bubble_default_goal)
