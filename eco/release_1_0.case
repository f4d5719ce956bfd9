# ----------------------------------------------------------------------
# release_1_0.case
# Bench case: release 1.1 bench on release 1.0 RTL
# ----------------------------------------------------------------------
# Runs the patched bench and model against the checkout's own RTL, which
# lacks the group-bit rule. A frame from a multicast or broadcast SA that
# its own entry holds then passes, and the group SA phase must fail.
# run: +test=race +seed=11
# expect: BENCH FAIL .*(multicast|broadcast) SA
