# Scan chains by location: one chain for each scan_in/scan_out pair, run on the placed design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set max_length 3000
if {[info exists ::env(SCAN_MAX_LENGTH)]} {
    set max_length $::env(SCAN_MAX_LENGTH)
}
if {[info exists ::env(SCAN_REPORT)]} {
    set report_file $::env(SCAN_REPORT)
} else {
    set report_file $::env(RESULTS_DIR)/scan_chains.txt
}

# Net tracing
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_is_buffer {master} {
    return [regexp {^(BUF|HB[0-9]|CKBUF)} $master]
}

proc scan_is_inverter {master} {
    return [regexp {^(INV|CKINV)} $master]
}

proc scan_is_flop {master} {
    return [regexp {^(SDF|DFF)} $master]
}

# The port or pin at the root of a clock net, through buffers, inverters and clock gates, with a
# leading ~ where the tree inverts
proc scan_clock_root {net} {
    if {[info exists ::scan_clock_cache($net)]} {
        return $::scan_clock_cache($net)
    }
    set ::scan_clock_cache($net) [scan_trace_clock $net]
    return $::scan_clock_cache($net)
}

proc scan_trace_clock {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "~" : ""}][$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $master] || [scan_is_inverter $master]} {
            if {[scan_is_inverter $master]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return [expr {$inverted ? "~" : ""}][$inst getName]/[[$driver getMTerm] getName]
        }
    }
    error "clock net [$net getName] is more than 100 cells deep"
}

proc scan_flop_clock {flop} {
    set clock [scan_clock_root [[$flop findITerm CLK] getNet]]
    # Falling-edge scan flops
    if {[regexp {^(SDFL|DFFL)} [[$flop getMaster] getName]]} {
        set clock ~$clock
        regsub {^~~} $clock {} clock
    }
    return $clock
}

# The scan flop whose D pin alone a flop's QN feeds, through buffers and inverters, or NULL. Scan
# inputs don't count, so that a stitched chain leaves the answer as it was.
proc scan_next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return NULL
        }
        set loads [lmap load [scan_loads $net] {
            if {[[$load getMTerm] getName] eq "SI"} continue
            set load
        }]
        if {[llength $loads] != 1} {
            return NULL
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : "NULL"}]
        }
        if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
            return NULL
        }
        set net [[scan_driver_of_inst $inst] getNet]
    }
    return NULL
}

# Clocks of the flops in the logic ahead of a net, as far as 64 cells back
proc scan_source_clocks {net} {
    set clocks {}
    set queue [list $net]
    set seen [dict create]
    set cells 0
    while {[llength $queue] && $cells < 64} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[scan_is_flop $master]} {
            lappend clocks [scan_flop_clock $inst]
            continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(TIE|ICG)} $master]} {
            continue
        }
        incr cells
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [lsort -unique $clocks]
}

# Position along the edge that holds the scan pins (a) and depth away from it (d), in um
proc scan_axes {x y} {
    set edge $::scan_edge
    set die [[ord::get_db_block] getDieArea]
    set dbu $::scan_dbu
    switch $edge {
        S { return [list [expr {$x / $dbu}] [expr {($y - [$die yMin]) / $dbu}]] }
        N { return [list [expr {$x / $dbu}] [expr {([$die yMax] - $y) / $dbu}]] }
        W { return [list [expr {$y / $dbu}] [expr {($x - [$die xMin]) / $dbu}]] }
        E { return [list [expr {$y / $dbu}] [expr {([$die xMax] - $x) / $dbu}]] }
    }
}

