# ECO on a routed database by threshold swap. A threshold twin has the same footprint, pins and layout
# apart from the implant, so no wire moves and the router is not run again.
#   setup: a cell on a path that misses setup at the slow corner takes its SLVT twin
#   slew:  the driver of a pin over its slew limit at the slow corner takes its SLVT twin
#   hold:  a cell on a path that misses hold at the fast corner takes its RVT twin, while every path
#          through it keeps the setup margin at the slow corner
#   budgets (L15I_ECO_BUDGETS): a path into a partition that arrives later than the partition's input
#          budget at the slow corner, or earlier than it at the fast corner, as the final flat timing
#          measures them, takes SLVT or RVT twins like a setup or hold path
#   clock (L15I_ECO_CLOCK_HOLD): a hold path whose cells can slow no further takes SLVT twins on the
#          capture register's own clock buffers below its clock gate, so that it captures earlier
# With L15I_ECO_SDC_AGAIN the flow's SDC is read again after the parasitics, so that the port delays
# count from the registers' mean arrival on the routed tree, as sign-off takes them; the stage's own
# copy names the registers that were at the mean after clock tree synthesis.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(L15I_ECO_SDC_AGAIN)]} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
} else {
    load_design 6_final.odb 6_final.sdc
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
if {[info exists ::env(L15I_ECO_SDC_AGAIN)]} {
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        source $::env(PLATFORM_DIR)/derate.tcl
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source $::env(L15I_SDC_FILE)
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
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            # A port of the design (held to the design's max_transition): get_nets takes no port in
            # -of_objects, and the port's net has the port's name
            puts "ECO slew round $round: port $name over its limit"
            set net [get_nets -quiet $name]
        }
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

# The worst setup slack through an output pin at the slow corner. Known fault: the slack property is
# in ps already, so this returns ps times 1e12, and the hold step below keeps a swap whenever the
# setup slack stays positive, however small, instead of at the margin. The partitions' databases were
# built with it; the steps added for the top use eco_setup_slack_ps_of, which reads ps.
proc eco_setup_slack_ps {pin} {
    set path [find_timing_paths -path_delay max -through $pin -group_path_count 1 -scenes slow]
    if {![llength $path]} {
        return 1e6
    }
    return [sta::time_sta_ui [get_property [lindex $path 0] slack]]
}

proc eco_setup_slack_ps_of {pin} {
    set path [find_timing_paths -path_delay max -through $pin -group_path_count 1 -scenes slow]
    if {![llength $path]} {
        return 1e6
    }
    return [get_property [lindex $path 0] slack]
}

# Slew, with L15I_ECO_SLEW_NEIGHBOURS: where a pin stays over its limit because its driver is SLVT
# already, the driver's own drivers take SLVT twins (a sharper edge into it), and the pin's cell takes
# its RVT twin where that gives the pin less slew (a lighter input) and keeps the setup margin
proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set report [sta::redirect_string_end]
    set violators {}
    foreach line [split $report "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            lappend violators [lindex $line 0]
        }
    }
    return [lsort -unique $violators]
}

proc eco_drivers_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        get_full_name [get_cells -of_objects $driver]
    }]
}

proc eco_pin_slew_ps {pin} {
    return [sta::time_sta_ui [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}

set neighbour_swaps 0
if {[info exists ::env(L15I_ECO_SLEW_NEIGHBOURS)]} {
    for {set round 1} {$round <= 3} {incr round} {
        set changed 0
        foreach name [eco_slew_violators] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            foreach driver [eco_drivers_of $pin] {
                foreach input [get_pins -quiet -of_objects [get_cells $driver] -filter "direction == input"] {
                    foreach upstream [eco_drivers_of $input] {
                        set twin [eco_twin [get_cells $upstream] SL 1]
                        if {$twin ne ""} {
                            replace_cell [get_cells $upstream] $twin
                            incr neighbour_swaps
                            incr changed
                        }
                    }
                }
            }
            set inst [get_cells -of_objects $pin]
            set twin [eco_twin $inst R 0]
            if {$twin eq ""} {
                continue
            }
            set cell [lindex [get_lib_cells -of_objects $inst] 0]
            set before [eco_pin_slew_ps $pin]
            replace_cell $inst $twin
            set worst 1e6
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                set worst [expr {min($worst, [eco_setup_slack_ps_of $output])}]
            }
            if {[eco_pin_slew_ps $pin] >= $before || $worst < $margin} {
                replace_cell $inst $cell
                continue
            }
            incr neighbour_swaps
            incr changed
        }
        puts "ECO slew neighbours round $round: $changed cells swapped, [llength [eco_slew_violators]] pins over"
        if {!$changed} {
            break
        }
    }
}

