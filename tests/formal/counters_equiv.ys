# ----------------------------------------------------------------------
# counters_equiv.ys
# Counters of release 2.1 (gold) against release 4.0 (gate)
# ----------------------------------------------------------------------

# Every wire that both copies name alike gets an equivalence cell,
# outputs, registers and the SRAM wrappers' pins among them; the SRAM
# outputs are shared inputs. Proved by induction over the registers.
read_verilog -sv -lib sram_counter_stub.sv
read_slang --ignore-assertions --top txas_counters gold/txas_counters.sv
hierarchy -top txas_counters
proc
expose -evert t:txas_sram_counter
rename txas_counters gold
design -stash gold_design
read_verilog -sv -lib sram_counter_stub.sv
read_slang --ignore-assertions --top txas_counters gate/txas_counters.sv
hierarchy -top txas_counters
proc
expose -evert t:txas_sram_counter
rename txas_counters gate
design -copy-from gold_design gold
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