proc scan_inst_axes {inst} {
    set box [$inst getBBox]
    return [scan_axes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_bterm_axes {bterm} {
    set box [$bterm getBBox]
    return [scan_axes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits units {size a d members}, sorted by a, into parts of nearly equal size: each part takes
# units until it comes nearest an equal share of what is left
proc scan_split {units parts} {
    set left 0
    foreach unit $units {
        incr left [lindex $unit 0]
    }
    set result {}
    set part {}
    set sum 0
    foreach unit $units {
        set size [lindex $unit 0]
        set share [expr {double($left) / ($parts - [llength $result])}]
        if {[llength $result] < $parts - 1 && [llength $part] && $sum + $size - $share >= $share - $sum} {
            lappend result $part
            set left [expr {$left - $sum}]
            set part {}
            set sum 0
        }
        lappend part $unit
        incr sum $size
    }
    lappend result $part
    while {[llength $result] < $parts} {
        lappend result {}
    }
    return $result
}

# Parts of nearly equal size for the chains of one clock, in the order of their place along the
# edge. Flops alone are cut into stripes. Blocks' chains are dealt out first, each to the part that
# is shortest so far (the nearest of equals), and the flops then fill each part up to an equal
# level, in stripes in the order of the parts' blocks.
proc scan_partition {units parts} {
    set blocks {}
    set singles {}
    foreach unit $units {
        if {[lindex $unit 3 0 0] eq "segment"} {
            lappend blocks $unit
        } else {
            lappend singles $unit
        }
    }
    set singles [lsort -real -index 1 $singles]
    if {![llength $blocks]} {
        return [scan_split $singles $parts]
    }

    for {set part 0} {$part < $parts} {incr part} {
        set size($part) 0
        set members($part) {}
        set position($part) {}
    }
    foreach unit [lsort -integer -decreasing -index 0 $blocks] {
        set best 0
        for {set part 1} {$part < $parts} {incr part} {
            set distance [expr {[llength $position($part)] ? abs($position($part) - [lindex $unit 1]) : 0}]
            set best_distance [expr {[llength $position($best)] ? abs($position($best) - [lindex $unit 1]) : 0}]
            if {$size($part) < $size($best) || ($size($part) == $size($best) && $distance < $best_distance)} {
                set best $part
            }
        }
        lappend members($best) $unit
        incr size($best) [lindex $unit 0]
        set sum 0.0
        foreach member $members($best) {
            set sum [expr {$sum + [lindex $member 1]}]
        }
        set position($best) [expr {$sum / [llength $members($best)]}]
    }

    # The level that the flops fill every part up to
    set flops 0
    foreach unit $singles {
        incr flops [lindex $unit 0]
    }
    set low 0.0
    set high [expr {double($flops)}]
    for {set part 0} {$part < $parts} {incr part} {
        set high [expr {max($high, $size($part) + $flops)}]
    }
    for {set step 0} {$step < 60} {incr step} {
        set level [expr {($low + $high) / 2}]
        set room 0.0
        for {set part 0} {$part < $parts} {incr part} {
            set room [expr {$room + max(0.0, $level - $size($part))}]
        }
        if {$room < $flops} {
            set low $level
        } else {
            set high $level
        }
    }
    set order [lsort -real -index 1 [lmap part [lsort -integer [array names size]] {list $part $position($part)}]]
    set taken 0
    set filled 0.0
    set index 0
    foreach item $order {
        set part [lindex $item 0]
        set filled [expr {$filled + max(0.0, $high - $size($part))}]
        set quota [expr {min(round($filled), $flops)}]
        while {$taken < $quota && $index < [llength $singles]} {
            lappend members($part) [lindex $singles $index]
            incr taken [lindex $singles $index 0]
            incr index
        }
    }
    while {$index < [llength $singles]} {
        lappend members([lindex $order end 0]) [lindex $singles $index]
        incr index
    }
    return [lmap item $order {set members([lindex $item 0])}]
}

# Serpentine through bands of depth, going away from the edge or back towards it
proc scan_serpentine {units outward} {
    if {![llength $units]} {
        return {}
    }
    set a_values [lmap unit $units {lindex $unit 1}]
    set d_values [lmap unit $units {lindex $unit 2}]
    set a_min [tcl::mathfunc::min {*}$a_values]
    set a_max [tcl::mathfunc::max {*}$a_values]
    set d_min [tcl::mathfunc::min {*}$d_values]
    set d_max [tcl::mathfunc::max {*}$d_values]

    # A band height of sqrt(3 D W / n) balances the runs across the bands against the steps within them
    set width [expr {max($a_max - $a_min, 0.5)}]
    set depth [expr {max($d_max - $d_min, 0.5)}]
    set band [expr {max(sqrt(3.0 * $depth * $width / [llength $units]), 0.27)}]

    set bands {}
    foreach unit $units {
        set index [expr {int(([lindex $unit 2] - $d_min) / $band)}]
        dict lappend bands $index $unit
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set order [lreverse $order]
    }
    set result {}
    set forward 1
    foreach index $order {
        set row [lsort -real -index 1 [dict get $bands $index]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set forward [expr {!$forward}]
    }
    return $result
}

# Synchronizers: a flop whose QN alone feeds the D of another flop of its clock, and whose D comes
# from a flop of another clock, starts one. Its stages stay together and in order, so that no chain
# ends on a first stage and each stage feeds only the next.
proc scan_synchronizers {flops} {
    array set grouped {}
    set groups {}
    foreach flop $flops {
        set clock [scan_flop_clock $flop]
        set next [scan_next_stage $flop]
        if {[info exists grouped($flop)] || $next eq "NULL" || [scan_flop_clock $next] ne $clock} {
            continue
        }
        set foreign 0
        foreach source [scan_source_clocks [[$flop findITerm D] getNet]] {
            if {$source ne $clock} {
                set foreign 1
            }
        }
        if {!$foreign} {
            continue
        }
        set group [list $flop]
        set grouped($flop) 1
        while {$next ne "NULL" && ![info exists grouped($next)] && [scan_flop_clock $next] eq $clock} {
            lappend group $next
            set grouped($next) 1
            set next [scan_next_stage $next]
        }
        lappend groups $group
    }
    return $groups
}

# Items {arrival x y ...} in falling order of arrival, from (x, y). Arrivals within tolerance ps of
# the latest left count as equal, and among those the nearest comes next.
proc scan_order {items tolerance x y} {
    set left [lsort -real -decreasing -index 0 $items]
    set result {}
    while {[llength $left]} {
        set band_end [lindex $left 0 0]
        set band {}
        set rest {}
        foreach item $left {
            if {[lindex $item 0] >= $band_end - $tolerance} {
                lappend band $item
            } else {
                lappend rest $item
            }
        }
        set left $rest
        while {[llength $band]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach item $band {
                set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set item [lindex $band $best]
            set band [lreplace $band $best $best]
            lappend result $item
            lassign $item arrival x y
        }
    }
    return $result
}

# The clock net that drives a clock net through one buffer, inverter or clock gate, or NULL
proc scan_clock_parent {net} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    if {[scan_is_buffer $master] || [scan_is_inverter $master]} {
        return [[$inst findITerm A] getNet]
    }
    return NULL
}

# The flops below a clock net: its branches in falling order of their latest flop, the flops on the
# net itself as one more branch
proc scan_tree_walk {net tolerance} {
    set branches {}
    if {[info exists ::scan_walk_children($net)]} {
        foreach child $::scan_walk_children($net) {
            lappend branches [list $::scan_walk_latest($child) net $child]
        }
    }
    if {[info exists ::scan_walk_units($net)]} {
        set latest [tcl::mathfunc::max {*}[lmap unit $::scan_walk_units($net) {lindex $unit 0}]]
        lappend branches [list $latest units $::scan_walk_units($net)]
    }
    set order {}
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        if {[lindex $branch 1] eq "net"} {
            lappend order {*}[scan_tree_walk [lindex $branch 2] $tolerance]
            continue
        }
        foreach unit [scan_order [lindex $branch 2] $tolerance $::scan_walk_x $::scan_walk_y] {
            lappend order {*}[lindex $unit 3]
            lassign [[lindex $unit 3 end] getLocation] ::scan_walk_x ::scan_walk_y
        }
    }
    return $order
}

# Where a scan input's data comes from, through buffers and inverters: {flop INST}, {port BTERM}
# or {other NAME}
proc scan_source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return {other unconnected}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return [list other [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return [list flop $inst]
        }
        if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
            return [list other [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {other deep}
}

# The input of the buffer nearest the flops on the way to a scan output
proc scan_output_pin {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_buffer [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set source [scan_driver [$input getNet]]
        if {$source ne "NULL" && [regexp {^SDF} [[[$source getInst] getMaster] getName]]} {
            return $input
        }
        set net [$input getNet]
    }
    utl::error FLW 928 "no buffer drives [$bterm getName] from a scan flop"
}

# Removes buffers and inverters that drive nothing any more, back along their inputs
proc scan_drop_dead {net} {
    while {$net ne "NULL" && ![llength [scan_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        set net $input
        incr ::scan_dropped
    }
}

# Chain order after the clock tree. Each chain keeps its flops and walks the clock tree down from the
# root, each branch in falling order of its latest flop and the flops of one leaf net together, so
# that a shift step goes to a flop clocked no later than the one before it. Flops on one leaf net
# share their whole clock path, so their shift paths hold without buffers. A step from one clock
# gate's leaves to another's loses the common path below the split to the derates (4 to 9 ps at the
# fast corner), and some of those steps still take a hold buffer.
proc scan_reorder {corner tolerance report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Clock arrival of every register at the corner, in ps
    foreach {clock pins} [::clock_arrival::latencies] {
        foreach {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                utl::error FLW 922 "no clock arrival at the $corner corner"
            }
            set arrival([sta::sta_to_db_inst [$pin instance]]) [expr {[dict get $corners $corner] * 1e12}]
        }
    }

    # The chains as stitched, from each scan input along the SI pins
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        lappend flops $inst
        set source [scan_source_of [$inst findITerm SI]]
        switch [lindex $source 0] {
            flop { set next([lindex $source 1]) $inst }
            port { set first([[lindex $source 1] getName]) $inst }
            default { utl::error FLW 923 "[$inst getName] takes its scan input from [lindex $source 1]" }
        }
        if {![info exists arrival($inst)]} {
            utl::error FLW 924 "[$inst getName] has no clock arrival"
        }
    }
    set synchronizer_groups [scan_synchronizers $flops]
    foreach group $synchronizer_groups {
        set unit_of([lindex $group 0]) $group
        foreach flop [lrange $group 1 end] {
            set inner($flop) 1
        }
    }

    set chain 0
    set report {}
    set total 0
    while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {![info exists first([$input getName])]} {
            utl::error FLW 925 "[$input getName] reaches no scan flop"
        }
        set members {}
        for {set flop $first([$input getName])} {1} {set flop $next($flop)} {
            lappend members $flop
            if {![info exists next($flop)]} {
                break
            }
        }
        set buffer_input [scan_output_pin $output]
        set tail [scan_source_of $buffer_input]
        if {[lindex $tail 0] ne "flop" || [lindex $tail 1] ne [lindex $members end]} {
            utl::error FLW 926 "[$output getName] is not driven from the end of chain $chain"
        }
        incr total [llength $members]

        # Units: a synchronizer whole, or a flop, by leaf net
        set leaves [dict create]
        foreach flop $members {
            if {[info exists inner($flop)]} {
                continue
            }
            set unit [expr {[info exists unit_of($flop)] ? $unit_of($flop) : [list $flop]}]
            lassign [$flop getLocation] x y
            set leaf [[$flop findITerm CLK] getNet]
            dict lappend leaves $leaf [list $arrival($flop) $x $y $unit]
        }

        # Down the clock tree from its root, each branch in falling order of its latest flop, and
        # the flops of each leaf net by their own arrival and location
        array unset ::scan_walk_children
        array unset ::scan_walk_units
        array unset ::scan_walk_latest
        set roots {}
        dict for {leaf units} $leaves {
            set ::scan_walk_units($leaf) $units
            set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 0}]]
            for {set net $leaf} {1} {set net $parent} {
                if {![info exists ::scan_walk_latest($net)] || $::scan_walk_latest($net) < $latest} {
                    set ::scan_walk_latest($net) $latest
                }
                set parent [scan_clock_parent $net]
                if {$parent eq "NULL"} {
                    lappend roots $net
                    break
                }
                if {![info exists ::scan_walk_children($parent)]} {
                    set ::scan_walk_children($parent) {}
                }
                if {$net ni $::scan_walk_children($parent)} {
                    lappend ::scan_walk_children($parent) $net
                }
            }
        }
        set box [$input getBBox]
        set ::scan_walk_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set ::scan_walk_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set order {}
        foreach root [lsort -unique $roots] {
            lappend order {*}[scan_tree_walk $root $tolerance]
        }
        # Stitched again in that order, from the net that fed the first flop
        set previous [[[lindex $members 0] findITerm SI] getNet]
        set old_nets {}
        set wire 0.0
        set last_place {}
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $previous} {
                lappend old_nets [$si getNet]
                $si disconnect
                $si connect $previous
            }
            set previous [[$flop findITerm QN] getNet]
            set place [$flop getLocation]
            if {[llength $last_place]} {
                set wire [expr {$wire + (abs([lindex $place 0] - [lindex $last_place 0])
                    + abs([lindex $place 1] - [lindex $last_place 1])) / double($dbu)}]
            }
            set last_place $place
        }
        if {[$buffer_input getNet] ne $previous} {
            lappend old_nets [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $previous
        }
        foreach net [lsort -unique $old_nets] {
            scan_drop_dead $net
        }

        set steps_later 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {$arrival([lindex $order $index]) > $arrival([lindex $order [expr {$index - 1}]]) + $tolerance} {
                incr steps_later
            }
        }
        lappend report [list $chain [$input getName] [$output getName] [scan_flop_clock [lindex $order 0]] \
            [llength $order] [format %.0f $wire] [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts [format "Scan chain %d: %d flops on %d leaf nets, %.0f um, clock %.1f to %.1f ps at %s, %d steps later by over %s ps" \
            $chain [llength $order] [dict size $leaves] $wire $arrival([lindex $order 0]) \
            $arrival([lindex $order end]) $corner $steps_later $tolerance]
        incr chain
    }
    if {$total != [llength $flops]} {
        utl::error FLW 927 "the chains hold $total of [llength $flops] scan flops"
    }

    # Chain report, as the stitch writes it
    set stream [open $report_file w]
    puts $stream "# Scan chains of [$block getName]: [llength $flops] scan flops, 0 chains of blocks, [llength $synchronizer_groups] synchronizers kept in order"
    puts $stream [format "%-5s %-12s %-13s %-8s %6s %8s  %s  %s" chain input output clock length wire_um first last]
    foreach row $report {
        puts $stream [format "%-5s %-12s %-13s %-8s %6s %8s  %s  %s" {*}$row]
    }
    puts $stream "# ordered after the clock tree by falling clock arrival at the $corner corner, leaf net by leaf net"
    foreach group $synchronizer_groups {
        puts $stream "# synchronizer: [join [lmap flop $group {$flop getName}] { -> }]"
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[scan_is_flop $master] && ![regexp {^SDF} $master]} {
            puts $stream "# not scanned: [$inst getName] ($master)"
        }
    }
    close $stream
}

# After the clock tree, the chains are put in order again (cts.tcl sets scan_order_corner)
if {[info exists ::scan_order_corner]} {
    set ::scan_dropped 0
    scan_reorder $::scan_order_corner $::scan_order_tolerance $report_file
    puts "Scan chains: reordered by clock arrival, $::scan_dropped buffers left idle removed, report in $report_file"
    return
}

# Scan ports
array unset ::scan_clock_cache
set ::scan_dbu $dbu
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_inputs [list $index $bterm]
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_outputs [list $index $bterm]
    }
}
set scan_inputs [lmap item [lsort -integer -index 0 $scan_inputs] {lindex $item 1}]
set scan_outputs [lmap item [lsort -integer -index 0 $scan_outputs] {lindex $item 1}]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
    utl::error FLW 910 "$chain_count scan inputs and [llength $scan_outputs] scan outputs"
}

