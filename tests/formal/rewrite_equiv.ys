# ----------------------------------------------------------------------
# rewrite_equiv.ys
# Rewrite of release 2.1 (gold) against release 4.0 (gate)
# ----------------------------------------------------------------------

# Both copies behind the same clamp of the byte count; every wire that
# they name alike, outputs and registers among them, gets an
# equivalence cell, proved by induction over the registers.
read_slang --ignore-assertions --top rewrite_clamped gold/txas_rewrite.sv rewrite_clamped.sv
proc
rename rewrite_clamped gold
design -stash gold_design
read_slang --ignore-assertions --top rewrite_clamped gate/txas_rewrite.sv rewrite_clamped.sv
proc
rename rewrite_clamped gate
design -copy-from gold_design gold
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
