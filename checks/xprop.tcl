if {[llength $argv] < 2} {
    puts stderr "usage: tclsh checks/xprop.tcl OUT_DIR SOURCE..."
    exit 2
}
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

# The RTL instantiates kit cells and SRAM macros, so both runs take the
# kit's models of them.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set models [list \
    $kit/sky130_fd_sc_hd/verilog/primitives.v \
    $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v]
set bench [file normalize [file join [file dirname [info script]] xprop.sv]]

file mkdir $out_dir
set handle [open $out_dir/xprop.f w]
foreach path [concat $models $sources [list $bench]] {
    if {![file readable $path]} {
        puts "xprop: FAIL, cannot read $path"
        exit 1
    }
    puts $handle [file normalize $path]
}
close $handle
puts "xprop: [llength $sources] design files, list in $out_dir/xprop.f"
