# ----------------------------------------------------------------------
# simulator.mk
# Simulator command lines for the four-state and scan runs
# ----------------------------------------------------------------------

POPPY ?= poppy

# File list, top, log, then plusargs. The simulator runs in four
# states from X, with the cells' timing paths and checks off, and exits
# with 1 on an error or a failed assertion.
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECK_THREADS) $(4) > $(3) 2>&1
endef
