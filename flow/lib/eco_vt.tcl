# Setup ECO on a routed database by threshold swap. A cell on a path that misses setup at the slow
# corner takes its SLVT twin, which has the same footprint, pins and layout apart from the implant,
# so no wire moves and the router is not run again. Hold is checked at the fast corner afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(L15I_FLOW_LIB)/corners.tcl

set margin $::env(L15I_ECO_SETUP_MARGIN)
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $margin -scenes slow]
    if {![llength $paths]} {
        break
    }
    set changed 0
    foreach path $paths {
        foreach pin [[$path path] pins] {
            set inst [lindex [get_cells -quiet -of_objects $pin] 0]
            if {$inst eq ""} {
                continue
            }
            set cell [get_full_name [lindex [get_lib_cells -of_objects $inst] 0]]
            regsub {^.*/} $cell {} cell
            # Registers, clock gates and the clock tree keep their cells
            if {![regexp {_ASAP7_75t_L$} $cell] || [regexp {^(SDF|DFF|ICG|fakeram)} $cell]
                || [regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer)} [get_full_name $inst]]} {
                continue
            }
            set twin [regsub {_L$} $cell _SL]
            set lib_cell [get_lib_cells -quiet */$twin]
            if {![llength $lib_cell]} {
                continue
            }
            replace_cell $inst [lindex $lib_cell 0]
            incr swapped
            incr changed
        }
    }
    puts [format "ECO round %d: %d cells to SLVT, worst setup %.1f ps at SS" $round $changed \
        [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
    if {!$changed} {
        break
    }
}
puts "ECO: $swapped cells swapped to SLVT"
report_corners eco $::env(REPORTS_DIR)/6_eco_corners.rpt

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