# The edge nearest the scan pins sets the direction of the stripes
set pin_x 0.0
set pin_y 0.0
foreach bterm [concat $scan_inputs $scan_outputs] {
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set pin_x [expr {$pin_x / (2 * $chain_count)}]
set pin_y [expr {$pin_y / (2 * $chain_count)}]
set edges [list \
    [list S [expr {$pin_y - [$die yMin]}]] \
    [list N [expr {[$die yMax] - $pin_y}]] \
    [list W [expr {$pin_x - [$die xMin]}]] \
    [list E [expr {[$die xMax] - $pin_x}]]]
set ::scan_edge [lindex [lsort -real -index 1 $edges] 0 0]

# Scan flops, each not yet stitched
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set si_driver [scan_driver [[$inst findITerm SI] getNet]]
    if {$si_driver eq "NULL" || ![regexp {^TIE} [[[$si_driver getInst] getMaster] getName]]} {
        utl::error FLW 911 "[$inst getName] has its SI connected already"
    }
    lappend flops $inst
    set clock_of($inst) [scan_flop_clock $inst]
}

# Synchronizers
array set grouped {}
set groups [scan_synchronizers $flops]
foreach group $groups {
    foreach flop $group {
        set grouped($flop) 1
    }
}

# Units of the chains: {size a d flops}, a synchronizer at its first stage
set units_of [dict create]
foreach group $groups {
    lassign [scan_inst_axes [lindex $group 0]] a d
    dict lappend units_of $clock_of([lindex $group 0]) [list [llength $group] $a $d $group]
}
foreach flop $flops {
    if {[info exists grouped($flop)]} {
        continue
    }
    lassign [scan_inst_axes $flop] a d
    dict lappend units_of $clock_of($flop) [list 1 $a $d [list $flop]]
}

