set input_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_TREE_BUILT)] && $::env(PATHS_TREE_BUILT)} {
    set ::clock_tree_built 1
}
source flow/open.tcl
source flow/stage.tcl
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]

# PARASITICS
# A routed database is extracted as the layout stages do; a placed one is
# estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $::env(LAYOUT_DIR)/worst_paths
} else {
    estimate_parasitics -placement
}

# Cells on the data path between the launching and the capturing pin,
# buffers and inverters counted apart. The path lists its pins from the
# endpoint back, and those of a propagated clock come after the startpoint.
proc path_depth {path} {
    set cells 0
    set buffers 0
    set start [$path startpoint]
    foreach pin [[$path path] pins] {
        if {$pin eq $start} break
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        incr cells
        if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$} [get_property [$pin instance] ref_name]]} {
            incr buffers
        }
    }
    return [list $cells $buffers]
}

proc show_paths {group delay corner count {from {}}} {
    set options [list -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $from]} {
        set paths [find_timing_paths -from $from {*}$options]
    } else {
        set paths [find_timing_paths -path_group [list $group] {*}$options]
    }
    foreach path $paths {
        lassign [path_depth $path] cells buffers
        set start [get_full_name [[$path startpoint] instance]]
        set end [get_full_name [$path endpoint]]
        set arrival [expr {[$path data_arrival_time] * 1e9}]
        puts [format "%-6s %-5s %-4s %8.3f %8.3f %4d %4d  %s -> %s" $group $corner $delay \
            [expr {[$path slack] * 1e9}] $arrival $cells $buffers $start $end]
    }
}

puts [format "%-6s %-5s %-4s %8s %8s %4s %4s  %s" group corner kind slack arrival deep bufs "start -> end"]
foreach group {clk hclk asynchronous {path delay}} {
    show_paths $group max slow $count
}
foreach group {clk hclk} {
    show_paths $group min fast $count
}

# The microcode SRAMs give their read data after the falling edge, so the
# read into the instruction registers has half a cycle.
show_paths ucode max slow $count [get_cells -hierarchical *u_microcode.u_macro]