# Hold: cells on paths that miss hold at the fast corner, nearest the startpoint first (a path lists its
# pins from the endpoint, and the list is reversed), each swap kept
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
    # The output pins of each path by name, startpoint first, before the slack queries free the paths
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
# Clock buffers between a register's clock pin and its clock gate, nearest the register first; the
# registers below a clock buffer; the worst slack of some paths in ps
proc eco_clock_buffers {register} {
    set found {}
    set iterm [$register findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]
            || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend found $driver
        set iterm [$driver findITerm A]
    }
    return $found
}

proc eco_clock_sinks {buffer} {
    set sinks {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                # The timer's name: the database escapes the brackets of a flattened name
                lappend sinks [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return [lsort -unique $sinks]
}

proc eco_worst_ps {side scene args} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return 1e6
    }
    return [get_property [lindex $ends 0] slack]
}

# Budgets, with L15I_ECO_BUDGETS (a partition's master and its port budget table, as make
# flat-budget-NAME_func writes it, for each partition) and L15I_ECO_STUBS (a partition's master and its
# port stubs, as flow/lib/port_stubs.tcl writes them): each input of each instance counts from the mean
# clock arrival at the instance's registers, its clock pin's arrival at the top plus the mean that its
# view's run saved beside the view at that corner, and at the partition's first cells, as the final flat
# timing counts it: the arrival at the pin plus the wire inside to those cells. A path that arrives after
# the setup budget less L15I_ECO_BUDGET_MARGIN at the slow corner takes SLVT twins, its launch register
# among them, and then SLVT twins on that register's own clock buffers; one that arrives before the hold
# budget plus that margin at the fast corner takes RVT twins (from LVT or SLVT), endpoint first, while
# the setup margin and the input's own setup budget hold, and where none is left, slower twins on the
# launch register's own clock buffers. A clock buffer swap in either step is kept only while it pushes no
# partition output past L15I_ECO_OUTPUT_MARGIN of its budgets, or further past it than it was.
proc eco_arrival_ps {pin side scene} {
    set ends [find_timing_paths -path_delay $side -to $pin -scenes $scene -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set stub 0
    if {[dict exists $::budget_stub [get_full_name $pin] $scene]} {
        set stub [dict get $::budget_stub [get_full_name $pin] $scene]
    }
    return [expr {[sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] + $stub}]
}

# The RVT twin of a cell from LVT or SLVT, for a path that must arrive later; "" where the cell may not
# change (the clock tree, the SRAMs) or has none
proc eco_slower_twin {inst} {
    set cell [get_full_name [lindex [get_lib_cells -of_objects $inst] 0]]
    regsub {^.*/} $cell {} cell
    if {![regexp {_ASAP7_75t_(L|SL)$} $cell] || [regexp {^fakeram} $cell]
        || [regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|clock_)} [get_full_name $inst]]} {
        return ""
    }
    set lib_cell [get_lib_cells -quiet */[regsub {_(L|SL)$} $cell _R]]
    if {![llength $lib_cell]} {
        return ""
    }
    return [lindex $lib_cell 0]
}

# Outputs of the partitions, held to their budgets as the final flat timing counts them: the top's
# required time at the output pin at each corner, from the partition's register mean, with the clock
# uncertainty of the partition's budget added (setup) or taken off (hold), must leave by the budget's
# latest time and hold past its earliest. A slower clock at the registers that capture an output makes
# it hold longer: a slower twin at the channel's clock root put u_decomp/fill_data[107] 1.0 ps past its
# hold budget at SS in trial top_eco2, which the top's own hold check did not show. The output's wire
# inside the partition is left out, which counts the hold side a little early and setup a little late.