# Chains of hardened blocks, each stitched whole, with the length and clock from the block's own
# chain report (SCAN_BLOCK_REPORTS, one file a block design)
set segments 0
if {[info exists ::env(SCAN_BLOCK_REPORTS)]} {
    foreach path $::env(SCAN_BLOCK_REPORTS) {
        set stream [open $path]
        set design ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^# Scan chains of (\S+):} $line -> design]} {
                continue
            }
            if {[regexp {^(\d+)\s+\S+\s+\S+\s+(\S+)\s+(\d+)\s} $line -> index clock length]} {
                set block_chain($design,$index) [list $clock $length]
            }
        }
        close $stream
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set design [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
            continue
        }
        if {![info exists block_chain($design,$index)]} {
            utl::error FLW 917 "no chain report for scan chain $index of $design ([$inst getName])"
        }
        lassign $block_chain($design,$index) pin length
        set clock [scan_clock_root [[$inst findITerm $pin] getNet]]
        set box [$iterm getBBox]
        lassign [scan_axes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] a d
        dict lappend units_of $clock [list $length $a $d [list [list segment $inst $index]]]
        incr segments
    }
}

set clocks [dict keys $units_of]

# Chains that a clock keeps for itself (SCAN_CLOCK_CHAINS, pairs of clock and chain), so that the
# constraints can time those scan ports on that clock
set fixed_chains [dict create]
if {[info exists ::env(SCAN_CLOCK_CHAINS)]} {
    foreach {clock chain} $::env(SCAN_CLOCK_CHAINS) {
        if {$clock ni $clocks} {
            utl::error FLW 919 "SCAN_CLOCK_CHAINS names $clock, which clocks no scan flop"
        }
        if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count
                || $chain in [concat {*}[dict values $fixed_chains]]} {
            utl::error FLW 921 "SCAN_CLOCK_CHAINS gives $clock chain $chain, which is out of range or taken"
        }
        dict lappend fixed_chains $clock $chain
    }
}

