set netlist $::env(RESET_CROSSING_NETLIST)
set sdc_file $::env(RESET_CROSSING_SDC)
set faults 0

proc fault {message} {
    global faults
    puts "fault: $message"
    incr faults
}

proc stop {message} {
    puts "reset_crossing: FAIL, $message"
    exit 1
}

# The register as the RTL names it, without the suffix that synthesis
# appends after a dollar sign, and the same without a bit index.
proc signal_name {name} {
    return [lindex [split $name {$}] 0]
}

proc base_name {name} {
    regsub {\[[0-9]+\]$} [signal_name $name] {} base
    return $base
}

# A name ending in [*] stands for every bit of the register.
proc name_matches {pattern name} {
    if {[string range $pattern end-2 end] eq {[*]}} {
        return [expr {[base_name $name] eq [string range $pattern 0 end-3]}]
    }
    return [expr {[signal_name $name] eq $pattern}]
}

# DESIGN
foreach file [list $netlist $sdc_file] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set libraries [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    lappend libraries $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        stop "cannot read $library: $message"
    }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design acu} message]} {
    stop "cannot read $netlist: $message"
}

# The layout flow frees scan_en through this variable, which would lift
# the case analysis that removes the scan paths.
unset -nocomplain ::env(ACU_TEST_PORTS_FREE)
if {[catch {read_sdc $sdc_file} message]} {
    stop "cannot read $sdc_file: $message"
}
puts "netlist $netlist, case analysis of $sdc_file"

# CASE ANALYSIS
foreach port {test_mode scan_en} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $port]]
    if {![llength $loads]} {
        stop "no loads of $port"
    }
    foreach load $loads {
        if {[sta::pin_sim_logic_value $load] ne "0"} {
            stop "$port is not held at 0 at [get_full_name $load]"
        }
    }
}

# REGISTERS
set register {}
foreach cell [all_registers -cells] {
    dict set register [get_full_name $cell] $cell
}
set async_pin {}
foreach pin [all_registers -async_pins] {
    dict set async_pin [get_full_name $pin] 1
}

# The registers whose asynchronous clear or set lies in the fan-out of a
# reset synchronizer's stages, with those stages.
proc reset_domain {synchronizer} {
    global register async_pin
    set stages [lmap cell [get_cells -quiet $synchronizer.*] {
        expr {[dict exists $register [get_full_name $cell]] ? $cell : [continue]}
    }]
    if {![llength $stages]} {
        stop "no register in $synchronizer"
    }
    set outputs [get_pins -of_objects $stages -filter "direction == output"]
    set cleared {}
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        if {[dict exists $async_pin [get_full_name $pin]]} {
            dict set cleared [get_full_name [$pin instance]] 1
        }
    }
    return [list [lmap cell $stages {get_full_name $cell}] [dict keys $cleared]]
}

# CORE RESET
lassign [reset_domain u_core_reset_sync] core_stages core_cleared
set core {}
foreach name [concat $core_stages $core_cleared] {
    dict set core $name 1
}
puts "core reset: [llength $core_cleared] registers cleared from u_core_reset_sync, [llength $core_stages] stages"
if {![llength $core_cleared]} {
    stop "no register is cleared from u_core_reset_sync"
}

# The raw core reset counts as well where it reaches another register.
set core_ports {}
set stage_resets [get_pins -of_objects [lmap name $core_stages {dict get $register $name}] -filter "direction == input"]
foreach start [get_fanin -to $stage_resets -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
        dict set core_ports [get_full_name $start] 1
    }
}

# BRIDGE AND BUS
set bridge {}
foreach {synchronizer reset} {u_bridge_reset_sync bridge u_bus_reset_sync bus} {
    lassign [reset_domain $synchronizer] stages cleared
    puts "$reset reset: [llength $cleared] registers cleared from $synchronizer"
    if {![llength $cleared]} {
        fault "no register is cleared from $synchronizer"
    }
    foreach name $cleared {
        dict set bridge $name 1
    }
}

set unreset {u_regs.access_address u_regs.access_write u_regs.access_data u_regs.access_read_data
    u_regs.response_data u_ahb.held_address u_ahb.held_write u_ahb.held_write_data}