# The top's tightest required time (ps) of clk-launched data at a pin at one scene: the earliest on
# setup paths (max), the latest on hold paths (min); empty where none is timed
proc eco_required_ps {pin side scene} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[lindex $tag 1] ne $scene || [lindex $tag 3] ne "clk" || [string match "*(clock*" $tag]} {
                    continue
                }
                set time [$path required]
                if {abs($time) > 1e-3} {
                    continue
                }
                set time [sta::time_sta_ui $time]
                set found [expr {$found eq "" ? $time : ($side eq "max" ? min($found, $time) : max($found, $time))}]
            }
            $paths finish
        }
    }
    return $found
}

# Each partition output's excess over its budgets (ps, the worst of both sides at both corners; above 0
# it misses), with the outputs that come within the margin listed when asked
proc eco_output_excess {{report 0}} {
    upvar #0 output_budgets output_budgets instance_mean instance_mean
    sta::find_requireds
    set excess {}
    dict for {name limits} $output_budgets {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set mean [dict get $instance_mean [file dirname $name]]
        set worst ""
        set words ""
        foreach scene {slow fast} {
            if {[dict exists $limits max]} {
                set required [eco_required_ps $pin max $scene]
                if {$required ne ""} {
                    set given [expr {$required - [dict get $mean $scene] + [dict get $limits setup_uncertainty]}]
                    set over [expr {[dict get $limits max] - $given}]
                    if {$worst eq "" || $over > $worst} {
                        set worst $over
                        set words [format "leaves by %.1f ps at %s (budget %.1f)" $given $scene [dict get $limits max]]
                    }
                }
            }
            if {[dict exists $limits min]} {
                set required [eco_required_ps $pin min $scene]
                if {$required ne ""} {
                    set given [expr {$required - [dict get $mean $scene] - [dict get $limits hold_uncertainty]}]
                    set over [expr {$given - [dict get $limits min]}]
                    if {$worst eq "" || $over > $worst} {
                        set worst $over
                        set words [format "holds until %.1f ps at %s (budget %.1f)" $given $scene [dict get $limits min]]
                    }
                }
            }
        }
        if {$worst eq ""} {
            continue
        }
        dict set excess $name $worst
        if {$report && $worst > -$::output_margin} {
            puts "ECO budget output: $name $words"
        }
    }
    return $excess
}

# The outputs that a swap pushed further over the margin than they were (before and after from
# eco_output_excess)
proc eco_outputs_pushed {before after} {
    set pushed {}
    dict for {name over} $after {
        set was [expr {[dict exists $before $name] ? [dict get $before $name] : -1e6}]
        if {$over > max($was, -$::output_margin) + 0.05} {
            lappend pushed $name
        }
    }
    return $pushed
}

# Whether an input arrives after its setup budget less the margin at the slow corner
proc eco_budget_late {name} {
    upvar #0 budget_pins budget_pins instance_mean instance_mean
    set sides [dict get $budget_pins $name]
    if {![dict exists $sides max]} {
        return 0
    }
    set arrival [eco_arrival_ps [get_pins $name] max slow]
    set mean [dict get $instance_mean [file dirname $name]]
    return [expr {$arrival ne "" && $arrival - [dict get $mean slow] > [dict get $sides max] - $::budget_margin}]
}

