# Drive strength for the slew that repair leaves after global route. repair_design, even with a
# margin, leaves drivers over its target: on the decompressor's global-route database of run
# decomp_v2_1, 35 drivers read over 256 ps (the 320 ps limit less 20%), among them an OR2x2 driving
# eleven clock-gate enables over 140 um at 316.8 ps, which routed and swapped to SLVT still read
# 333 ps at sign-off; on the top of run top_final_4 four AO221x1 request-bus drivers read 263 to 277 ps
# there and 347 ps routed. Here every standard-cell driver whose net reads over the limit
# (L15I_SLEW_LIMIT, the standard cells' max_transition in the slow Liberty) less L15I_SLEW_FIX_MARGIN
# percent, at the driver or at any load, on global-route parasitics, is resized up its own family
# (same function and threshold voltage, next larger drive) until it is under that or has no larger size
# left; the resized cells are legalised and their nets routed again incrementally. Sourced at the end of
# the global-route stage, ahead of the database that detailed routing starts from. A routed-database
# ECO of the same resizing did not serve: the detailed router, run again on the whole block, stopped
# on a pin without access (DRT-1231) on the decompressor and did not converge on the bank (runs
# decomp_slew_1 and bank_slew_2).

# The flow's dont-use list (DONT_USE_CELLS), which the Liberty's own attribute does not carry
proc l15i_slew_dont_use {name} {
    if {![info exists ::env(DONT_USE_CELLS)]} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc l15i_slew_family {master} {
    # ASAP7 names: FUNCTIONxDRIVE_ASAP7_75t_VT, DRIVE as 1, 2, 1p5, p5 and so on
    if {![regexp {^(.+)x([0-9p]+)_(ASAP7_75t_[A-Z]+)$} $master -> function drive suffix]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${function}x*_$suffix] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $function]x(\[0-9p\]+)_${suffix}\$" $name -> size]} {
            continue
        }
        if {[get_property $cell dont_use] || [l15i_slew_dont_use $name]} {
            continue
        }
        set value [expr {[string index $size 0] eq "p" ? "0.[string range $size 1 end]" \
            : [string map {p .} $size]}]
        lappend sizes [list $value $name]
    }
    return [lsort -real -index 0 -unique $sizes]
}

proc l15i_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc l15i_fix_slew {limit margin {resize 1}} {
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    set block [ord::get_db_block]
    set over {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Macros, fillers and taps, the clock tree and clock gates keep their cells
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
            || [regexp {^(ICG|fakeram)} [$master getName]]
            || [regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|clock_)} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
                continue
            }
            set slew [l15i_net_slew [get_nets [$net getName]]]
            if {$slew > $target} {
                lappend over [list [$inst getName] [$net getName] $slew]
            }
        }
    }
    puts "Slew fix: [llength $over] standard-cell drivers over [format %.1f $target] ps\
        (limit $limit ps less $margin%)"

    set resized 0
    set left {}
    if {!$resize} {
        foreach item $over {
            lassign $item inst_name net_name slew
            lappend left [format "%s (%s, %.1f ps)" $net_name [get_property [get_cells $inst_name] ref_name] $slew]
        }
        puts "Slew fix: [llength $left] left over the target[expr {[llength $left] ? ": [join $left {; }]" : ""}]"
        return [llength $left]
    }
    foreach item $over {
        lassign $item inst_name net_name slew
        set inst [get_cells $inst_name]
        set net [get_nets $net_name]
        set sizes [l15i_slew_family [get_property $inst ref_name]]
        set from [get_property $inst ref_name]
        set index [lsearch -index 1 $sizes $from]
        set now $slew
        while {$index >= 0 && $index + 1 < [llength $sizes] && $now > $target} {
            incr index
            replace_cell $inst [lindex $sizes $index 1]
            set now [l15i_net_slew $net]
        }
        if {[get_property $inst ref_name] ne $from} {
            incr resized
            puts [format "Slew fix: %s %s -> %s on %s: %.1f -> %.1f ps" $inst_name $from \
                [get_property $inst ref_name] $net_name $slew $now]
        }
        if {$now > $target} {
            lappend left [format "%s (%s, %.1f ps)" $net_name [get_property $inst ref_name] $now]
        }
    }
    puts "Slew fix: $resized drivers resized; [llength $left] left over the target[expr {[llength $left] ? ": [join $left {; }]" : ""}]"
    return [llength $left]
}

global_route -start_incremental
l15i_fix_slew $::env(L15I_SLEW_LIMIT) $::env(L15I_SLEW_FIX_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_fix.rpt
estimate_parasitics -global_routing
l15i_fix_slew $::env(L15I_SLEW_LIMIT) $::env(L15I_SLEW_FIX_MARGIN) 0
