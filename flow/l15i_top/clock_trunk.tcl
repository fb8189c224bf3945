# Top clock trunk, built ahead of the tree builder.
#
# The clk pin sits on the west edge in the fill channel's row. Its wire runs along the channel, through
# one repeater, to the root buffer at the clock centre, where the fill channel meets the middle bank
# channel. From the root two trunks of placed buffers fan out. The macro trunk runs along the fill
# channel to a buffer beside each partition's clock pin, and down the west column to the block index
# SRAM. The register trunk runs along the fill channel and up the three bank channels to taps in the
# north region (a register tap and a clock-gate tap in each bank's quarter, each fed from the nearest
# channel) and in both halves of each bank channel, along the fill channel to the south-west and
# south-east columns, and down both columns to the R channel band under the decompressor. The tree builder makes a leaf tree below each tap, and clock_balance.tcl then
# lines the taps and the macros up. No branch crosses a partition.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set end_cell [lindex $::env(CTS_BUF_LIST) 0]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc iterm_um {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Landmarks of the floorplan, in um
set core [$block getCoreArea]
set ::plan(core_x0) [um [$core xMin]]
set ::plan(core_y0) [um [$core yMin]]
set ::plan(core_x1) [um [$core xMax]]
set ::plan(core_y1) [um [$core yMax]]
lassign [box_um u_decomp] ::plan(decomp_x0) ::plan(decomp_y0) ::plan(decomp_x1) ::plan(decomp_y1)
set bank_boxes [lmap index {0 1 2 3} {box_um u_bank$index}]
set ::plan(bank_y0) [lindex $bank_boxes 0 1]
set ::plan(bank_y1) [lindex $bank_boxes 0 3]
set ::plan(bank_centres) [lmap box $bank_boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set ::plan(fill_y) [expr {($::plan(decomp_y1) + $::plan(bank_y0)) / 2}]
set ::plan(north_y) [expr {($::plan(bank_y1) + $::plan(core_y1)) / 2}]
set ::plan(south_y) [expr {($::plan(core_y0) + $::plan(decomp_y0)) / 2}]
set ::plan(column_y) [expr {($::plan(core_y0) + $::plan(bank_y0)) / 2}]
set ::plan(west_x) [expr {([lindex $bank_boxes 0 2] + [lindex $bank_boxes 1 0]) / 2}]
set ::plan(middle_x) [expr {([lindex $bank_boxes 1 2] + [lindex $bank_boxes 2 0]) / 2}]
set ::plan(east_x) [expr {([lindex $bank_boxes 2 2] + [lindex $bank_boxes 3 0]) / 2}]
set ::plan(south_west_x) [expr {($::plan(core_x0) + $::plan(decomp_x0)) / 2}]
set ::plan(south_east_x) [expr {($::plan(decomp_x1) + $::plan(core_x1)) / 2}]
set ::plan(decomp_middle) [expr {($::plan(decomp_x0) + $::plan(decomp_x1)) / 2}]
array set plan [array get ::plan]

# Trunk buffers: name, parent and place. Buffer clock_trunk_NAME drives net clknet_trunk_NAME; a net
# named like an instance would read back from SPEF as that instance's pins.
set ::trunk_nodes {}
proc trunk_node {name parent x y} {
    dict set ::trunk_nodes $name [list $parent $x $y]
}
trunk_node entry clk $plan(west_x) $plan(fill_y)
trunk_node root entry $plan(middle_x) $plan(fill_y)

trunk_node macro_west root $plan(west_x) $plan(fill_y)
trunk_node macro_east root $plan(east_x) $plan(fill_y)

# The register trunk reaches the north region up all three bank channels, since its horizontal runs
# there sat among the return crossbar's wires and came out 36 ps slower at global route than estimated
# (run t2f); along the fill channel they routed as estimated
trunk_node registers root $plan(middle_x) $plan(fill_y)
trunk_node north registers $plan(middle_x) [expr {$plan(bank_y1) + 1.0}]
trunk_node fill registers $plan(middle_x) $plan(fill_y)
trunk_node fill_west fill $plan(west_x) $plan(fill_y)
trunk_node fill_east fill $plan(east_x) $plan(fill_y)
trunk_node riser_west fill_west $plan(west_x) $plan(fill_y)
trunk_node riser_east fill_east $plan(east_x) $plan(fill_y)
trunk_node north_west riser_west $plan(west_x) [expr {$plan(bank_y1) + 1.0}]
trunk_node north_east riser_east $plan(east_x) [expr {$plan(bank_y1) + 1.0}]
trunk_node south_west fill_west $plan(south_west_x) $plan(fill_y)
trunk_node south_east fill_east $plan(south_east_x) $plan(fill_y)
trunk_node low_west south_west $plan(south_west_x) $plan(south_y)
trunk_node low_east south_east $plan(south_east_x) $plan(south_y)

# Taps, each the root of one leaf tree
set ::trunk_taps {}
proc trunk_tap {name parent x y} {
    trunk_node $name $parent $x $y
    lappend ::trunk_taps $name
}
foreach index {0 1 2 3} centre $plan(bank_centres) {
    trunk_tap north_$index north $centre $plan(north_y)
    trunk_tap gates_$index north $centre $plan(north_y)
}
trunk_tap channel_west fill_west $plan(west_x) $plan(fill_y)
trunk_tap channel_middle fill $plan(middle_x) $plan(fill_y)
trunk_tap channel_east fill_east $plan(east_x) $plan(fill_y)
trunk_tap channel_west_upper north_west $plan(west_x) $plan(bank_y1)
trunk_tap channel_middle_upper north $plan(middle_x) $plan(bank_y1)
trunk_tap channel_east_upper north_east $plan(east_x) $plan(bank_y1)
trunk_tap column_west south_west $plan(south_west_x) $plan(column_y)
trunk_tap column_east south_east $plan(south_east_x) $plan(column_y)
set band_quarter [expr {($plan(decomp_x1) - $plan(decomp_x0)) / 4}]
trunk_tap band_west low_west [expr {$plan(decomp_x0) + $band_quarter}] $plan(south_y)
trunk_tap band_east low_east [expr {$plan(decomp_x1) - $band_quarter}] $plan(south_y)

# The tap of a register or clock gate at (x, y) um
proc tap_of {x y gate} {
    upvar #0 plan plan
    if {$y >= $plan(bank_y1)} {
        set quarter 0
        foreach index {1 2 3} {
            set centre [lindex $plan(bank_centres) $index]
            if {abs($x - $centre) < abs($x - [lindex $plan(bank_centres) $quarter])} {
                set quarter $index
            }
        }
        return [expr {$gate ? "gates_$quarter" : "north_$quarter"}]
    }
    if {$y < $plan(bank_y0) && $x < $plan(decomp_x0)} {
        return column_west
    }
    if {$y < $plan(bank_y0) && $x > $plan(decomp_x1)} {
        return column_east
    }
    if {$y < $plan(decomp_y0)} {
        return [expr {$x < $plan(decomp_middle) ? "band_west" : "band_east"}]
    }
    set channel west
    foreach side {middle east} {
        if {abs($x - $plan(${side}_x)) < abs($x - $plan(${channel}_x))} {
            set channel $side
        }
    }
    if {$y > ($plan(bank_y0) + $plan(bank_y1)) / 2} {
        return channel_${channel}_upper
    }
    return channel_$channel
}

# Macro clock pins on the clk net, each on the macro trunk. A pin in the fill channel's row hangs on the
# nearest fill-channel buffer; any other (the SRAM in the south-west region, or a partition pin on the
# south edge) is reached down the nearer column, round the decompressor's end.
set clock_net [[$block findBTerm clk] getNet]
set ::trunk_macros {}
set index 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [iterm_um $iterm] x y
    set side [expr {$x < $plan(middle_x) ? "west" : "east"}]
    if {$y >= $plan(decomp_y1) - 1.0 && $y <= $plan(bank_y0) + 1.0} {
        set parent [expr {abs($x - $plan(middle_x)) < abs($x - $plan(${side}_x)) ? "root" : "macro_$side"}]
    } else {
        set column_x $plan(south_${side}_x)
        trunk_node macro_${side}_column macro_$side $column_x $plan(fill_y)
        set parent macro_${side}_column
        if {$x > $plan(decomp_x0) && $x < $plan(decomp_x1)} {
            trunk_node macro_${side}_band macro_${side}_column $column_x $plan(south_y)
            set parent macro_${side}_band
        }
    }

    # Beside the pin, outside the macro edge that holds it
    set macro [$inst getBBox]
    lassign [list [um [$macro xMin]] [um [$macro yMin]] [um [$macro xMax]] [um [$macro yMax]]] mx0 my0 mx1 my1
    set edges [list [list [expr {$x - $mx0}] W] [list [expr {$mx1 - $x}] E] \
        [list [expr {$y - $my0}] S] [list [expr {$my1 - $y}] N]]
    switch [lindex [lsort -real -index 0 $edges] 0 1] {
        W { set x [expr {$mx0 - 3.0}] }
        E { set x [expr {$mx1 + 2.0}] }
        S { set y [expr {$my0 - 2.0}] }
        N { set y [expr {$my1 + 1.0}] }
    }
    set name macro_$index
    trunk_node $name $parent $x $y
    dict set ::trunk_macros $name [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    $iterm disconnect
    incr index
}

# Registers and clock gates by tap. A tap sits at the centre of its sinks, and a tap with none is
# left out.
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isClocked]} {
        puts "Clock trunk: [$inst getName]/[[$iterm getMTerm] getName] is no clock pin and stays on clk"
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend sinks [tap_of $x $y [regexp {^ICG} [[$inst getMaster] getName]]] [list $x $y $iterm]
}
set used {}
foreach tap $::trunk_taps {
    if {![dict exists $sinks $tap]} {
        set ::trunk_nodes [dict remove $::trunk_nodes $tap]
        continue
    }
    lappend used $tap
    set points [dict get $sinks $tap]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set parent [lindex [dict get $::trunk_nodes $tap] 0]
    if {[regexp {^(north|gates)_} $tap]} {
        # The top of the nearest bank channel
        set parent north
        set nearest [expr {abs($x - $plan(middle_x))}]
        foreach {side node} {west north_west east north_east} {
            if {abs($x - $plan(${side}_x)) < $nearest} {
                set nearest [expr {abs($x - $plan(${side}_x))}]
                set parent $node
            }
        }
    }
    dict set ::trunk_nodes $tap [list $parent $x $y]
    puts [format "Clock trunk: tap %-20s %5d sinks, centre %.1f %.1f" $tap [llength $points] $x $y]
}
set ::trunk_taps $used