# Chains for each clock: its own, or one each and the rest where the chains would be longest
set spare $chain_count
foreach clock $clocks {
    set size_of($clock) 0
    foreach unit [dict get $units_of $clock] {
        incr size_of($clock) [lindex $unit 0]
    }
    if {[dict exists $fixed_chains $clock]} {
        set chains_of($clock) [llength [dict get $fixed_chains $clock]]
    } else {
        set chains_of($clock) 1
    }
    incr spare -$chains_of($clock)
}
set free_clocks [lmap clock $clocks {
    if {[dict exists $fixed_chains $clock]} continue
    set clock
}]
if {$spare < 0} {
    utl::error FLW 912 "[llength $clocks] clocks for $chain_count scan chains: $clocks"
}
if {$spare > 0 && ![llength $free_clocks]} {
    utl::error FLW 920 "$spare scan chains left over once each clock has its own"
}
for {} {$spare > 0} {incr spare -1} {
    set longest [lindex $free_clocks 0]
    foreach clock $free_clocks {
        if {double($size_of($clock)) / $chains_of($clock) > double($size_of($longest)) / $chains_of($longest)} {
            set longest $clock
        }
    }
    incr chains_of($longest)
}

# The other clocks take consecutive chains in the order of their flops along the edge, and each
# clock's flops are cut into stripes across that edge, one a chain, in the order of the chains' pins
set clock_order {}
foreach clock $clocks {
    set sum 0.0
    foreach unit [dict get $units_of $clock] {
        set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend clock_order [list $clock [expr {$sum / [llength [dict get $units_of $clock]]}]]
}
set chain_pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_pins [list $chain [lindex [scan_bterm_axes [lindex $scan_inputs $chain]] 0]]
}
set chain_pins [lsort -real -index 1 $chain_pins]
set fixed [concat {*}[dict values $fixed_chains]]
set free_pins [lmap pin $chain_pins {
    if {[lindex $pin 0] in $fixed} continue
    lindex $pin 0
}]
set next_chain 0
foreach item [lsort -real -index 1 $clock_order] {
    set clock [lindex $item 0]
    if {[dict exists $fixed_chains $clock]} {
        set own [dict get $fixed_chains $clock]
        set chains [lmap pin $chain_pins {
            if {[lindex $pin 0] ni $own} continue
            lindex $pin 0
        }]
    } else {
        set chains [lrange $free_pins $next_chain [expr {$next_chain + $chains_of($clock) - 1}]]
        incr next_chain $chains_of($clock)
    }
    set stripes [scan_partition [dict get $units_of $clock] $chains_of($clock)]
    foreach stripe $stripes chain $chains {
        set stripe [lsort -real -index 1 $stripe]
        set chain_clock($chain) $clock

        # Out from the edge in one half of the stripe and back in the other, starting from the
        # half nearer the chain's input pin
        lassign [scan_split $stripe 2] low high
        set in_a [lindex [scan_bterm_axes [lindex $scan_inputs $chain]] 0]
        set out_a [lindex [scan_bterm_axes [lindex $scan_outputs $chain]] 0]
        set low_a [expr {[llength $low] ? [lindex $low end 1] : $in_a}]
        set high_a [expr {[llength $high] ? [lindex $high 0 1] : $out_a}]
        if {abs($in_a - $low_a) + abs($out_a - $high_a) > abs($in_a - $high_a) + abs($out_a - $low_a)} {
            lassign [list $high $low] low high
        }
        set ordered [concat [scan_serpentine $low 1] [scan_serpentine $high 0]]
        set chain_members($chain) {}
        set chain_length($chain) 0
        foreach unit $ordered {
            lappend chain_members($chain) {*}[lindex $unit 3]
            incr chain_length($chain) [lindex $unit 0]
        }
    }
}

