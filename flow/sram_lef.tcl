if {[llength $argv] < 2} {
    puts stderr "usage: tclsh flow/sram_lef.tcl OUTPUT_DIR LEF ..."
    exit 2
}
set output_dir [lindex $argv 0]
file mkdir $output_dir

# The kit's SRAM views give their input pins no gate area, so antenna checks
# see nothing at the far end of a net into a macro. Each copy gives every
# input pin 0.06 um2 of gate.
set gate_area 0.06
foreach path [lrange $argv 1 end] {
    set input [open $path]
    set output [open [file join $output_dir [file tail $path]] w]
    set pins 0
    while {[gets $input line] >= 0} {
        puts $output $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            puts $output "${indent}ANTENNAGATEAREA $gate_area ;"
            incr pins
        }
    }
    close $input
    close $output
    if {!$pins} {
        puts stderr "sram_lef: no input pin in $path"
        exit 1
    }
    puts "sram_lef: [file tail $path], $pins input pins"
}
