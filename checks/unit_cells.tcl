lassign $argv unit_dir
set units [lrange $argv 1 end]

puts [format "%-16s %8s %8s" unit cells flops]
foreach unit $units {
    set path [file join $unit_dir $unit.v]
    if {![file exists $path]} {
        puts stderr "unit_cells: no netlist for $unit"
        exit 1
    }
    set cells 0
    set flops 0
    set netlist [open $path]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(sky130_fd_sc_hd__\w+|sky130_sram_\w+)\s+\S+\s*\(} $line -> master]} {
            incr cells
            if {[regexp {__(s?df|s?edf)} $master]} {
                incr flops
            }
        }
    }
    close $netlist
    if {$cells == 0} {
        puts stderr "unit_cells: $path holds no cells"
        exit 1
    }
    puts [format "%-16s %8d %8d" $unit $cells $flops]
}