# Removes a tie net and its cell once nothing reads it
proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [scan_loads $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver [scan_driver $net]
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# Stitching
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
    lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_name buffer_in buffer_out
} else {
    regsub {^SDF[HL]x[0-9]+_} [[[lindex $flops 0] getMaster] getName] {BUFx2_} buffer_name
    set buffer_in A
    set buffer_out Y
}
set buffer_master [[ord::get_db] findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
    utl::error FLW 913 "no buffer cell $buffer_name"
}

set report {}
set segment_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [lindex $scan_inputs $chain]
    set output [lindex $scan_outputs $chain]
    set members $chain_members($chain)
    if {$chain_length($chain) > $max_length} {
        utl::error FLW 914 "scan chain $chain has $chain_length($chain) flops, more than $max_length"
    }
    if {![llength $members]} {
        utl::error FLW 918 "scan chain $chain is empty"
    }

    # From the port, or from its input buffer, which may feed blocks' scan inputs until now
    set previous [$input getNet]
    set loads [scan_loads $previous]
    if {[llength $loads] == 1 && [scan_is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[scan_driver_of_inst [[lindex $loads 0] getInst]] getNet]
        set loads [scan_loads $previous]
    }
    foreach load $loads {
        if {![[[$load getInst] getMaster] isBlock] || ![string match scan_in* [[$load getMTerm] getName]]} {
            utl::error FLW 915 "[$input getName] drives [[$load getInst] getName] already"
        }
        $load disconnect
    }

    # At a level with blocks, each scan input gets a buffer at its port: port buffering passes over a
    # port whose only load is a block's pin, and only hold repair had buffered the others (the top's
    # sign-off found six without one)
    if {$previous eq [$input getNet] && $segments > 0} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm $buffer_in] connect $previous
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm $buffer_out] connect $previous
        set box [$input getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }

    set wire 0.0
    set last_place {}
    set names {}
    foreach member $members {
        if {[lindex $member 0] eq "segment"} {
            lassign $member kind inst index
            set si [$inst findITerm "scan_in\[$index\]"]
            set qn [$inst findITerm "scan_out\[$index\]"]
            set box [$si getBBox]
            set place [list [$box xMin] [$box yMin]]
            set net_name "scan_[$inst getName]_out_$index"
            lappend names "[$inst getName]/scan_in\[$index\]" "[$inst getName]/scan_out\[$index\]"
            lappend segment_lines "# chain $chain: [$inst getName] chain $index ([lindex $block_chain([[$inst getMaster] getName],$index) 1] flops)"
        } else {
            set si [$member findITerm SI]
            set qn [$member findITerm QN]
            set place [$member getLocation]
            set net_name "scan_[$member getName]"
            lappend names [$member getName] [$member getName]
        }
        set tie [$si getNet]
        if {$tie ne "NULL"} {
            $si disconnect
            scan_drop_tie $tie
        }
        $si connect $previous
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block $net_name]
        }
        set previous [$qn getNet]

        if {[llength $last_place]} {
            set wire [expr {$wire + (abs([lindex $place 0] - [lindex $last_place 0])
                + abs([lindex $place 1] - [lindex $last_place 1])) / double($dbu)}]
        }
        set last_place $place
    }

    # The output port gets a buffer of its own, in place of the tie cell, near the last flop
    set port_net [$output getNet]
    set driver [scan_driver $port_net]
    if {$driver ne "NULL"} {
        if {![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 916 "[$output getName] is driven by [[$driver getInst] getName] already"
        }
        odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_in] connect $previous
    [$buffer findITerm $buffer_out] connect $port_net
    $buffer setLocation {*}$last_place
    $buffer setPlacementStatus PLACED

    lappend report [list $chain [$input getName] [$output getName] $chain_clock($chain) $chain_length($chain) \
        [format %.0f $wire] [lindex $names 0] [lindex $names end]]
}

# Chain report
set stream [open $report_file w]
puts $stream "# Scan chains of [$block getName]: [llength $flops] scan flops, $segments chains of blocks, [llength $groups] synchronizers kept in order"
puts $stream [format "%-5s %-12s %-13s %-8s %6s %8s  %s  %s" chain input output clock length wire_um first last]
foreach row $report {
    puts $stream [format "%-5s %-12s %-13s %-8s %6s %8s  %s  %s" {*}$row]
}
foreach line $segment_lines {
    puts $stream $line
}
foreach group $groups {
    puts $stream "# synchronizer: [join [lmap flop $group {$flop getName}] { -> }]"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_is_flop $master] && ![regexp {^SDF} $master]} {
        puts $stream "# not scanned: [$inst getName] ($master)"
    }
}
close $stream

set lengths [lmap row $report {lindex $row 4}]
puts "Scan chains: $chain_count stitched by location, lengths $lengths, report in $report_file"
