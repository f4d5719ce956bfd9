# ----------------------------------------------------------------------
# release_2_1.case
# Bench case: release 2.2 bench on release 2.1 RTL
# ----------------------------------------------------------------------
# Runs the release 2.2 bench and model against release 2.1's patched
# RTL, whose bubble holds a one-beat frame that waits in the skid for its
# end spacing. That frame leaves 14 cycles after its first beat was
# accepted, and the bubble phase of the stall_reserve run must fail.
# run: +test=stall_reserve +seed=12
# expect: BENCH FAIL lane [01] frame [0-9]+ \([0-9]+ bytes\) latency 1[4-9] cycles exceeds 13
