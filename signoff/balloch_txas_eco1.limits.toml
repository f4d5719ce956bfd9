# ----------------------------------------------------------------------
# balloch_txas_eco1.limits.toml
# Sign-off limits of the first ECO on release 1.0
# ----------------------------------------------------------------------

# The ECO layout is held to exactly the limits of the released block
include = "signoff/balloch_txas.limits.toml"
