# ECO on a routed database by threshold swap. A threshold twin has the same footprint, pins and layout
# apart from the implant, so no wire moves and the router is not run again.
#   setup: a cell on a path that misses setup at the slow corner takes its SLVT twin
#   slew:  the driver of a pin over its slew limit at the slow corner takes its SLVT twin
#   hold:  a cell on a path that misses hold at the fast corner takes its RVT twin, while every path
#          through it keeps the setup margin at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(L15I_FLOW_LIB)/corners.tcl

set margin $::env(L15I_ECO_SETUP_MARGIN)
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $margin -scenes slow]
    if {![llength $paths]} {
        break
    }
    set changed 0
    foreach path $paths {
        foreach pin [[$path path] pins] {
            set inst [lindex [get_cells -quiet -of_objects $pin] 0]
            if {$inst eq ""} {
                continue
            }
            set cell [get_full_name [lindex [get_lib_cells -of_objects $inst] 0]]
            regsub {^.*/} $cell {} cell
            # Registers, clock gates and the clock tree keep their cells
            if {![regexp {_ASAP7_75t_L$} $cell] || [regexp {^(SDF|DFF|ICG|fakeram)} $cell]
                || [regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer)} [get_full_name $inst]]} {
                continue
            }
            set twin [regsub {_L$} $cell _SL]
            set lib_cell [get_lib_cells -quiet */$twin]
            if {![llength $lib_cell]} {
                continue
            }
            replace_cell $inst [lindex $lib_cell 0]
            incr swapped
            incr changed
        }
    }
    puts [format "ECO round %d: %d cells to SLVT, worst setup %.1f ps at SS" $round $changed \
        [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
    if {!$changed} {
        break
    }
}
puts "ECO: $swapped cells swapped to SLVT"

# The twin of a cell with another threshold tag (SL, R), or "" when the cell may not change: registers
# and clock gates keep their cells except for slew, and the clock tree always keeps its own
proc eco_twin {inst tag allow_registers} {
    set cell [get_full_name [lindex [get_lib_cells -of_objects $inst] 0]]
    regsub {^.*/} $cell {} cell
    if {![regexp {_ASAP7_75t_L$} $cell] || [regexp {^fakeram} $cell]
        || [regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|clock_)} [get_full_name $inst]]} {
        return ""
    }
    if {!$allow_registers && [regexp {^(SDF|DFF|ICG)} $cell]} {
        return ""
    }
    set lib_cell [get_lib_cells -quiet */[regsub {_L$} $cell _$tag]]
    if {![llength $lib_cell]} {
        return ""
    }
    return [lindex $lib_cell 0]
}

# Slew: the drivers of the nets with a pin over its limit at the slow corner
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    set drivers {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set report [sta::redirect_string_end]
    set violators {}
    foreach line [split $report "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            lappend violators [lindex $line 0]
        }
    }
    foreach name [lsort -unique $violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    foreach name [lsort -unique $drivers] {
        set inst [get_cells $name]
        set twin [eco_twin $inst SL 1]
        if {$twin ne ""} {
            replace_cell $inst $twin
            incr slew_swaps
            incr changed
        }
    }
    puts "ECO slew round $round: $changed drivers to SLVT"
    if {!$changed} {
        break
    }
}

# The worst setup slack through an output pin at the slow corner, in ps
proc eco_setup_slack_ps {pin} {
    set path [find_timing_paths -path_delay max -through $pin -group_path_count 1 -scenes slow]
    if {![llength $path]} {
        return 1e6
    }
    return [sta::time_sta_ui [get_property [lindex $path 0] slack]]
}

# Hold: cells on paths that miss hold at the fast corner, nearest the endpoint first, each swap kept
# only while the worst setup slack through the cell stays above the margin
set hold_margin 0
if {[info exists ::env(L15I_ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(L15I_ECO_HOLD_MARGIN)
}
set hold_swaps 0
for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $hold_margin -scenes fast]
    if {![llength $paths]} {
        break
    }
    # The output pins of each path by name, endpoint first, before the slack queries free the paths
    set outputs {}
    foreach path $paths {
        set names {}
        foreach pin [lreverse [[$path path] pins]] {
            if {[get_property $pin direction] eq "output"} {
                lappend names [get_full_name $pin]
            }
        }
        lappend outputs $names
    }
    set changed 0
    foreach names $outputs {
        set done 0
        foreach name $names {
            set pin [get_pins $name]
            set inst [lindex [get_cells -quiet -of_objects $pin] 0]
            if {$inst eq ""} {
                continue
            }
            set twin [eco_twin $inst R 1]
            if {$twin eq ""} {
                continue
            }
            set cell [lindex [get_lib_cells -of_objects $inst] 0]
            replace_cell $inst $twin
            if {[eco_setup_slack_ps $pin] < $margin} {
                replace_cell $inst $cell
                continue
            }
            incr hold_swaps
            incr changed
            incr done
            if {$done >= 2} {
                break
            }
        }
    }
    puts [format "ECO hold round %d: %d cells to RVT, worst hold %.1f ps at FF" $round $changed \
        [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
    if {!$changed} {
        break
    }
}
puts "ECO: $slew_swaps drivers to SLVT for slew, $hold_swaps cells to RVT for hold"
report_corners eco $::env(REPORTS_DIR)/6_eco_corners.rpt

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
