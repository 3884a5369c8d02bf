# Reads a pin plan into a dict with the keys units, die and pins. Each pin
# maps to its edge, layer, placed point and rectangle, all in DEF units.
proc read_pin_plan {file} {
    set plan [dict create pins [dict create]]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            units {
                set count 2
                dict set plan units [lindex $fields 1]
            }
            die {
                set count 5
                dict set plan die [lrange $fields 1 4]
            }
            pin {
                set count 10
                set name [lindex $fields 1]
                if {[dict exists $plan pins $name]} {
                    close $channel
                    error "pin plan $file line $number: $name is listed twice"
                }
                dict set plan pins $name [lrange $fields 2 end]
            }
            default {
                set count 0
            }
        }
        if {[llength $fields] != $count} {
            close $channel
            error "pin plan $file line $number: cannot read \"$line\""
        }
    }
    close $channel
    foreach key {units die} {
        if {![dict exists $plan $key]} {
            error "pin plan $file: no $key line"
        }
    }
    if {![dict size [dict get $plan pins]]} {
        error "pin plan $file: no pins"
    }
    return $plan
}
