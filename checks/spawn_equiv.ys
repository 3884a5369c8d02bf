# BASE AND NEW SPAWN UNITS
read_slang build/spawn_equiv/acu_spawn_base.sv rtl/acu_prefix_count.sv rtl/acu_clock_gate.sv build/spawn_equiv/clock_gate_cell.sv --top acu_spawn_base
proc
flatten
opt_clean
rename acu_spawn_base base
design -stash base

read_slang rtl/acu_spawn.sv rtl/acu_prefix_count.sv rtl/acu_clock_gate.sv build/spawn_equiv/clock_gate_cell.sv --top acu_spawn
proc
flatten
opt_clean
rename acu_spawn new
design -stash new

# PROOF
design -copy-from base -as base base
design -copy-from new -as new new
async2sync
equiv_make base new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
