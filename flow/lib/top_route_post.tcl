# After the top's global route: the drivers that repair left over its slew target take a larger drive
# while M8 is still in the range (with no capacity), so that their nets are routed again as the rest
# were. Then the layer range goes back to the top's own (M2 to M7) before the database is written for
# detailed routing, and no route guide may lie on M8, which top_route_pre.tcl put in the range with
# no capacity only so that M7 over the partitions counts.
source $::env(L15I_FLOW_LIB)/slew_fix.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set max_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set above {}
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
            lappend above [$net getName]
            break
        }
    }
}
if {[llength $above] > 0} {
    utl::error FLW 920 "[llength $above] nets have route guides above $::env(MAX_ROUTING_LAYER): [lrange $above 0 9]"
}
puts "Global route: no guide above $::env(MAX_ROUTING_LAYER); layer range back to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"

source $::env(L15I_FLOW_LIB)/route.tcl

# Clock arrivals by tap and by macro on global-route parasitics
source $::env(L15I_FLOW_LIB)/top_clock_report.tcl
report_top_clocks $::env(REPORTS_DIR)/5_1_grt_clocks.rpt

# Global-route parasitics beside the database, one file a corner (5_1_grt_slow.spef for the project's
# clock check, given as its --spef)
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