set counts {}
foreach name [dict keys $register] {
    set base [base_name $name]
    if {$base in $unreset} {
        dict incr counts $base
        dict set bridge $name 1
    }
}
foreach base $unreset {
    set count [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
    puts "registers named $base without a reset: $count"
    if {!$count} {
        fault "no register is named $base"
    }
}

foreach name [dict keys $bridge] {
    if {[dict exists $core $name]} {
        fault "[signal_name $name] is a register of the bridge or bus and is cleared by the core reset"
    }
}

# ALLOWED SAMPLERS
# These take values from core logic by design: the first stage of the
# bridge's copy of the core reset, and the result registers, which the
# bridge confirms through that copy.
set allowed_names {u_regs.u_core_sync.stage[0] u_regs.access_done u_regs.access_error u_regs.access_read_data[*]}
set allowed {}
foreach pattern $allowed_names {
    set matched 0
    set core_cleared 0
    set not_bridge 0
    foreach name [dict keys $register] {
        if {![name_matches $pattern $name]} continue
        incr matched
        dict set allowed $name $pattern
        if {[dict exists $core $name]} {
            incr core_cleared
        } elseif {![dict exists $bridge $name]} {
            incr not_bridge
        }
    }
    if {!$matched} {
        fault "allowed name $pattern matches no register"
    }
    if {$core_cleared} {
        fault "allowed $pattern is cleared by the core reset ($core_cleared of $matched registers)"
    }
    if {$not_bridge} {
        fault "allowed $pattern is not cleared by the bridge or bus reset ($not_bridge of $matched registers)"
    }
}

# INPUTS OF A REGISTER
# The data inputs leave out the clock and the asynchronous pins, inputs
# that case analysis holds, and the kit's scan data pin (SCD) where the
# scan enable (SCE) is held low.
proc data_inputs {cell} {
    global async_pin
    set pins {}
    set scan_off 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "SCE" && [sta::pin_sim_logic_value $pin] eq "0"} {
            set scan_off 1
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [dict exists $async_pin [get_full_name $pin]]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        if {$scan_off && [get_property $pin lib_pin_name] eq "SCD"} continue
        lappend pins $pin
    }
    return $pins
}

# The clock path is walked back from the clock pin through every input
# that has a timing arc to the output on the path. The other inputs of a
# cell there have only checks against the clock (a clock gate's enable
# and test enable) and are walked as data.
proc gate_enables {cell} {
    global register
    set enables {}
    set seen {}
    set todo [lmap pin [get_pins -of_objects $cell] {
        expr {[get_property $pin is_register_clock] ? $pin : [continue]}
    }]
    while {[llength $todo]} {
        set todo [lassign $todo pin]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set instance [$driver instance]
            set name [get_full_name $instance]
            if {[dict exists $seen $name] || [dict exists $register $name]} continue
            dict set seen $name 1
            foreach input [get_pins -of_objects $instance -filter "direction == input"] {
                if {[llength [get_timing_edges -from $input -to $driver]]} {
                    lappend todo $input
                } elseif {[sta::pin_sim_logic_value $input] ni {0 1}} {
                    lappend enables $input
                }
            }
        }
    }
    return $enables
}

# The registers and ports that start the paths into the pins of a register.
proc starts {name pins} {
    set found {}
    if {![llength $pins]} {
        return $found
    }
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
        if {[$start is_top_level_port]} {
            dict set found [get_full_name $start] 1
        } elseif {[get_property $start is_register_clock]} {
            dict set found [get_full_name [$start instance]] 1
        } elseif {[sta::pin_sim_logic_value $start] ni {0 1}} {
            fault "a path into [signal_name $name] starts at [get_full_name $start], neither a register nor a port"
        }
    }
    return $found
}

# WALK
# A register with one start of its paths counts as one path, and each goes
# to the path list. Violations are printed with the bits of a bus on one
# line.
set violations 0
set paths 0
set allowed_paths {}
set listed {}
set path_list [open $::env(RESET_CROSSING_PATHS) w]
foreach name [lsort -dictionary [dict keys $bridge]] {
    set cell [dict get $register $name]
    set through {}
    foreach start [dict keys [starts $name [data_inputs $cell]]] {
        dict lappend through $start data
    }
    foreach start [dict keys [starts $name [gate_enables $cell]]] {
        dict lappend through $start "gate enable"
    }
    incr paths [dict size $through]
    dict for {start kinds} $through {
        puts $path_list "[signal_name $name] [signal_name $start] [join $kinds ,]"
        if {![dict exists $core $start] && ![dict exists $core_ports $start]} continue
        if {[dict exists $allowed $name]} {
            dict incr allowed_paths [dict get $allowed $name]
            continue
        }
        incr violations
        dict lappend listed [list [base_name $name] [base_name $start] [join $kinds {, }]] \
            [list [signal_name $name] [signal_name $start]]
    }
}
close $path_list
dict for {key pairs} $listed {
    lassign $key sampler source kinds
    if {[llength $pairs] == 1} {
        lassign [lindex $pairs 0] sampler source
        puts "violation: $sampler samples $source ($kinds)"
    } else {
        if {[llength [lsort -unique [lmap pair $pairs {lindex $pair 0}]]] > 1} {
            append sampler {[*]}
        }
        if {[llength [lsort -unique [lmap pair $pairs {lindex $pair 1}]]] > 1} {
            append source {[*]}
        }
        puts "violation: $sampler samples $source ($kinds, [llength $pairs] paths)"
    }
}
foreach pattern $allowed_names {
    set count [expr {[dict exists $allowed_paths $pattern] ? [dict get $allowed_paths $pattern] : 0}]
    puts "paths from the core reset domain into $pattern, allowed: $count"
}

# RESULT
set summary "[dict size $bridge] registers of the bridge and bus halves, $paths paths walked"
if {$violations || $faults} {
    puts "reset_crossing: FAIL, $violations violations and $faults other faults, $summary"
    exit 1
}
puts "reset_crossing: PASS, $summary"
