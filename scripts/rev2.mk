# ----------------------------------------------------------------------
# rev2.mk
# Release 2.0: a new layout of release 1.1's function in release 1.0's
# outline and pins
# ----------------------------------------------------------------------

rev2_default_goal := $(.DEFAULT_GOAL)

# Release 2.0 is built from release 1.1's patched copy of the sources
# (make eco1-src). Its synthesis is release 1.1's: the released script
# and target, with no option of its own (the trial in runs/012 sized
# in synthesis and was not taken). Its stages are the flow's, with the
# settings and steps of flow/release_2_0.tcl, in folders of its own.
REV2_DIR      := build/rev2
REV2_PD       := $(REV2_DIR)/pd
REV2_SETTINGS := flow/release_2_0.tcl
REV2_INPUTS   := flow/spares.tcl flow/size_drivers.tcl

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

.DEFAULT_GOAL := $(rev2_default_goal)
