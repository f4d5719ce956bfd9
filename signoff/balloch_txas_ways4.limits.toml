# ----------------------------------------------------------------------
# balloch_txas_ways4.limits.toml
# Sign-off limits of the four-way derivative
# ----------------------------------------------------------------------

# The derivative is held to the limits of the released block
include = "signoff/balloch_txas.limits.toml"

# Outline bound of the derivative: the released block's standard-cell
# area at RTL freeze (7,329 um2, which four ways can only lower) and 17
# macros (8,507 um2) at 52% starting utilization of the L-shaped core,
# with the 5:4 box, the notch and the 1.08 um die margin of the
# specification, bound the box at about 214.5 x 171.6 um
[[goal]]
figure = "die_area_um2"
max = 36900
