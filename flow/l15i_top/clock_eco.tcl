# Clock ECO on the routed top by threshold swap. Each tap's registers and each macro's registers are
# lined up on the top's register mean, as the project's clock check measures them (slow corner,
# extracted, no derates): a group that comes early takes RVT twins on the buffers that only it uses (its
# pad chain, its trunk buffer and the root of its leaf tree), one that comes late takes SLVT twins.
# Twins share footprint and pins, so no wire moves. The balance on the trial global route left the
# registers 40.5 ps apart there, but the stage's own route put the west branches some 30 ps later
# (58 ps at global route, run top_final_4).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
unset_timing_derate
report_worst_slack -max
source $::env(L15I_FLOW_LIB)/top_clock_report.tcl

set block [ord::get_db_block]
set tolerance $::env(L15I_CLOCK_ECO_TOLERANCE)

# Register clock pins by tap, and each macro's pin with its lead
set groups {}
set leads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock] || [string match fakeram* [$master getName]]} {
            if {[regexp {^clknet_trunk_(macro_[0-9]+)$} [[$iterm getNet] getName] -> name]} {
                dict set leads $name [list $pin [top_clock_lead [$master getName]]]
            }
        } elseif {[$iterm isClocked] && ![regexp {^ICG} [$master getName]] && [$master isSequential]} {
            set tap [top_clock_tap $iterm]
            if {$tap ne ""} {
                dict lappend groups $tap $pin
            }
        }
    }
}

# Sinks of a net other than itself
proc sinks_of {net} {
    return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# Buffers that only one group uses: the pad chain ahead of its trunk buffer, the trunk buffer, and
# below it each buffer that is the one sink of the net above
proc own_buffers {name} {
    set block [ord::get_db_block]
    set trunk [$block findInst clock_trunk_$name]
    set own [list $trunk]
    set inst $trunk
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength [sinks_of $net]] != 1 || ![string match clock_balance_* [$driver getName]]} {
            break
        }
        lappend own $driver
        set inst $driver
    }
    set inst $trunk
    while {1} {
        set sinks [sinks_of [[$inst findITerm Y] getNet]]
        if {[llength $sinks] != 1} {
            break
        }
        set next [[lindex $sinks 0] getInst]
        if {![regexp {^BUF} [[$next getMaster] getName]]} {
            break
        }
        lappend own $next
        set inst $next
    }
    return $own
}

proc arrival_ps {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc standing {name} {
    upvar #0 groups groups leads leads
    if {[dict exists $groups $name]} {
        set pins [dict get $groups $name]
        return [expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival_ps $pin}]] / [llength $pins]}]
    }
    lassign [dict get $leads $name] pin lead
    return [expr {[arrival_ps $pin] + $lead}]
}

proc register_spread {} {
    upvar #0 groups groups
    set times {}
    dict for {tap pins} $groups {
        foreach pin $pins {
            lappend times [arrival_ps $pin]
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# The twin of a buffer with another threshold tag (L, R, SL), as a library cell
proc twin_of {inst tag} {
    set cell [[$inst getMaster] getName]
    return [lindex [get_lib_cells -quiet */[regsub {_(L|R|SL)$} $cell _$tag]] 0]
}

set candidates {}
foreach name [concat [dict keys $groups] [dict keys $leads]] {
    dict set candidates $name [own_buffers $name]
}

lassign [register_spread] low high mean
puts [format "Clock ECO: top registers %.1f to %.1f ps (%.1f ps), mean %.1f ps" $low $high [expr {$high - $low}] $mean]

# Rounds: each group off the mean by more than the tolerance swaps one more of its own buffers one step
# towards RVT (early) or SLVT (late), and keeps the swap only if it brings the group closer
set swaps 0
for {set round 1} {$round <= 12} {incr round} {
    lassign [register_spread] low high mean
    set changed 0
    foreach name [dict keys $candidates] {
        set before [standing $name]
        set offset [expr {$before - $mean}]
        if {abs($offset) <= $tolerance} {
            continue
        }
        foreach inst [dict get $candidates $name] {
            set cell [[$inst getMaster] getName]
            if {$offset < 0} {
                set tag [expr {[string match *_SL $cell] ? "L" : [string match *_L $cell] ? "R" : ""}]
            } else {
                set tag [expr {[string match *_R $cell] ? "L" : [string match *_L $cell] ? "SL" : ""}]
            }
            set twin [expr {$tag eq "" ? "" : [twin_of $inst $tag]}]
            if {$twin eq ""} {
                continue
            }
            set sta_inst [get_cells [$inst getName]]
            set old [lindex [get_lib_cells -of_objects $sta_inst] 0]
            replace_cell $sta_inst $twin
            set after [standing $name]
            if {abs($after - $mean) < abs($offset)} {
                incr swaps
                incr changed
                puts [format "Clock ECO: %s %s to %s, %.1f to %.1f ps" $name [$inst getName] \
                    [get_name $twin] $before $after]
                break
            }
            replace_cell $sta_inst $old
        }
    }
    lassign [register_spread] low high mean
    puts [format "Clock ECO round %d: %d swaps, top registers %.1f to %.1f ps (%.1f ps), mean %.1f ps" $round \
        $changed $low $high [expr {$high - $low}] $mean]
    if {!$changed} {
        break
    }
}
puts "Clock ECO: $swaps swaps"
report_top_clocks $::env(REPORTS_DIR)/6_clock_eco_clocks.rpt

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
