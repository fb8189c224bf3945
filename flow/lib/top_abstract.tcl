# Abstract of a hardened partition for the top: its LEF and the timing view of one corner

set corner $::env(TOP_ABSTRACT_CORNER)
set out_dir $::env(TOP_ABSTRACT_DIR)
set odb $::env(TOP_ABSTRACT_ODB)
set design $::env(DESIGN_NAME)
file mkdir $out_dir

# One corner a session, since with several loaded every view gets the slow clock-to-output. A
# design that loads other partitions' views takes their typical view at the typical corner.
switch $corner {
    slow    { set libs $::env(SLOW_LIB_FILES) }
    fast    { set libs $::env(FAST_LIB_FILES) }
    typical {
        set libs $::env(TC_NLDM_LIB_FILES)
        foreach lib $::env(ADDITIONAL_LIBS) {
            set typical [regsub {_slow\.lib$} $lib _typical.lib]
            lappend libs [expr {[file exists $typical] ? $typical : $lib}]
        }
    }
    default { error "unknown corner $corner" }
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}

read_db $odb

# Every cell with a connected signal pin must have a timing view, or the view loses its arcs through it
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [llength [get_lib_cells -quiet */[$master getName]]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict incr unlinked [$master getName]
            break
        }
    }
}
if {[dict size $unlinked]} {
    error "[dict size $unlinked] masters have no Liberty at the $corner corner and would link as black boxes: $unlinked"
}

# A routed database comes with its extracted SPEF beside it: one file a corner where the flow wrote
# them, else the flow's single extraction for every corner. It is read ahead of the constraints,
# since the port budgets are measured from the clock arrivals on it.
set spef ""
if {[info exists ::env(TOP_ABSTRACT_SPEF)] && $::env(TOP_ABSTRACT_SPEF) ne ""} {
    set spef $::env(TOP_ABSTRACT_SPEF)
} elseif {[file tail $odb] eq "6_final.odb"} {
    set spef [file dirname $odb]/6_final_$corner.spef
    if {![file exists $spef]} {
        set spef [file dirname $odb]/6_final.spef
    }
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "no extracted parasitics for $odb: $spef is missing"
    }
    puts "Abstract: $corner corner on $spef"
    read_spef $spef
}

# The partition's own constraints, less its port drivers. write_timing_model adds a driving cell's
# delay to every arc, which the top would then count twice.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out_dir/${design}_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out

# Test pins left free, so that the view keeps the shift arcs for the top's shift mode. On a routed
# database the port budgets count from the built tree, as in the flow after clock tree synthesis.
# A database with a built tree but no extraction yet (TOP_ABSTRACT_TREE=1) gets propagated clocks on
# placement estimates, so that the top can build its own tree before the partition is routed.
set ::env(FLOW_FREES_TEST_PINS) 1
set tree [expr {$spef ne "" || ([info exists ::env(TOP_ABSTRACT_TREE)] && $::env(TOP_ABSTRACT_TREE) eq "1")}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
} elseif {$tree} {
    puts "Abstract: $corner corner on placement estimates with the built tree"
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
} else {
    puts "Abstract: $corner corner on placement estimates"
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
}

# No port driver may be left, in whatever form the constraints set it (after a semicolon, in a
# block or in a file they source, where the line filter above cannot see it). A driving cell on the
# clock port would put its delay into every clock-to-output arc.
set read_file $out_dir/${design}_${corner}_read.sdc
write_sdc -no_timestamp $read_file
set read_in [open $read_file]
set driven {}
foreach line [split [read $read_in] "\n"] {
    if {[regexp {^set_driving_cell\s.*\[get_ports \{(.*)\}\]\s*$} $line -> ports]} {
        lappend driven {*}$ports
    } elseif {[regexp {^set_driving_cell\s} $line]} {
        lappend driven $line
    }
}
close $read_in
if {$driven ne ""} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] in $driven} {
                lappend clock_ports [get_full_name $source]
            }
        }
    }
    error "driving cell left on [llength $driven] ports after the filter of $::env(SDC_FILE)\
        (clock ports: [expr {$clock_ports eq {} ? {none} : [join $clock_ports {, }]}];\
        see $read_file)"
}

# The mean clock arrival at the partition's registers at this corner (ps), as its port budgets count
# it: the top's ECO measures a partition's inputs against their budgets from it (flow/lib/eco_vt.tcl)
if {$tree} {
    set lead_out [open $out_dir/${design}_$corner.lead w]
    puts $lead_out [format "clk %.1f" [mean_clock_arrival clk $corner]]
    close $lead_out
}

# Each occupied layer blocked over the partition's whole outline. write_abstract_lef blocks the box of
# the layer's shapes, which on the bank left a strip of 1.08 um free along its west and east edges on M1
# to M6 (its core starts 1.08 um in, where its M6 supply pins end): the top's router put wires there
# against the pins' ends and left an M6 short between u_bank1 and a signal net at (104.92, 91.66) um
# (top_f6_1). The pins keep their shapes inside the blockage, as the bloated view already had them.
proc block_whole_outline {lef} {
    set in [open $lef]
    set lines [split [read $in] "\n"]
    close $in
    set size ""
    set out {}
    set in_obs 0
    set layers 0
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            set size [list $width $height]
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)LAYER\s+\S+\s*;} $line -> indent]} {
            if {$size eq ""} {
                error "abstract: no SIZE ahead of the blockages in $lef"
            }
            lappend out $line [format "%s RECT  0 0 %s %s ;" $indent {*}$size]
            incr layers
            continue
        } elseif {$in_obs && [regexp {^\s*RECT\s} $line]} {
            continue
        } elseif {$in_obs && [string trim $line] ne ""} {
            error "abstract: unexpected line among the blockages of $lef: $line"
        }
        lappend out $line
    }
    if {!$layers} {
        error "abstract: no blockage in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "Abstract: $layers layers blocked over the whole outline ([join $size { x }] um)"
}

# The view must hold no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    block_whole_outline $out_dir/$design.lef
}
report_checks -path_delay max -group_path_count 1 -format end
