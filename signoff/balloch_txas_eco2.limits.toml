# ----------------------------------------------------------------------
# balloch_txas_eco2.limits.toml
# Sign-off limits of the metal-only ECO on release 2.0
# ----------------------------------------------------------------------

# The ECO layout is held to exactly the limits of the released block
include = "signoff/balloch_txas.limits.toml"
