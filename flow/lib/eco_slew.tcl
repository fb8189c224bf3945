# ECO on a routed database for slew, after the threshold swap (eco_vt.tcl): a standard-cell driver
# whose net has a pin over the slew limit less L15I_ECO_SLEW_MARGIN percent at the slow corner, on
# the extracted parasitics, takes the next larger drive of its own family (slew_fix.tcl) until it is
# under that. A larger cell is wider, so the cells are legalised again and every net of a resized or
# moved cell is routed again; the extraction is then written anew. With nothing to resize the
# database is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach lef {asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a} {
    if {[[ord::get_db] findLib $lef] eq "NULL"} {
        read_lef $::env(PLATFORM_DIR)/lef/$lef.lef
    }
}
set_dont_use $::env(DONT_USE_CELLS)
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(L15I_FLOW_LIB)/corners.tcl
source $::env(L15I_FLOW_LIB)/slew_fix.tcl

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Fillers out first, so that the larger cells find room
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set left [l15i_fix_slew $::env(L15I_SLEW_LIMIT) $::env(L15I_ECO_SLEW_MARGIN)]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $name
    }
}
if {![llength $changed]} {
    puts "ECO slew: no driver to resize; database left as it was"
    exit
}
# Only the resized cells move: the rest are locked while the rows are legalised
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed [$inst getName]] < 0} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name was} $status {
    [$block findInst $name] setPlacementStatus $was
}
check_placement -verbose

# Every net of a resized or moved cell loses its wires and is routed again
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO slew: [llength $changed] cells resized or moved; [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_slew_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_slew_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_slew.log \
    -droute_end_iter 64 -verbose 1
set drc [open $::env(REPORTS_DIR)/6_eco_slew_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations > 0} {
    error "ECO slew: detailed route left $violations violations ($::env(REPORTS_DIR)/6_eco_slew_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction of the routed database, in place of the flow's
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set left [l15i_fix_slew $::env(L15I_SLEW_LIMIT) 0 0]
report_corners eco_slew $::env(REPORTS_DIR)/6_eco_slew_corners.rpt
if {$left > 0} {
    puts "ECO slew: $left drivers over the limit after routing"
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
