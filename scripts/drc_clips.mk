# ----------------------------------------------------------------------
# drc_clips.mk
# Own DRC of release 2.1's clips against release 2.0
# ----------------------------------------------------------------------

drc_clips_default_goal := $(.DEFAULT_GOAL)

# The sign-off's drc never judged two of the windows that hold ECO 2's
# new wires. The flow's KLayout deck runs, unchanged, on a clip of the
# three by three windows around each of them, cut from release 2.1 and
# from release 2.0, and a marker that only release 2.1 has fails. It is
# an own check on clips and replaces no part of the sign-off.
ECO2_CLIP_WINDOWS := 3,0 8,6
ECO2_CLIPS_DIR    := $(ECO2_DIR)/drc_clips
ECO2_CLIPS_REPORT := $(ECO2_CLIPS_DIR)/drc_clips.txt
DRC_CLIP_DECK     := $(ASAP7_DIR)/drc/asap7.lydrc
eco2_clip_folders  = $(addprefix $(ECO2_CLIPS_DIR)/,$(subst $(comma),_,$(ECO2_CLIP_WINDOWS)))

# The deck asks for 8 threads, but in deep mode KLayout runs it in one.
# Each run is pinned to one of these two cores, the first and second of
# those that make may use, and the two clips of a window run side by
# side.
DRC_CLIP_CPUS ?= $(call pick_cpus,0,1) $(call pick_cpus,1,1)

# Deck run on CLIP.gds, leaving CLIP.lyrdb, CLIP.log and its wall time
# in CLIP.seconds; arguments are the clip without .gds and the core.
# The deck takes a relative report path from the GDS file's folder, so
# both paths are given in full. KLayout ends with status 0 even where
# it could not write the report, so a missing report fails here too.
define drc_clip_deck
( rm -f $(1).lyrdb $(1).seconds; start=$$(date +%s); \
  taskset -c $(2) $(KLAYOUT) -b -r $(DRC_CLIP_DECK) -rd in_gds=$$(realpath -m $(1).gds) \
    -rd report_file=$$(realpath -m $(1).lyrdb) > $(1).log 2>&1; \
  status=$$?; echo $$(( $$(date +%s) - start )) > $(1).seconds; \
  [ $$status -ne 0 ] || [ -s $(1).lyrdb ] || status=2; \
  [ $$status -eq 0 ] || { echo "FAIL  the deck ended with status $$status or wrote no report on $(1).gds"; \
                          grep -m1 "ERROR" $(1).log || tail -3 $(1).log; }; \
  exit $$status )
endef

.PHONY: eco2-drc-clips eco2-drc-clips-fail-case

eco2-drc-clips:
	$(call need,$(ECO2_PD)/final.gds $(REV2_PD)/final.gds $(DRC_CLIP_DECK))
	@rm -rf $(eco2_clip_folders) $(ECO2_CLIPS_REPORT)
	@mkdir -p $(ECO2_CLIPS_DIR)
	@$(KLAYOUT) -zz -r scripts/drc_clip.py -rd after=$(ECO2_PD)/final.gds -rd before=$(REV2_PD)/final.gds \
	  -rd windows="$(ECO2_CLIP_WINDOWS)" -rd out_dir=$(ECO2_CLIPS_DIR) > $(ECO2_CLIPS_DIR)/drc_clip.log 2>&1 \
	  || { tail -5 $(ECO2_CLIPS_DIR)/drc_clip.log; exit 1; }
	@grep "^drc_clip:" $(ECO2_CLIPS_DIR)/drc_clip.log
	@status=0; \
	for folder in $(eco2_clip_folders); do \
	  $(call drc_clip_deck,$$folder/after,$(word 1,$(DRC_CLIP_CPUS))) & after=$$!; \
	  $(call drc_clip_deck,$$folder/before,$(word 2,$(DRC_CLIP_CPUS))) & before=$$!; \
	  wait $$after || status=1; wait $$before || status=1; \
	  echo "$$folder: deck runs $$(cat $$folder/after.seconds) s and $$(cat $$folder/before.seconds) s"; \
	done; \
	python3 scripts/drc_clip_compare.py --deck $(DRC_CLIP_DECK) --report $(ECO2_CLIPS_REPORT) \
	  $(eco2_clip_folders) || status=1; \
	exit $$status

# Failing case: one new wire of the first window, moved to 10 nm from a
# neighbour on its layer, must give a new marker of a spacing rule
ECO2_CLIP_CASE        := tests/cases/drc_clip_wire_moved.py
ECO2_CLIP_CASE_SOURCE  = $(firstword $(eco2_clip_folders))
ECO2_CLIP_CASE_DIR    := $(ECO2_CLIPS_DIR)/case_wire_moved

eco2-drc-clips-fail-case:
	$(call need,$(ECO2_PD)/changed_nets.txt $(addprefix $(ECO2_CLIP_CASE_SOURCE)/,box.txt after.gds before.gds before.lyrdb before.seconds))
	@rm -rf $(ECO2_CLIP_CASE_DIR)
	@mkdir -p $(ECO2_CLIP_CASE_DIR)
	@cp $(addprefix $(ECO2_CLIP_CASE_SOURCE)/,box.txt before.lyrdb before.seconds) $(ECO2_CLIP_CASE_DIR)/
	@$(KLAYOUT) -zz -r $(ECO2_CLIP_CASE) -rd clip=$(ECO2_CLIP_CASE_SOURCE)/after.gds \
	  -rd before=$(ECO2_CLIP_CASE_SOURCE)/before.gds -rd nets=$(ECO2_PD)/changed_nets.txt \
	  -rd box=$(ECO2_CLIP_CASE_SOURCE)/box.txt -rd out=$(ECO2_CLIP_CASE_DIR)/after.gds \
	  > $(ECO2_CLIP_CASE_DIR)/case.log 2>&1 || { tail -5 $(ECO2_CLIP_CASE_DIR)/case.log; exit 1; }
	@grep "^drc_clip_wire_moved:" $(ECO2_CLIP_CASE_DIR)/case.log
	@$(call drc_clip_deck,$(ECO2_CLIP_CASE_DIR)/after,$(word 1,$(DRC_CLIP_CPUS)))
	@echo "$(ECO2_CLIP_CASE_DIR): deck run $$(cat $(ECO2_CLIP_CASE_DIR)/after.seconds) s"
	@python3 scripts/drc_clip_compare.py --deck $(DRC_CLIP_DECK) --report $(ECO2_CLIP_CASE_DIR)/drc_clips.txt \
	  --names "release 2.1 with a wire moved" "release 2.0" $(ECO2_CLIP_CASE_DIR) > $(ECO2_CLIP_CASE_DIR)/compare.log 2>&1; \
	  echo $$? > $(ECO2_CLIP_CASE_DIR)/compare.status
	$(call expect_failure,$(ECO2_CLIP_CASE),$(ECO2_CLIP_CASE_DIR)/compare.log,$$(cat $(ECO2_CLIP_CASE_DIR)/compare.status))

.DEFAULT_GOAL := $(drc_clips_default_goal)
