# Clock nets across the partitions lose their non-default rule before global route. Over a partition
# only M7 is free, between the M7 straps, and the root nets from the clk pin under the decompressor
# to the root buffer north of it could not keep double spacing there: in the first global route
# they made 38,000 of its 54,000 gcells of overflow.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^l15i_} [[$inst getMaster] getName]]} {
        lappend partitions [$inst getBBox]
    }
}

proc net_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set cleared {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    lassign [net_box $net] x0 y0 x1 y1
    foreach box $partitions {
        # A net whose pins lie on both sides of a partition, along x or along y
        set across_y [expr {$y0 < [$box yMin] && $y1 > [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]}]
        set across_x [expr {$x0 < [$box xMin] && $x1 > [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]}]
        if {$across_y || $across_x} {
            $net setNonDefaultRule NULL
            lappend cleared [$net getName]
            break
        }
    }
}
puts "Global route: non-default rule taken off [llength $cleared] clock nets across partitions: $cleared"

# Global route takes M7 over a partition as blocked while M8 lies outside its layer range: M6 under it
# is the partition's, and with no layer above, the router counts M7 there as unreachable. Every net
# between the south band and the rest of the die then went round the decompressor (the clk root net
# from its pin under the decompressor ran up the bank channel into the north region and back), and
# global-route timing read -495 ps. A trial with the clock nets alone: M7's capacity rose from
# 763,970 to 1,148,135 with M8 in range, and the clk root net went straight up on M7. So M8 joins the
# range here with no capacity at all, which the router may not use; top_route_post.tcl puts the range
# back to M7 before detailed routing and fails if any guide lies on M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
puts "Global route: M8 in the layer range with no capacity, so that M7 over the partitions counts"

if {[info exists ::env(L15I_LAYER_ADJUSTMENTS)]} {
    source $::env(L15I_FLOW_LIB)/route_pre.tcl
}

# The taps lined up again on a trial global route
if {[info exists ::env(L15I_GRT_REBALANCE)] && $::env(L15I_GRT_REBALANCE) eq "1"} {
    source $::env(TOP_DIR)/clock_rebalance.tcl
}
