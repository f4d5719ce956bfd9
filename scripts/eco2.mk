# ----------------------------------------------------------------------
# eco2.mk
# Release 2.1: the metal-only ECO on release 2.0
# ----------------------------------------------------------------------

eco2_default_goal := $(.DEFAULT_GOAL)

# The patches in eco/eco2/ apply on top of release 1.1's patched copy, to
# a copy of their own, in the same way as release 1.1's
ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN  := $(ECO2_SRC)/design.json

.PHONY: eco2-src

eco2-src: $(ECO2_DESIGN)

$(ECO2_DIR)/src.key: $(ECO2_PATCHES) $(ECO1_DIR)/src.key scripts/eco2.mk scripts/eco1_design.py FORCE
	@mkdir -p $(ECO2_DIR)
	@sha256sum $(ECO2_PATCHES) $(ECO1_DIR)/src.key scripts/eco2.mk scripts/eco1_design.py > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO2_DESIGN): $(ECO2_DIR)/src.key $(ECO1_DESIGN)
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -F0 -d $(ECO2_SRC) < $$patch > $(ECO2_DIR)/patch.log 2>&1 \
	    && ! grep -Eq "offset|fuzz" $(ECO2_DIR)/patch.log \
	    || { echo "$$patch does not apply to release 1.1"; cat $(ECO2_DIR)/patch.log; rm -rf $(ECO2_SRC); exit 1; }; \
	  echo "applied $$patch"; \
	done
	@sed -i 's|^`include "$(ECO1_SRC)/tb/models/|`include "$(ECO2_SRC)/tb/models/|' $(ECO2_SRC)/tb/models/*.sv
	@python3 scripts/eco1_design.py design.json $(ECO2_SRC) > $@.$$$$ && mv $@.$$$$ $@

# The copy's RTL files, in design.json's order
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(ECO1_RTL))

$(ECO2_RTL_FILES): $(ECO2_DESIGN) ;

# ======================================================================
# Reference netlist
# ======================================================================

# Release 1.0's synthesis target and script on the release 2.1 copy
ECO2_SYNTH_DIR     := $(ECO2_DIR)/syn
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/balloch_txas.v

.PHONY: eco2-synth

eco2-synth: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" ECO1_SYNTH=1

ifndef ECO1_SYNTH
$(ECO2_SYNTH_NETLIST): eco2-synth ;
endif

# ======================================================================
# Layout
# ======================================================================

# The change starts from release 2.0's final, filled layout. The patch
# stage moves pins onto spare cells, the route stage routes the changed
# nets in a scratch session with every other wire held, and the final
# stage takes their wires into the patched layout and writes the views.
ECO2_PD       := $(ECO2_DIR)/pd
ECO2_START    := $(REV2_PD)/9_final.odb
ECO2_SETTINGS := RELEASE_SETTINGS=$(REV2_SETTINGS)

# Signal layers of the changed nets. The policy SRAM's read data pins
# lie on M4, so M4 is the lowest top layer that reaches them (run 014).
ECO2_LAYERS ?= M2-M4

INPUTS_eco2_1_patch := $(ECO2_START) $(REV2_PD)/scan_chains.tsv $(ECO2_SYNTH_NETLIST) \
                       $(STAGE_SETUP) $(REV2_SETTINGS) $(REV2_INPUTS) flow/eco2.tcl flow/reports.tcl
INPUTS_eco2_2_route := $(ECO2_PD)/1_patch.odb $(PNR_HOOKS) flow/eco2_route.tcl
INPUTS_eco2_9_final := $(ECO2_PD)/2_route.def $(REV2_PD)/final.def \
                       $(STAGE_SETUP) $(REV2_SETTINGS) $(REV2_INPUTS) flow/eco2_final.tcl flow/reports.tcl

$(ECO2_PD)/%.key: $$(INPUTS_eco2_$$*) FORCE
	@mkdir -p $(ECO2_PD)/reports $(ECO2_PD)/logs
	@{ sha256sum $(INPUTS_eco2_$*); echo "layers $(ECO2_LAYERS)"; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: eco2-patch eco2-final

eco2-patch: $(ECO2_PD)/1_patch.odb

eco2-final: $(ECO2_PD)/final.gds

# Stage script, database read, log name, further environment
define eco2_stage
	@test -n "$(PNR)" || { echo "tools/tools.mk names no router (PNR)"; exit 1; }
	@echo "stage eco2 $(3)"
	@PD_DIR=$(ECO2_PD) $(ECO2_SETTINGS) $(if $(2),STAGE_IN=$(2)) $(4) \
	  $(PNR) -threads $(THREADS) -exit $(1) > $(ECO2_PD)/logs/$(3).log 2>&1 \
	  || { tail -30 $(ECO2_PD)/logs/$(3).log; exit 1; }
endef

$(ECO2_PD)/1_patch.odb: $(ECO2_PD)/1_patch.key
	$(call eco2_stage,flow/eco2.tcl,$(ECO2_START),1_patch,ECO_REFERENCE=$(ECO2_SYNTH_NETLIST) ECO_CHAINS=$(REV2_PD)/scan_chains.tsv ECO_LAYERS=$(ECO2_LAYERS))
	@sed -n '/^Nets whose pins change/,$$p' $(ECO2_PD)/reports/eco2_patch.txt

$(ECO2_PD)/1_patch.def $(ECO2_PD)/changed_nets.txt $(ECO2_PD)/spares_used.tsv $(ECO2_PD)/scan_chains.tsv: $(ECO2_PD)/1_patch.odb ;

$(ECO2_PD)/2_route.def: $(ECO2_PD)/2_route.key
	$(call eco2_stage,flow/eco2_route.tcl,,2_route,ECO_LAYERS=$(ECO2_LAYERS) PNR_HOOKS=$(PNR_HOOKS))
	@grep -E "^held|^Total wire length =" $(ECO2_PD)/logs/2_route.log

$(ECO2_PD)/9_final.odb: $(ECO2_PD)/9_final.key
	$(call eco2_stage,flow/eco2_final.tcl,$(ECO2_PD)/1_patch.odb,9_final,ECO_RELEASE_DEF=$(REV2_PD)/final.def)
	@cat $(ECO2_PD)/reports/eco2_nets.txt

$(ECO2_PD)/final.def $(ECO2_PD)/final.v: $(ECO2_PD)/9_final.odb ;

$(ECO2_PD)/final.gds: $(ECO2_PD)/final.def flow/stream.py
	@$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(ASAP7_DIR) \
	  -rd def_file=$(ECO2_PD)/final.def -rd gds_file=$@ -rd top=balloch_txas \
	  -rd black_boxes="$(SRAM_VIEWS)" > $(ECO2_PD)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO2_PD)/logs/stream.log; exit 1; }
	@tail -1 $(ECO2_PD)/logs/stream.log

# ======================================================================
# Records of the change
# ======================================================================

# The GDS layers whose shapes differ from release 2.0's, and the clock
# leaf that the new flip-flop joined, before and after, at SS and FF
ECO2_LEAF := clknet_leaf_373_core_clk

.PHONY: eco2-layers eco2-leaf

eco2-layers: $(ECO2_PD)/reports/eco2_layers.txt
	@cat $<

$(ECO2_PD)/reports/eco2_layers.txt: $(ECO2_PD)/final.gds $(REV2_PD)/final.gds scripts/gds_layer_diff.py
	@$(KLAYOUT) -zz -r scripts/gds_layer_diff.py -rd before=$(REV2_PD)/final.gds -rd after=$(ECO2_PD)/final.gds \
	  -rd layer_names=$(ASAP7_DIR)/KLayout/asap7.lyp -rd report=$@

ECO2_LEAF_REPORTS := $(foreach layout,before after,$(foreach corner,SS FF,$(ECO2_PD)/reports/leaf_$(layout)_$(corner).txt))

eco2-leaf: $(ECO2_LEAF_REPORTS)
	@grep -h "^load\|^worst" $^

$(ECO2_PD)/reports/leaf_before_%.txt: $(REV2_PD)/9_final.odb scripts/clock_leaf.tcl
	@CHECK_DB=$< LEAF_CORNER=$* LEAF_NET=$(ECO2_LEAF) LEAF_REPORT=$@ \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_leaf.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

$(ECO2_PD)/reports/leaf_after_%.txt: $(ECO2_PD)/9_final.odb scripts/clock_leaf.tcl
	@CHECK_DB=$< LEAF_CORNER=$* LEAF_NET=$(ECO2_LEAF) LEAF_REPORT=$@ \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_leaf.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

# The sign-off's drc judges 92 of its 456 windows in a draw. The wires
# of the changed nets are held against the windows of the whole run's
# draw and of further seeds, and a wire that no draw judged is listed as
# unchecked.
ECO2_DRC_SEEDS := 1 2 3 4
ECO2_DRC_DRAWS = default=$(ECO2_SIGNOFF_DIR)/drc $(foreach seed,$(ECO2_DRC_SEEDS),seed$(seed)=$(ECO2_DIR)/drc/seed$(seed)/drc)

.PHONY: eco2-drc-cover

eco2-drc-cover: $(ECO2_PD)/final.gds
	$(call need,$(ECO2_SIGNOFF_DIR)/drc/violations.txt)
	@mkdir -p $(ECO2_DIR)/drc
	@status=0; \
	for seed in $(ECO2_DRC_SEEDS); do \
	  signoff run $(ECO2_CONFIG) --only drc --seed $$seed --out $(ECO2_DIR)/drc/seed$$seed \
	    > $(ECO2_DIR)/drc/seed$$seed.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) +drc" $(ECO2_DIR)/drc/seed$$seed.log | sed "s/^/seed $$seed: /"; \
	done; \
	$(KLAYOUT) -zz -r scripts/drc_window_cover.py -rd gds=$(ECO2_PD)/final.gds -rd before=$(REV2_PD)/final.gds -rd nets=$(ECO2_PD)/changed_nets.txt \
	  -rd draws="$(ECO2_DRC_DRAWS)" -rd report=$(ECO2_PD)/reports/eco2_drc_windows.txt || status=1; \
	exit $$status

# Further draws until every window that holds a new wire is judged, or
# 40 draws in all (the whole run's and seeds 1 to 39) have run. They run
# side by side with their thread count pinned, and the record is
# written after each round. Not part of make signoff.
ECO2_DRC_MORE_FIRST ?= 5
ECO2_DRC_MORE_LAST  ?= 39
DRC_SIDE_BY_SIDE    ?= 4
DRC_THREADS         ?= 3
ECO2_DRC_MORE_REPORT = $(ECO2_PD)/reports/eco2_drc_windows_more.txt

.PHONY: eco2-drc-more

eco2-drc-more: $(ECO2_PD)/final.gds
	$(call need,$(ECO2_SIGNOFF_DIR)/drc/violations.txt $(foreach seed,$(ECO2_DRC_SEEDS),$(ECO2_DIR)/drc/seed$(seed)/drc/violations.txt))
	@status=0; seed=$(ECO2_DRC_MORE_FIRST); draws="$(ECO2_DRC_DRAWS)"; \
	while [ $$seed -le $(ECO2_DRC_MORE_LAST) ]; do \
	  pids=""; round=""; \
	  for slot in $$(seq $(DRC_SIDE_BY_SIDE)); do \
	    [ $$seed -le $(ECO2_DRC_MORE_LAST) ] || break; \
	    signoff run $(ECO2_CONFIG) --only drc --seed $$seed -j $(DRC_THREADS) --out $(ECO2_DIR)/drc/seed$$seed \
	      > $(ECO2_DIR)/drc/seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	    round="$$round $$seed"; seed=$$((seed + 1)); \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for done_seed in $$round; do \
	    grep -E "^(PASS|FAIL) +drc" $(ECO2_DIR)/drc/seed$$done_seed.log | sed "s/^/seed $$done_seed: /" \
	      || { echo "seed $$done_seed: no drc verdict"; status=1; }; \
	    draws="$$draws seed$$done_seed=$(ECO2_DIR)/drc/seed$$done_seed/drc"; \
	  done; \
	  $(KLAYOUT) -zz -r scripts/drc_window_cover.py -rd gds=$(ECO2_PD)/final.gds -rd before=$(REV2_PD)/final.gds \
	    -rd nets=$(ECO2_PD)/changed_nets.txt -rd draws="$$draws" -rd report=$(ECO2_DRC_MORE_REPORT) || status=1; \
	  grep -q " 0 unchecked$$" $(ECO2_DRC_MORE_REPORT) && break; \
	done; \
	grep -E "^Together|judged by some draw" $(ECO2_DRC_MORE_REPORT); \
	exit $$status

# The new wires over the faint layout; doc/layout_2_1_eco.png is this
# picture, scaled down
.PHONY: eco2-picture

eco2-picture: $(ECO2_PD)/eco2_wires.png
	convert $< -resize 640x -colors 64 doc/layout_2_1_eco.png

$(ECO2_PD)/eco2_wires.png: $(ECO2_PD)/final.gds $(REV2_PD)/final.gds $(ECO2_PD)/changed_nets.txt scripts/eco2_picture.py
	@$(KLAYOUT) -zz -r scripts/eco2_picture.py -rd gds=$(ECO2_PD)/final.gds -rd before=$(REV2_PD)/final.gds \
	  -rd nets=$(ECO2_PD)/changed_nets.txt -rd picture=$@

# ======================================================================
# Own checks and views of the ECO layout
# ======================================================================

# The release targets run again on the ECO layout, each in folders of its
# own, with the ECO's scan chains and its list of used spare cells. One
# of the 49 spare flip-flops is used, so 48 stay apart from the chains.
ECO2_CONFIG      := signoff/balloch_txas_eco2.toml
ECO2_SIGNOFF_DIR := build/signoff/balloch_txas_eco2
ECO2_USED        := $(ECO2_PD)/spares_used.tsv
ECO2_SPARES_LEFT := 48
ECO2_LAYOUT_VARS := CHECK_DB=$(ECO2_PD)/9_final.odb CHECK_NETLIST=$(ECO2_PD)/final.v \
                    CHECK_CHAINS=$(ECO2_PD)/scan_chains.tsv FINAL_GDS=$(ECO2_PD)/final.gds \
                    CHECKS_DIR=$(ECO2_DIR)/checks VIEWS_DIR=$(ECO2_DIR)/views ECO2_LAYOUT=1
ECO2_SPARE_VARS  := CHECK_DB=$(ECO2_PD)/9_final.odb SPARE_GROUPS=$(REV2_SPARES) SPARE_USED=$(ECO2_USED) \
                    SPARES_DIR=$(ECO2_DIR)/checks/spares

.PHONY: eco2-checks eco2-fourstate eco2-views eco2-checks-fail-cases eco2-floorplan

eco2-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO2_LAYOUT_VARS) || status=1; \
	echo "== check-spares"; \
	$(MAKE) --no-print-directory check-spares $(ECO2_SPARE_VARS) || status=1; \
	exit $$status

eco2-fourstate: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(ECO2_DIR)/checks RTL_FILES="$(ECO2_RTL_FILES)"

eco2-views:
	@$(MAKE) --no-print-directory views $(ECO2_LAYOUT_VARS) SPARE_USED=$(ECO2_USED) \
	  EXTRA_VIEW_FILES=$(ECO2_DIR)/views/balloch_txas_spares.txt

# make views builds release 2.1's views beside those of 1.0, 1.1 and 2.0
ifeq ($(ECO1_LAYOUT)$(REV2_LAYOUT)$(ECO2_LAYOUT)$(WAYS4_LAYOUT),)
views: eco2-views
endif

eco2-checks-fail-cases:
	@status=0; \
	$(MAKE) --no-print-directory checks-fail-cases PD_DIR=$(ECO2_PD) $(ECO2_LAYOUT_VARS) || status=1; \
	$(MAKE) --no-print-directory check-spares-cases $(ECO2_SPARE_VARS) || status=1; \
	exit $$status

# The final layout against the floorplan and scan targets, with the used
# spare flip-flop on its chain and the 48 others counted apart
eco2-floorplan: $(ECO2_PD)/9_final.odb
	@CHECK_DB=$(ECO2_PD)/9_final.odb CHECK_SPARE_FLOPS=$(ECO2_SPARES_LEFT) CHECK_SPARE_USED=$(ECO2_USED) \
	  $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|Error|floorplan check)"; exit $${PIPESTATUS[0]}

.DEFAULT_GOAL := $(eco2_default_goal)
