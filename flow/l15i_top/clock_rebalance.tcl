# Before the stage's own global route: a trial route, and the taps and macro pins lined up once more on
# its parasitics. The balance after the tree works on placement estimates, and routed globally the taps
# below the north trunk buffer (north_1, north_2 and the gates of ports 1 and 2) came out some 25 ps
# after the others, which left the top's registers 72 ps apart (run top_final_3). The stage then routes
# from scratch and repairs timing on the new tree. As after the tree, delay is only ever added, ahead of
# a tap's or a macro's trunk buffer.
source $::env(L15I_FLOW_LIB)/top_clock_report.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set ::balance_cell BUFx4f_ASAP7_75t_L

# Register clock pins by tap, and each macro's pin with its lead
set ::groups {}
set ::leads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[regexp {^clknet_trunk_(macro_[0-9]+)$} [[$iterm getNet] getName] -> name]} {
                dict set ::leads $name [list $pin [top_clock_lead [$master getName]] [$master getName]]
            }
        } elseif {[$iterm isClocked] && ![regexp {^ICG} [$master getName]] && [$master isSequential]} {
            set tap [top_clock_tap $iterm]
            if {$tap ne ""} {
                dict lappend ::groups $tap $pin
            }
        }
    }
}

proc rebalance_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc rebalance_standing {name} {
    if {[dict exists $::groups $name]} {
        set pins [dict get $::groups $name]
        return [expr {[tcl::mathop::+ {*}[lmap pin $pins {rebalance_arrival $pin}]] / [llength $pins]}]
    }
    lassign [dict get $::leads $name] pin lead
    return [expr {[rebalance_arrival $pin] + $lead}]
}

# Buffers are numbered on from the balance after the tree
set ::balance_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_balance_([0-9]+)$} [$inst getName] -> index]} {
        set ::balance_count [expr {max($::balance_count, $index)}]
    }
}
set first_added [expr {$::balance_count + 1}]

proc rebalance_pad {name} {
    set block [ord::get_db_block]
    set trunk [$block findInst clock_trunk_$name]
    set input [$trunk findITerm A]
    set net [$input getNet]
    incr ::balance_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] clock_balance_$::balance_count]
    lassign [$trunk getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clknet_balance_$::balance_count]
    $padded setSigType CLOCK
    $input disconnect
    $input connect $padded
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
}

# Trial route, measured without derates like the partitions' leads
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -global_routing
report_top_clocks $::env(REPORTS_DIR)/5_1_grt_trial_clocks.rpt

# Rounds of measurement and padding towards the first round's latest tap, or later where a partition's
# pin cannot come earlier. A group that overshoots is left as it is.
set step 17.0
for {set round 1} {$round <= 4} {incr round} {
    set standings {}
    foreach name [concat [dict keys $::groups] [dict keys $::leads]] {
        dict set standings $name [rebalance_standing $name]
    }
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[lmap tap [dict keys $::groups] {dict get $standings $tap}]]
        dict for {name lead} $::leads {
            if {[string match l15i_* [lindex $lead 2]]} {
                set target [expr {max($target, [dict get $standings $name])}]
            }
        }
    }
    set times [dict values $standings]
    puts [format "Clock rebalance: round %d, groups at %.1f to %.1f ps for a target of %.1f ps, %.1f ps a buffer" \
        $round [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $step]

    global_route -start_incremental
    set added 0
    dict for {name time} $standings {
        for {set pads [expr {round(($target - $time) / $step)}]} {$pads > 0} {incr pads -1} {
            rebalance_pad $name
            incr added
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$added} {
        break
    }
    set delays {}
    for {set index $first_added} {$index <= $::balance_count} {incr index} {
        lappend delays [expr {[rebalance_arrival clock_balance_$index/Y] - [rebalance_arrival clock_balance_$index/A]}]
    }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
puts "Clock rebalance: [expr {$::balance_count - $first_added + 1}] buffers added"
report_top_clocks $::env(REPORTS_DIR)/5_1_grt_rebalanced_clocks.rpt

# Derates and port budgets back, on the new tree
set ::clock_tree_built 1
source $::env(L15I_SDC_FILE)

# The new nets stay marked stale under global-route parasitics, and the stage's repair would stop on
# them (EST-0104). An estimate from placement clears the mark; the stage's own route and estimate follow.
estimate_parasitics -placement
