if {[llength $argv] < 2} {
    puts stderr "usage: tclsh flow/sram_lib.tcl OUTPUT_DIR LIBERTY ..."
    exit 2
}
set output_dir [lindex $argv 0]
file mkdir $output_dir

# The SRAM views hold their data, chip-select and write-enable inputs to the
# library's default transition (0.5 ns), which repair does not apply to a
# macro's pins. It left data inputs at up to 1.07 ns at ss. Each copy writes
# the default onto every input bus and pin that sets no limit of its own.
foreach path [lrange $argv 1 end] {
    set input [open $path]
    set text [read $input]
    close $input
    if {![regexp {\n\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
        puts stderr "sram_lib: no default_max_transition in $path"
        exit 1
    }

    set output [open [file join $output_dir [file tail $path]] w]
    set pins 0
    set group ""
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^    (bus|pin)\s*\(([^)]+)\)\s*\{} $line -> kind name]} {
            set group [list $line]
            continue
        }
        if {[llength $group]} {
            if {[regexp {^\s*\w+\s*:\s*[^;]*;\s*$} $line]} {
                lappend group $line
                continue
            }
            set attributes [join $group \n]
            if {[regexp {direction\s*:\s*input\s*;} $attributes]
                    && ![regexp {clock\s*:\s*true\s*;} $attributes]
                    && ![regexp {max_transition\s*:} $attributes]} {
                lappend group "        max_transition       : $limit;"
                incr pins
            }
            puts $output [join $group \n]
            set group ""
        }
        puts $output $line
    }
    if {[llength $group]} {
        puts $output [join $group \n]
    }
    close $output
    if {!$pins} {
        puts stderr "sram_lib: no input without a limit in $path"
        exit 1
    }
    puts "sram_lib: [file tail $path], $limit ns on $pins input buses and pins"
}
