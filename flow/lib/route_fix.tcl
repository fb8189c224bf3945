# Routing repair on the routed database, the first step of the top's ECO: every net that a violation
# of the detailed router's last report names loses its wires and is routed again on its own guides,
# with the rest of the routing in place. A violation that names no net stops the stage, and so does any
# violation left after the second round, whose rip-up also takes every signal net with a guide on the
# marker's layer within L15I_ROUTE_FIX_WINDOW um of a marker left by the first. With no violation in
# the report the database is left as it is.
#
# Reason: the top's detailed route (top_f6_1, four threads) left one M6 short between u_bank1 and a
# signal net at its south edge after its last repair pass, and the route on eight threads of the
# release run followed it pass by pass.
#
# Input:  RESULTS_DIR/6_final.odb (routed and filled), REPORTS_DIR/5_route_drc.rpt
# Output: RESULTS_DIR/6_final.{odb,v,def,spef} when something was routed again;
#         REPORTS_DIR/6_route_fix_drc_<round>.rpt, the router's report of each round
# With L15I_ROUTE_FIX_READ_ONLY set to a report, the script reads that report alone (tclsh will do),
# prints its violations and the nets that they name, and stops (make route-fix-case).

# Violations of a router report: a list of {type layer x0 y0 x1 y1 sources}
proc route_fix_read {path} {
    if {![file exists $path]} {
        error "route fix: no router report $path"
    }
    set in [open $path]
    set violations {}
    # A violation is complete with its box and layer
    proc route_fix_push {path current} {
        upvar violations violations
        if {[lindex $current 1] eq ""} {
            error "route fix: a violation in $path has no box: $current"
        }
        lappend violations $current
    }
    set current {}
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            if {$current ne ""} {
                route_fix_push $path $current
            }
            set current [list [string trim $type] "" 0 0 0 0 {}]
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            if {$current eq ""} {
                error "route fix: sources before any violation in $path: $line"
            }
            lset current 6 [string trim $sources]
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer\s*(\S*)} \
                       $line -> x0 y0 x1 y1 layer]} {
            if {$current eq ""} {
                error "route fix: box before any violation in $path: $line"
            }
            lset current 1 $layer
            lset current 2 $x0
            lset current 3 $y0
            lset current 4 $x1
            lset current 5 $y1
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion information|comment)} $line]} {
            error "route fix: unparsed line in $path: $line"
        }
    }
    close $in
    if {$current ne ""} {
        route_fix_push $path $current
    }
    return $violations
}

# The signal nets that a violation's sources name, as "net:NAME" or a bare name
proc route_fix_nets {violation} {
    set block [ord::get_db_block]
    set nets {}
    foreach source [regexp -all -inline {\S+} [lindex $violation 6]] {
        regsub {^net:} $source {} name
        if {[string match *:* $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Signal nets with a guide on layer within window (um) of a box
proc route_fix_neighbours {layer x0 y0 x1 y1 window} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bx0 [expr {round(($x0 - $window) * $dbu)}]
    set by0 [expr {round(($y0 - $window) * $dbu)}]
    set bx1 [expr {round(($x1 + $window) * $dbu)}]
    set by1 [expr {round(($y1 + $window) * $dbu)}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne $layer} {
                continue
            }
            set box [$guide getBox]
            if {[$box xMax] >= $bx0 && [$box xMin] <= $bx1 && [$box yMax] >= $by0 && [$box yMin] <= $by1} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc route_fix_describe {violations} {
    return [join [lmap v $violations {
        lassign $v type layer x0 y0 x1 y1 sources
        format "%s on %s at (%s, %s) between %s" $type $layer $x0 $y0 $sources
    }] "; "]
}

# The nets that a violation's sources name, without a database: "net:NAME" or a bare name
proc route_fix_names {violation} {
    set names {}
    foreach source [regexp -all -inline {\S+} [lindex $violation 6]] {
        regsub {^net:} $source {} name
        if {![string match *:* $name]} {
            lappend names $name
        }
    }
    return $names
}

if {[info exists ::env(L15I_ROUTE_FIX_READ_ONLY)]} {
    set violations [route_fix_read $::env(L15I_ROUTE_FIX_READ_ONLY)]
    puts "Route fix: [llength $violations] violations in $::env(L15I_ROUTE_FIX_READ_ONLY)"
    foreach violation $violations {
        set names [route_fix_names $violation]
        if {![llength $names]} {
            error "route fix: a violation names no net: [route_fix_describe [list $violation]]"
        }
        puts "Route fix: [route_fix_describe [list $violation]]; nets [join $names { }]"
    }
    exit 0
}

set violations [route_fix_read $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "Route fix: [llength $violations] violations in the router's last report"
if {![llength $violations]} {
    puts "Route fix: nothing to do"
    exit 0
}
puts "Route fix: [route_fix_describe $violations]"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    error "route fix: the database holds no route guides"
}

set router_args {-verbose 1}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend router_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend router_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
if {[info exists ::env(L15I_ROUTE_FIX_ARGS)]} {
    lappend router_args {*}$::env(L15I_ROUTE_FIX_ARGS)
}
set window $::env(L15I_ROUTE_FIX_WINDOW)

# The fill goes while the router works, as in the flow, where fill follows detailed routing
remove_fillers

for {set round 1} {$round <= 2} {incr round} {
    set ripped {}
    foreach violation $violations {
        set nets [route_fix_nets $violation]
        if {![llength $nets]} {
            error "route fix: a violation names no signal net: [route_fix_describe [list $violation]]"
        }
        if {$round > 1} {
            lassign $violation type layer x0 y0 x1 y1
            lappend nets {*}[route_fix_neighbours $layer $x0 $y0 $x1 $y1 $window]
        }
        foreach net $nets {
            dict set ripped [$net getName] $net
        }
    }
    puts "Route fix: round $round routes [dict size $ripped] nets again: [dict keys $ripped]"
    dict for {name net} $ripped {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # Wires kept are checked by the layer rules alone: read back into a new session, the clock nets'
    # double-spacing rule flagged 379 markers between kept clock wires and the M1 and M2 rails of
    # bank_final's routed database, which its route had ended clean and sign-off's DRC passes, and the
    # router could not clear them. The nets routed again keep their rule, and every rule goes back on
    # after routing.
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $ripped [$net getName]]} {
            dict set rules [$net getName] [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    puts "Route fix: [dict size $rules] kept nets checked without their non-default rule"
    set report $::env(REPORTS_DIR)/6_route_fix_drc_$round.rpt
    detailed_route -output_drc $report {*}$router_args
    dict for {name entry} $rules {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
    set violations [route_fix_read $report]
    puts "Route fix: round $round leaves [llength $violations] violations"
    if {![llength $violations]} {
        break
    }
    puts "Route fix: [route_fix_describe $violations]"
}
if {[llength $violations]} {
    error "route fix: [llength $violations] violations left after two rounds: [route_fix_describe $violations]"
}
if {![design_is_routed]} {
    error "route fix: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement

# Parasitics of the routed database again, for the clock and threshold ECOs that follow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
