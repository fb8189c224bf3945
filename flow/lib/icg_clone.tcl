# Clock-gate cloning by location, before the tree is built.
#
# A clock gate that drives hundreds of registers gets a deep tree of its own below it, and the tree
# builder then clocks the gate that much earlier than the registers: the decompressor's gates sat at
# about 100 ps against 350 ps at their registers, so every enable lost 250 ps of its cycle, and the
# coarse balance between gated and free branches cost thousands of hold buffers. Each gate here is
# split into copies that drive at most L15I_ICG_MAX_FANOUT registers each, grouped by halving the
# register set along its longer side, so that every copy sits among its own registers near the
# leaves of one tree. A copy takes the same clock, enable and test enable as its original, so the
# function does not change.

proc icg_clone_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc icg_clone_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {x y iterm} along its longer side until each part holds at most limit entries
proc icg_clone_split {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    # Parts of equal size, rounded to whole multiples of the limit where possible
    set parts [expr {int(ceil([llength $points] / double($limit)))}]
    set half [expr {int(ceil($parts / 2.0)) * $limit}]
    if {$half >= [llength $points]} {
        set half [expr {[llength $points] / 2}]
    }
    return [concat [icg_clone_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [icg_clone_split [lrange $sorted $half end] $limit]]
}

proc icg_clone_all {limit} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set made 0
    set split 0
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [icg_clone_sinks $net]
        if {[llength $sinks] <= $limit} {
            continue
        }
        set points [lmap iterm $sinks {concat [icg_clone_centre $iterm] [list $iterm]}]
        set groups [icg_clone_split $points $limit]
        incr split
        set index 0
        foreach group $groups {
            set xs [lmap p $group {lindex $p 0}]
            set ys [lmap p $group {lindex $p 1}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - [[$gate getMaster] getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [[$gate getMaster] getHeight]))}]
            if {$index == 0} {
                # The original keeps the first group on its own net
                $gate setLocation $x $y
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
                foreach pin {CLK ENA SE} {
                    set source [[$gate findITerm $pin] getNet]
                    if {$source ne "NULL"} {
                        [$copy findITerm $pin] connect $source
                    }
                }
                set copy_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
                $copy_net setSigType CLOCK
                [$copy findITerm GCLK] connect $copy_net
                foreach p $group {
                    set iterm [lindex $p 2]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                incr made
            }
            incr index
        }
    }
    puts "Clock gates: $split split into [expr {$split + $made}] copies of at most $limit registers ($made added)"
}

if {[info exists ::env(L15I_ICG_MAX_FANOUT)] && $::env(L15I_ICG_MAX_FANOUT) > 0} {
    icg_clone_all $::env(L15I_ICG_MAX_FANOUT)
    detailed_placement
}