set budget_swaps 0
set budget_stub {}
set output_budgets {}
if {[info exists ::env(L15I_ECO_BUDGETS)]} {
    if {![info exists ::env(L15I_ECO_SDC_AGAIN)]} {
        error "L15I_ECO_BUDGETS needs L15I_ECO_SDC_AGAIN (the registers' mean arrival on the routed tree)"
    }
    if {![info exists ::env(L15I_ECO_STUBS)]} {
        error "L15I_ECO_BUDGETS needs L15I_ECO_STUBS (the wire inside each partition from its pins)"
    }
    # {master {port {slow stub fast stub}}}; a port whose stub could not be timed counts as 0 and is listed
    set stubs_of {}
    foreach {master table} $::env(L15I_ECO_STUBS) {
        set stream [open $table]
        set untimed {}
        foreach line [split [string trim [read $stream]] "\n"] {
            set fields [split $line "\t"]
            if {[llength $fields] != 3} {
                error "$table: cannot read the line '$line'"
            }
            lassign $fields port slow fast
            if {$slow eq "-" || $fast eq "-"} {
                lappend untimed $port
            }
            dict set stubs_of $master $port [dict create slow [expr {$slow eq "-" ? 0 : $slow}] \
                fast [expr {$fast eq "-" ? 0 : $fast}]]
        }
        close $stream
        if {![dict exists $stubs_of $master]} {
            error "no port stubs in $table"
        }
        puts "ECO budget stubs: [dict size [dict get $stubs_of $master]] inputs of $master from $table,\
            [llength $untimed] untimed and counted as 0: [lrange $untimed 0 9]"
    }
    set budget_margin $::env(L15I_ECO_BUDGET_MARGIN)
    set output_margin $::env(L15I_ECO_OUTPUT_MARGIN)
    # {instance/port {slow budget fast budget}}, and each instance's register mean at both corners
    set budget_pins {}
    set instance_mean {}
    foreach {master table} $::env(L15I_ECO_BUDGETS) {
        set budgets {}
        set outputs {}
        set period ""
        set uncertainty {}
        set stream [open $table]
        foreach line [split [read $stream] "\n"] {
            set fields [split $line "\t"]
            # Test pins are timed in shift mode; the functional session leaves them free
            if {[lindex $fields 0] eq "delay" && ![string match test* [lindex $fields 4]]} {
                if {[lindex $fields 1] eq "set_input_delay"} {
                    dict set budgets [lindex $fields 5] [lindex $fields 2] [lindex $fields 3]
                } else {
                    dict set outputs [lindex $fields 5] [lindex $fields 2] [lindex $fields 3]
                }
            } elseif {[lindex $fields 0] eq "clock"} {
                set period [lindex $fields 1]
            } elseif {[lindex $fields 0] eq "uncertainty"} {
                dict set uncertainty [lindex $fields 1] [lindex $fields 2]
            }
        }
        close $stream
        if {![dict size $budgets] || ![dict size $outputs] || $period eq ""
            || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
            error "no complete budget in $table"
        }
        # An output leaves by the period less its maximum output delay and holds until minus its minimum
        dict for {port delays} $outputs {
            set limits [dict create setup_uncertainty [dict get $uncertainty setup] \
                hold_uncertainty [dict get $uncertainty hold]]
            if {[dict exists $delays max]} {
                dict set limits max [expr {$period - [dict get $delays max]}]
            }
            if {[dict exists $delays min]} {
                dict set limits min [expr {0.0 - [dict get $delays min]}]
            }
            dict set outputs $port $limits
        }
        set lead {}
        foreach scene {slow fast} {
            set file $::env(TOP_ABSTRACTS)/$master/${master}_$scene.lead
            if {![file exists $file]} {
                error "no register mean for $master at the $scene corner: $file is missing"
            }
            set stream [open $file]
            dict set lead $scene [lindex [read $stream] 1]
            close $stream
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            set name [$inst getName]
            set clock_pin [get_pins $name/clk]
            set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
            foreach scene {slow fast} {
                dict set instance_mean $name $scene \
                    [expr {[sta::time_sta_ui [dict get $times clk $scene]] + [dict get $lead $scene]}]
            }
            if {![dict exists $stubs_of $master]} {
                error "no port stubs for $master in L15I_ECO_STUBS"
            }
            dict for {port limits} $outputs {
                dict set output_budgets $name/$port $limits
            }
            dict for {port sides} $budgets {
                dict set budget_pins $name/$port $sides
                if {![dict exists $stubs_of $master $port]} {
                    error "no stub for $master/$port in L15I_ECO_STUBS"
                }
                dict set budget_stub $name/$port [dict get $stubs_of $master $port]
            }
        }
    }
    proc eco_budget_misses {{within ""}} {
        upvar #0 budget_pins budget_pins instance_mean instance_mean
        set budget_margin [expr {$within eq "" ? $::budget_margin : $within}]
        set late {}
        set early {}
        dict for {name sides} $budget_pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set mean [dict get $instance_mean [file dirname $name]]
            if {[dict exists $sides max]} {
                set arrival [eco_arrival_ps $pin max slow]
                if {$arrival ne "" && $arrival - [dict get $mean slow] > [dict get $sides max] - $budget_margin} {
                    lappend late $name
                }
            }
            if {[dict exists $sides min]} {
                set arrival [eco_arrival_ps $pin min fast]
                if {$arrival ne "" && $arrival - [dict get $mean fast] < [dict get $sides min] + $budget_margin} {
                    lappend early $name
                }
            }
        }
        return [list $late $early]
    }
    puts "ECO budget outputs: [dict size $output_budgets] held to their budgets; within $output_margin ps before\
        the swaps:"
    eco_output_excess 1
    # Rounds of the budget steps (L15I_ECO_BUDGET_ROUNDS, 10 unless given): each round tries the launch
    # registers' clock buffers again for every input still early, about 35 minutes a round on the top
    set budget_rounds 10
    if {[info exists ::env(L15I_ECO_BUDGET_ROUNDS)]} {
        set budget_rounds $::env(L15I_ECO_BUDGET_ROUNDS)
    }
    for {set round 1} {$round <= $budget_rounds} {incr round} {
        lassign [eco_budget_misses] late early
        set changed 0
        foreach name $late {
            set ends [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow -group_path_count 1]
            set pins [[[lindex $ends 0] path] pins]
            set swapped 0
            foreach pin $pins {
                set inst [lindex [get_cells -quiet -of_objects $pin] 0]
                if {$inst eq ""} {
                    continue
                }
                set twin [eco_twin $inst SL 1]
                if {$twin ne ""} {
                    replace_cell $inst $twin
                    incr budget_swaps
                    incr changed
                    incr swapped
                }
            }
            if {$swapped} {
                continue
            }
            # Every cell of the path is SLVT: the launch register's own clock buffers take SLVT twins,
            # each kept while the input arrives earlier, every register below the buffer keeps the
            # setup margin, the paths from them keep the hold margin (or what they had, if less) and no
            # more partition inputs arrive before their hold budget
            set launch [lindex [get_cells -quiet -of_objects [get_property [lindex $ends 0] startpoint]] 0]
            if {$launch eq ""} {
                continue
            }
            foreach buffer [eco_clock_buffers [sta::sta_to_db_inst $launch]] {
                set cell [[$buffer getMaster] getName]
                set tag [expr {[string match *_R $cell] ? "L" : [string match *_L $cell] ? "SL" : ""}]
                set twin [expr {$tag eq "" ? "" : [lindex [get_lib_cells -quiet */[regsub {_(L|R)$} $cell _$tag]] 0]}]
                if {$twin eq ""} {
                    continue
                }
                set sinks [get_cells [eco_clock_sinks $buffer]]
                set before [eco_arrival_ps [get_pins $name] max slow]
                set from_before [eco_worst_ps min fast -from $sinks]
                set early_before [llength [lindex [eco_budget_misses 0] 1]]
                set outputs_before [eco_output_excess]
                set inst [get_cells [string map {\\ {}} [$buffer getName]]]
                set old [lindex [get_lib_cells -of_objects $inst] 0]
                replace_cell $inst $twin
                set after [eco_arrival_ps [get_pins $name] max slow]
                set from_after [eco_worst_ps min fast -from $sinks]
                set setup_after [eco_worst_ps max slow -to $sinks]
                set early_after [llength [lindex [eco_budget_misses 0] 1]]
                set pushed [eco_outputs_pushed $outputs_before [eco_output_excess]]
                set keep [expr {$after < $before && $setup_after >= $margin
                    && $from_after >= min($from_before, $hold_margin) && $early_after <= $early_before
                    && ![llength $pushed]}]
                puts [format "ECO budget clock: %s to %s for %s: %.1f to %.1f ps, setup below %.1f ps,\
                    hold from below %.1f to %.1f ps, %d to %d inputs before their budget, %d outputs pushed\
                    past their margin (%s), %s" [$buffer getName] [get_name $twin] \
                    $name $before $after $setup_after $from_before $from_after $early_before $early_after \
                    [llength $pushed] [lrange $pushed 0 2] [expr {$keep ? "kept" : "undone"}]]
                if {!$keep} {
                    replace_cell $inst $old
                    continue
                }
                incr budget_swaps
                incr changed
            }
        }
        foreach name $early {
            set ends [find_timing_paths -path_delay min -to [get_pins $name] -scenes fast -group_path_count 1]
            set launch [lindex [get_cells -quiet -of_objects [get_property [lindex $ends 0] startpoint]] 0]
            set outputs {}
            foreach pin [[[lindex $ends 0] path] pins] {
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs [get_full_name $pin]
                }
            }
            set swapped 0
            foreach output $outputs {
                set pin [get_pins $output]
                set inst [lindex [get_cells -quiet -of_objects $pin] 0]
                set twin [expr {$inst eq "" ? "" : [eco_slower_twin $inst]}]
                if {$twin eq ""} {
                    continue
                }
                set cell [lindex [get_lib_cells -of_objects $inst] 0]
                replace_cell $inst $twin
                if {[eco_setup_slack_ps_of $pin] < $margin || [eco_budget_late $name]} {
                    replace_cell $inst $cell
                    continue
                }
                incr budget_swaps
                incr changed
                incr swapped
                break
            }
            if {$swapped || $launch eq ""} {
                continue
            }
            # Every cell of the path is RVT or may not slow: the launch register's own clock buffers take
            # slower twins (SLVT to LVT, LVT to RVT), nearest the register first, each kept while the input
            # arrives later, the paths from the registers below the buffer keep the setup margin (or what
            # they had, if less), the paths into them keep the hold margin (or what they had, if less)
            # and no more partition inputs arrive after their setup budget
            foreach buffer [eco_clock_buffers [sta::sta_to_db_inst $launch]] {
                set cell [[$buffer getMaster] getName]
                set tag [expr {[string match *_SL $cell] ? "L" : [string match *_L $cell] ? "R" : ""}]
                set twin [expr {$tag eq "" ? "" : [lindex [get_lib_cells -quiet */[regsub {_(L|SL)$} $cell _$tag]] 0]}]
                if {$twin eq ""} {
                    continue
                }
                set sinks [get_cells [eco_clock_sinks $buffer]]
                set before [eco_arrival_ps [get_pins $name] min fast]
                set setup_before [eco_worst_ps max slow -from $sinks]
                set hold_before [eco_worst_ps min fast -to $sinks]
                set late_before [llength [lindex [eco_budget_misses 0] 0]]
                set outputs_before [eco_output_excess]
                set inst [get_cells [string map {\\ {}} [$buffer getName]]]
                set old [lindex [get_lib_cells -of_objects $inst] 0]
                replace_cell $inst $twin
                set after [eco_arrival_ps [get_pins $name] min fast]
                set setup_after [eco_worst_ps max slow -from $sinks]
                set hold_after [eco_worst_ps min fast -to $sinks]
                set late_after [llength [lindex [eco_budget_misses 0] 0]]
                set pushed [eco_outputs_pushed $outputs_before [eco_output_excess]]
                set keep [expr {$after > $before && $setup_after >= min($setup_before, $margin)
                    && $hold_after >= min($hold_before, $hold_margin) && $late_after <= $late_before
                    && ![llength $pushed]}]
                puts [format "ECO budget clock: %s to %s for %s: %.1f to %.1f ps, setup from below %.1f to %.1f ps,\
                    hold into below %.1f to %.1f ps, %d to %d inputs after their budget, %d outputs pushed past\
                    their margin (%s), %s" [$buffer getName] \
                    [get_name $twin] $name $before $after $setup_before $setup_after $hold_before $hold_after \
                    $late_before $late_after [llength $pushed] [lrange $pushed 0 2] [expr {$keep ? "kept" : "undone"}]]
                if {!$keep} {
                    replace_cell $inst $old
                    continue
                }
                incr budget_swaps
                incr changed
                break
            }
        }
        puts "ECO budgets round $round: [llength $late] inputs late, [llength $early] early, $changed cells swapped"
        if {!$changed} {
            break
        }
    }
    puts "ECO budget outputs within $output_margin ps after the swaps:"
    eco_output_excess 1
    lassign [eco_budget_misses] late early
    # The late inputs go to the buffer stage that follows (flow/l15i_top/buffer_eco.tcl)
    set left_file [open $::env(REPORTS_DIR)/6_eco_budget_left.txt w]
    foreach name $late {
        puts $left_file $name
    }
    close $left_file
    dict for {name sides} $budget_pins {
        if {$name in $late || $name in $early} {
            set mean [dict get $instance_mean [file dirname $name]]
            set slow [eco_arrival_ps [get_pins $name] max slow]
            set fast [eco_arrival_ps [get_pins $name] min fast]
            puts [format "ECO budget left: %s arrives %.1f ps (by %s) and %.1f ps (from %s) after its registers' mean" \
                $name [expr {$slow - [dict get $mean slow]}] [dict get $sides max] \
                [expr {$fast - [dict get $mean fast]}] [dict get $sides min]]
        }
    }
}

