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

if {[info exists ::env(L15I_LAYER_ADJUSTMENTS)]} {
    source $::env(L15I_FLOW_LIB)/route_pre.tcl
}