# Buffers and nets, parents first
set ::trunk_made {}
proc trunk_build {name} {
    if {[dict exists $::trunk_made $name]} {
        return
    }
    lassign [dict get $::trunk_nodes $name] parent x y
    set block [ord::get_db_block]
    if {$parent eq "clk"} {
        set input [[$block findBTerm clk] getNet]
    } else {
        trunk_build $parent
        set input [$block findNet clknet_trunk_$parent]
    }
    set cell [expr {$name in $::trunk_taps || [dict exists $::trunk_macros $name] ? $::end_cell : $::trunk_cell}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_trunk_$name]
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_trunk_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    dict set ::trunk_made $name 1
}
set ::trunk_cell $trunk_cell
set ::end_cell $end_cell
dict for {name node} $::trunk_nodes {
    trunk_build $name
}

# Macro pins on their buffers, registers and clock gates on their taps
dict for {name macro} $::trunk_macros {
    lassign $macro inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet clknet_trunk_$name]
}
dict for {tap points} $sinks {
    set net [$block findNet clknet_trunk_$tap]
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
}

# Trunk nets at double spacing, on M5 to M7: global route takes MIN_CLK_ROUTING_LAYER for every clock
# net that drives no register. They keep the default width, because every ASAP7 metal layer takes
# rectangles only, and at double width the router left 270 such violations at the trunk's pins and
# vias after its fifth pass (run top_final_2). Their estimate is that of the trunk's own nets after
# global route at double width (run t2b: 7 to 9 ohm/um along the channels on M6, 12 to 14 up them)
# with the resistance doubled for the single width; the platform's clock figure, or the layers' own,
# took the trunk for slower than it routed and left the partitions' pins 13 to 26 ps early.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
assign_ndr -ndr clock_trunk -net clk
dict for {name node} $::trunk_nodes {
    if {$name ni $::trunk_taps} {
        assign_ndr -ndr clock_trunk -net clknet_trunk_$name
    }
}
set ::trunk_wire_rc {-h_resistance 0.0170 -h_capacitance 0.170 -v_resistance 0.0260 -v_capacitance 0.175}
set_wire_rc -clock {*}$::trunk_wire_rc

detailed_placement
foreach name [dict keys $::trunk_nodes] {
    [$block findInst clock_trunk_$name] setPlacementStatus FIRM
}
puts "Clock trunk: [dict size $::trunk_nodes] buffers, [llength $::trunk_taps] taps, [dict size $::trunk_macros] macro pins"

# Leaf trees below the taps, the hclk tree, and a tree below every clock gate: given its nets, the
# tree builder leaves out any net that is not named
set leaf_nets [lmap tap $::trunk_taps {string cat clknet_trunk_$tap}]
lappend leaf_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend leaf_nets [$gated getName]
        }
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $leaf_nets " "]]
