-Itb
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/kit_cells.sv
rtl/acu_clock_gate.sv
rtl/acu_sync.sv
rtl/acu_reset_sync.sv
rtl/acu_sram_256x32.sv
rtl/acu_sram_512x32.sv
rtl/acu_prefix_count.sv
rtl/acu_probe.sv
rtl/acu_predicates.sv
rtl/acu_spawn.sv
rtl/acu_alloc.sv
rtl/acu_group.sv
rtl/acu_threads.sv
rtl/acu_xtrig_hold.sv
rtl/acu_report.sv
rtl/acu_ahb.sv
rtl/acu_regs.sv
rtl/acu.sv
model/acu_model.sv
tb/acu_tb_pins.sv
tb/acu_bench.sv
tb/acu_tb.sv
