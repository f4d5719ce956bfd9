# ----------------------------------------------------------------------
# ways4_drc.mk
# Further drc draws and picture of release 3.0
# ----------------------------------------------------------------------

# Further drc draws of release 3.0's GDS: the unseeded draw, which the
# whole run makes, and seeds 1 to 39, each in a folder of its own, side
# by side with their thread count pinned. A draw whose log already holds
# a verdict is taken as it is, so that a stopped run resumes. The record
# gives the windows judged together, the spare groups in them and the
# windows over the lane 1 bank columns and the south VLAN row that no
# draw judged. Not part of make signoff.
WAYS4_DRC_DIR    := $(WAYS4_DIR)/drc
WAYS4_DRC_DRAWS  ?= none $(shell seq 1 39)
WAYS4_DRC_REPORT := $(WAYS4_PD)/reports/ways4_drc_windows.txt
WAYS4_DRC_MACROS := lane1_banks=u_counters1\..*u_ram south_vlan_row=u_lookup\.g_vlan_way\[[23]\]\..*u_ram

.PHONY: ways4-drc-more

ways4-drc-more: $(WAYS4_PD)/final.gds
	@mkdir -p $(WAYS4_DRC_DIR)
	@status=0; draws=""; set -- $(WAYS4_DRC_DRAWS); \
	while [ $$# -gt 0 ]; do \
	  pids=""; round=""; \
	  for slot in $$(seq $(DRC_SIDE_BY_SIDE)); do \
	    [ $$# -gt 0 ] || break; \
	    seed=$$1; shift; log=$(WAYS4_DRC_DIR)/seed$$seed.log; \
	    if ! grep -Eq "^(PASS|FAIL) +drc" $$log 2>/dev/null; then \
	      signoff run $(WAYS4_CONFIG) --only drc $$([ $$seed = none ] || echo --seed $$seed) -j $(DRC_THREADS) \
	        --out $(WAYS4_DRC_DIR)/seed$$seed > $$log 2>&1 & pids="$$pids $$!"; \
	    fi; \
	    round="$$round $$seed"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for seed in $$round; do \
	    grep -E "^(PASS|FAIL) +drc" $(WAYS4_DRC_DIR)/seed$$seed.log | sed "s/^/seed $$seed: /" \
	      || { echo "seed $$seed: no drc verdict"; status=1; }; \
	    draws="$$draws seed$$seed=$(WAYS4_DRC_DIR)/seed$$seed/drc"; \
	  done; \
	done; \
	$(KLAYOUT) -zz -r scripts/drc_window_cover.py -rd gds=$(WAYS4_PD)/final.gds -rd before=- -rd nets=- \
	  -rd draws="$$draws" -rd report=$(WAYS4_DRC_REPORT) -rd spares=$(WAYS4_PD)/final.def \
	  -rd macros="$(WAYS4_DRC_MACROS)" -rd lefs=$(ASAP7_LEF_DIR) || status=1; \
	grep -E "^Together|spare groups lie|^Macros|unjudged:" $(WAYS4_DRC_REPORT); \
	exit $$status

# The README's picture of the routed layout
.PHONY: ways4-doc-picture

ways4-doc-picture: $(WAYS4_PD)/final.png
	convert $< -resize 440x -colors 128 doc/layout_3_0.png
