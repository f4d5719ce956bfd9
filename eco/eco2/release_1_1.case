# ----------------------------------------------------------------------
# release_1_1.case
# Bench case: release 2.1 bench on release 1.1 RTL
# ----------------------------------------------------------------------
# Runs the release 2.1 bench and model against release 1.1's patched RTL,
# which ignores policy bit 50. A frame from an SA that no way holds is
# then a spoof drop although its VF has spoof_check_off set, and the race
# run's spoof_check_off phase must fail.
# run: +test=race +seed=11
# expect: BENCH FAIL output frame does not match the model: .*\]; spoof_check_off set
