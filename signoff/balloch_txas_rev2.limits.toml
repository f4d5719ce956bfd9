# ----------------------------------------------------------------------
# balloch_txas_rev2.limits.toml
# Sign-off limits of the release 2.0 layout
# ----------------------------------------------------------------------

# The new layout is held to exactly the limits of the released block
include = "signoff/balloch_txas.limits.toml"
