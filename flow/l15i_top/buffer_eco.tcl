# Buffer ECO on the routed top, after the threshold swaps: what no twin can mend takes a buffer, placed
# among the fixed cells and routed incrementally.
#   budgets: a partition input that the swaps leave after its budget (6_eco_budget_left.txt) is driven by
#            a strong SLVT buffer beside its driver, which then drives only the buffer's input
#   slew:    a pin over its slew limit at the slow corner (less L15I_BUFFER_ECO_SLEW_MARGIN ps) gets the
#            same buffer beside its net's driver
#   hold:    an endpoint that misses hold at either corner gets a buffer of its own in front of it, if
#            its setup slack leaves room
# The swaps run again after this stage, and the final flat run judges the budgets.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(L15I_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    error "buffer ECO: the database holds no route guides"
}

set drive_cell [lindex [get_lib_cells */$::env(L15I_BUFFER_ECO_DRIVE)] 0]
set hold_cell [lindex [get_lib_cells */$::env(L15I_BUFFER_ECO_HOLD)] 0]
set slew_margin $::env(L15I_BUFFER_ECO_SLEW_MARGIN)
set hold_margin $::env(L15I_BUFFER_ECO_HOLD_MARGIN)
set setup_room $::env(L15I_BUFFER_ECO_SETUP_ROOM)

proc eco_setup_slack_ps {pin} {
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -scenes slow]
    if {![llength $path]} {
        return 1e6
    }
    return [get_property [lindex $path 0] slack]
}

proc buffer_eco_location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc buffer_eco_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

# Loads of a net, without its driver
proc buffer_eco_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Nets to drive again: late partition inputs, then pins over the slew limit
set drive_nets {}
set left_file $::env(REPORTS_DIR)/6_eco_budget_left.txt
if {![file exists $left_file]} {
    error "buffer ECO: $left_file is missing (the threshold ECO writes it)"
}
set stream [open $left_file]
foreach name [split [string trim [read $stream]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    dict set drive_nets [get_full_name $net] "budget $name"
}
close $stream

# With a margin the limit is tightened for the report only, and then it binds every pin, those of the
# partitions' views too; nothing is repaired against it
if {$slew_margin > 0} {
    set_max_transition [expr {$::env(L15I_SLEW_LIMIT) - $slew_margin}] [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin ne ""} {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $drive_nets $net]} {
                dict set drive_nets $net "slew [lindex $line 0]"
            }
        }
    }
}

# Hold endpoints at either corner, with the setup room that a buffer needs. The names are taken before
# the slack queries free the paths.
set hold_pins {}
foreach scene {slow fast} {
    set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $hold_margin -scenes $scene]
    set found {}
    foreach end $ends {
        lappend found [get_full_name [lindex [[$end path] pins] 0]] \
            [get_property $end slack]
    }
    foreach {name slack} $found {
        if {[get_pins -quiet $name] eq ""} {
            puts [format "Buffer ECO: hold at port %s (%s) %.1f ps is left to the threshold ECO" $name $scene $slack]
            continue
        }
        set setup [eco_setup_slack_ps [get_pins $name]]
        if {$setup < $setup_room} {
            puts [format "Buffer ECO: hold at %s (%s) %.1f ps, setup slack %.1f ps is too little" \
                $name $scene $slack $setup]
            continue
        }
        if {![dict exists $hold_pins $name]} {
            dict set hold_pins $name [format "hold %s %.1f ps, setup %.1f ps" $scene $slack $setup]
        }
    }
}

puts "Buffer ECO: [dict size $drive_nets] nets driven again, [dict size $hold_pins] hold endpoints"
if {![dict size $drive_nets] && ![dict size $hold_pins]} {
    puts "Buffer ECO: nothing to do"
    exit 0
}

# Edits, with the fill out and the global route open
remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
}

set count 0
set touched {}
dict for {net_name reason} $drive_nets {
    set net [get_nets $net_name]
    set driver [buffer_eco_driver $net]
    if {$driver eq ""} {
        error "buffer ECO: $net_name ($reason) has no driving pin"
    }
    set loads [buffer_eco_loads $net]
    set location [buffer_eco_location [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
    incr count
    insert_buffer -buffer_cell $drive_cell -load_pins $loads -location $location \
        -buffer_name buffer_eco_$count -net_name buffer_eco_net_$count
    # Both sides of the buffer by their pins (insert_buffer may number the names that it is given)
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $driver]] \
        [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    puts "Buffer ECO: $net_name ($reason) driven by buffer_eco_$count beside [get_full_name $driver],\
        [llength $loads] loads"
}
dict for {name reason} $hold_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [buffer_eco_driver $net]
    set location [buffer_eco_location [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    incr count
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location $location \
        -buffer_name buffer_eco_$count -net_name buffer_eco_net_$count
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$driver ne ""} {
        lappend touched [sta::sta_to_db_net [get_nets -of_objects $driver]]
    }
    puts "Buffer ECO: $name ($reason) behind buffer_eco_$count"
}

# Only the new cells move into legal sites
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus [dict get $placed [$inst getName]]
    }
}
check_placement

# The router found no access point on a pin beside a new buffer (DRT-1231, SE of a neighbouring flop) while
# the neighbour's wires stayed. Every signal net of a cell within L15I_BUFFER_ECO_CLEAR um of a new buffer
# is routed again with the buffer's own nets.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clear [expr {round($::env(L15I_BUFFER_ECO_CLEAR) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
if {[llength $boxes] != $count} {
    error "buffer ECO: [llength $boxes] new cells in the database for $count buffers"
}
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
        incr neighbours
        break
    }
}
# Cells named by an earlier DRT-1231 of this stage have their nets routed again too
if {[info exists ::env(L15I_BUFFER_ECO_REROUTE_CELLS)]} {
    # Glob patterns, since the names' brackets and dollar signs do not pass through make
    foreach pattern $::env(L15I_BUFFER_ECO_REROUTE_CELLS) {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            incr found
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend touched $net
                }
            }
        }
        if {$found != 1} {
            error "buffer ECO: $found cells match $pattern of L15I_BUFFER_ECO_REROUTE_CELLS"
        }
    }
}
puts "Buffer ECO: [llength [lsort -unique $touched]] nets routed again, on $neighbours cells near the buffers"

foreach net [lsort -unique $touched] {
    if {$net eq "NULL"} {
        error "buffer ECO: a net around a new buffer is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set router_args {-verbose 1}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend router_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend router_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
set report $::env(REPORTS_DIR)/6_buffer_eco_drc.rpt
detailed_route -output_drc $report {*}$router_args
set markers [llength [regexp -all -inline {violation type} [read [open $report]]]]
if {$markers} {
    error "buffer ECO: detailed route leaves $markers violations ($report)"
}
if {![design_is_routed]} {
    error "buffer ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement

# Parasitics again, for the threshold ECO that runs after this stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "Buffer ECO: $count buffers inserted"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
