# Register stages between partitions, moved into the fill channel after global placement.
#
# A register whose data comes from one partition's pin and whose output goes only to other partitions'
# pins (the fill route's data bits: the decompressor's fill_data to all four banks) belongs where its
# pins are, on the channel between the decompressor and the bank row. The channel has a soft blockage
# (fill_channel.tcl), so global placement had put these registers in the south-west column and the band,
# up to 447 um (Manhattan) from a bank pin that they feed, and their wires reached the banks' pins at up
# to 2.5 ns of slew (run top_3d05bdf). Each such register goes to the median x of its pins, in the
# channel's middle row, with the single-fanout gates between it and its pins (the reset's AND on its
# input, the inverter on its output); the legalizer puts them on rows after this.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fill_place_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fill_place_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net's loads, less scan inputs (the chain is stitched by location after this, but a stitched
# database may be given too)
proc fill_place_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc fill_place_is_block {iterm} {
    return [[[$iterm getInst] getMaster] isBlock]
}

proc fill_place_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc fill_place_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc fill_place_is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Output side: the register's output net through the inverters and buffers below it to its sinks.
# Returns {inverters buffers sink-iterms}, or {} when a sink is not a partition pin or fewer than two
# partition pins are reached.
proc fill_place_out_side {flop} {
    set out [fill_place_output $flop]
    if {$out eq "NULL"} { return {} }
    set inverters {}
    set buffers {}
    set sinks {}
    set nets [list [$out getNet]]
    while {$nets ne {}} {
        set nets [lassign $nets net]
        foreach load [fill_place_loads $net] {
            if {[fill_place_is_block $load]} {
                lappend sinks $load
                continue
            }
            set inst [$load getInst]
            if {[fill_place_is_buffer $inst]} {
                lappend buffers $inst
            } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
                lappend inverters $inst
            } else {
                return {}
            }
            set next [fill_place_output $inst]
            if {$next eq "NULL"} { return {} }
            lappend nets [$next getNet]
        }
    }
    if {[llength $sinks] < 2} { return {} }
    return [list $inverters $buffers $sinks]
}

# Input side: back from the register's D pin through gates with a single load to one partition pin;
# the other inputs of those gates (the reset, with several loads) stay where they are. Returns {gates
# buffers source-iterm}, or {} when no partition pin is reached within four levels.
proc fill_place_in_side {flop} {
    set gates {}
    set buffers {}
    set frontier [list $flop]
    for {set level 0} {$level < 4 && $frontier ne {}} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach input [fill_place_inputs $inst] {
                if {$inst eq $flop && [[$input getMTerm] getName] ne "D"} { continue }
                set driver [fill_place_driver [$input getNet]]
                if {$driver eq "NULL"} { continue }
                if {[fill_place_is_block $driver]} {
                    return [list $gates $buffers $driver]
                }
                if {[llength [fill_place_loads [$input getNet]]] != 1} { continue }
                set gate [$driver getInst]
                if {[fill_place_is_buffer $gate]} {
                    lappend buffers $gate
                } else {
                    lappend gates $gate
                }
                lappend next $gate
            }
        }
        set frontier $next
    }
    return {}
}

proc fill_place_median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set half [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $half]
    }
    return [expr {([lindex $values [expr {$half - 1}]] + [lindex $values $half]) / 2.0}]
}

lassign [fill_place_box u_decomp] decomp_x0 - decomp_x1 decomp_y1
lassign [fill_place_box u_bank0] - bank_y0
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_y [expr {(($decomp_y1 + $bank_y0) / 2 / $site_height) * $site_height}]
set margin [expr {round(2.0 * $dbu)}]

set moved 0
set gates 0
set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
    set out_side [fill_place_out_side $inst]
    if {$out_side eq {}} { continue }
    set in_side [fill_place_in_side $inst]
    if {$in_side eq {}} { continue }
    lassign $out_side inverters out_buffers sinks
    lassign $in_side in_gates in_buffers source
    # Only registers whose pins all face the channel: the source on the decompressor's north edge and
    # the sinks on the banks' south edges
    set xs {}
    set facing 1
    foreach iterm [concat [list $source] $sinks] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok || $y < $decomp_y1 - $margin || $y > $bank_y0 + $margin} {
            set facing 0
            break
        }
        lappend xs $x
    }
    if {!$facing} { continue }
    set x [expr {round([fill_place_median $xs])}]
    set x [expr {max($decomp_x0 + $margin, min($decomp_x1 - $margin, $x))}]
    foreach cell [concat [list $inst] $inverters $in_gates] {
        $cell setLocation $x $channel_y
        $cell setPlacementStatus PLACED
        if {$cell ne $inst} { incr gates }
    }
    # The buffers that global placement's timing mode put on these nets were placed for the register's
    # old place: they go, and repair after placement buffers the nets again from the new one
    lappend removed {*}$out_buffers {*}$in_buffers
    incr moved
}
if {$moved == 0} {
    utl::error FLW 920 "no register between partitions was found to move into the fill channel"
}
# remove_buffers takes every buffer of the design when it is given none, so the count is checked
if {$removed ne {}} {
    set count [llength [$block getInsts]]
    remove_buffers {*}[lmap cell $removed { $cell getName }]
    if {$count - [llength [$block getInsts]] != [llength $removed]} {
        utl::error FLW 921 "remove_buffers took [expr {$count - [llength [$block getInsts]]}] buffers, not [llength $removed]"
    }
}
puts "Fill channel registers: $moved registers and $gates gates moved to the channel's middle row, [llength $removed] buffers taken off their nets"
