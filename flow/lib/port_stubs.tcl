# Wire delay inside a routed partition from each input port to its first cells, at both corners.
# The final flat timing counts a partition's input at those cells, and the top sees only the port:
# the top's ECO (flow/lib/eco_vt.tcl) adds this stub to the port's arrival when it holds an input to
# its budget. Slow: the latest arrival at a first cell less the port's latest arrival; fast: the
# earliest less the earliest. Writes one line a port: name, slow stub, fast stub (ps).
# The partition's constraints without their port drivers: the stub is the wire's own delay, as the
# flat timing sees it behind the top's driver, from an ideal edge at the port
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $::env(OBJECTS_DIR)/port_stubs.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
read_sdc $sdc_file
set_input_transition 0 [all_inputs]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
# Builds the timing graph and its arrivals before the pins' properties are read
find_timing_paths -path_delay min_max -group_path_count 1
if {[lsort [sta::scenes]] ne {fast slow}} {
    error "port stubs need the scenes slow and fast, found: [sta::scenes]"
}

# Latest (max) or earliest (min) data arrival at a pin over both edges, or empty where none reaches it.
# The pin's property is the worst over the scenes: the latest is the slow corner's, the earliest the
# fast one's.
proc stub_arrival {pin side} {
    set found {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_${side}_$edge]
        if {$time eq "" || abs($time) > 1e6} {
            continue
        }
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    return $found
}

set out [open $::env(L15I_PORT_STUBS_OUT) w]
set written 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set port_pin [sta::get_port_pin $port]
    # The port's net as the database connects it (its name need not be the port's)
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    # The timer's patterns take brackets literally and only * and ? as wildcards
    set net [get_nets -quiet [string map {\\ {}} [[$bterm getNet] getName]]]
    if {[llength $net] > 1} {
        error "$name: the net [[$bterm getNet] getName] matches [llength $net] nets in the timer"
    }
    if {$net eq ""} {
        error "$name: no net [[$bterm getNet] getName] in the timer"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
        continue
    }
    set stubs {}
    foreach side {max min} {
        set at_port [stub_arrival $port_pin $side]
        set at_load {}
        foreach load $loads {
            set time [stub_arrival $load $side]
            if {$time ne ""} {
                set at_load [expr {$at_load eq "" ? $time : ($side eq "max" ? max($at_load, $time) : min($at_load, $time))}]
            }
        }
        lappend stubs [expr {$at_port eq "" || $at_load eq "" ? "-" : [format %.1f [expr {$at_load - $at_port}]]}]
    }
    puts $out [join [concat $name $stubs] \t]
    incr written
}
close $out
if {!$written} {
    error "no input port with a load"
}
puts "Port stubs: $written inputs written to $::env(L15I_PORT_STUBS_OUT)"