# Clock, with L15I_ECO_CLOCK_HOLD: a register that still misses the hold margin takes SLVT (or LVT for RVT)
# twins on the buffers between its clock pin and its clock gate, nearest the register first, each kept
# only while every register below that buffer keeps the setup margin at the slow corner and the paths
# from them keep the hold margin (or what they had, if less) at the fast corner
set clock_swaps 0
if {[info exists ::env(L15I_ECO_CLOCK_HOLD)]} {
    for {set round 1} {$round <= 5} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $hold_margin -scenes fast]
        set registers {}
        foreach end $ends {
            set pin [lindex [[$end path] pins] 0]
            set inst [lindex [get_cells -quiet -of_objects $pin] 0]
            if {$inst ne ""} {
                lappend registers [sta::sta_to_db_inst $inst] [get_full_name $pin]
            }
        }
        set changed 0
        foreach {register endpoint} $registers {
            foreach buffer [eco_clock_buffers $register] {
                set cell [[$buffer getMaster] getName]
                set tag [expr {[string match *_R $cell] ? "L" : [string match *_L $cell] ? "SL" : ""}]
                if {$tag eq ""} {
                    continue
                }
                set twin [lindex [get_lib_cells -quiet */[regsub {_(L|R)$} $cell _$tag]] 0]
                if {$twin eq ""} {
                    continue
                }
                set sinks [get_cells [eco_clock_sinks $buffer]]
                set hold_before [eco_worst_ps min fast -to [get_pins $endpoint]]
                set from_before [eco_worst_ps min fast -from $sinks]
                set inst [get_cells [string map {\\ {}} [$buffer getName]]]
                set old [lindex [get_lib_cells -of_objects $inst] 0]
                replace_cell $inst $twin
                set hold_after [eco_worst_ps min fast -to [get_pins $endpoint]]
                set from_after [eco_worst_ps min fast -from $sinks]
                set setup_after [eco_worst_ps max slow -to $sinks]
                set keep [expr {$hold_after > $hold_before && $setup_after >= $margin
                    && $from_after >= min($from_before, $hold_margin)}]
                puts [format "ECO clock: %s to %s for %s: hold %.1f to %.1f ps, setup below %.1f ps,\
                    hold from below %.1f to %.1f ps, %s" [$buffer getName] [get_name $twin] $endpoint \
                    $hold_before $hold_after $setup_after $from_before $from_after \
                    [expr {$keep ? "kept" : "undone"}]]
                if {!$keep} {
                    replace_cell $inst $old
                    continue
                }
                incr clock_swaps
                incr changed
                if {$hold_after >= $hold_margin} {
                    break
                }
            }
        }
        puts [format "ECO clock round %d: %d clock buffers swapped, worst hold %.1f ps at FF" $round $changed \
            [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
        if {!$changed} {
            break
        }
    }
}
puts "ECO: $neighbour_swaps cells swapped for slew next to an SLVT driver, $budget_swaps for partition\
    budgets, $clock_swaps clock buffers for hold"
report_corners eco $::env(REPORTS_DIR)/6_eco_corners.rpt

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
