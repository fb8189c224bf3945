# Bank, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins held in their functional state, so that shifting and the clock-gate bypass are timed
# only in shift mode. The flow leaves them free, so that it buffers scan_en and repairs the shift
# paths too, timing them over nine cycles as at the 10 ns shift clock.
if {![info exists ::env(FLOW_FREES_TEST_PINS)]} {
    set_case_analysis 0 [get_ports scan_en]    ;# functional mode
    set_case_analysis 0 [get_ports test_mode]  ;# functional mode
} else {
    set_multicycle_path 9 -setup -from [get_ports {scan_en test_mode}]  ;# shift clock, flow only
    set_multicycle_path 8 -hold -from [get_ports {scan_en test_mode}]   ;# hold at the launch edge
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, which the slow and fast corners share
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers (ps): an input arrives between its
# earliest and latest time, an output leaves by its latest time and holds until its hold time.
# Version 2 comes from flat timing across the levels (run flat_3), version 1 was the first; L15I_BUDGETS
# selects one.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set budget_versions {
    v1 {requests {0 850} responses {300 0} south {0 700} misses {300 0} test {0 700} scan_out {300 0}}
    v2 {requests {30 770} responses {430 0} south {10 740} misses {670 50} test {-10 670} scan_out {810 70}}
}
set budgets [dict get $budget_versions [expr {[info exists ::env(L15I_BUDGETS)] ? $::env(L15I_BUDGETS) : "v2"}]]

# Request interface, north
lassign [dict get $budgets requests] earliest latest
set_input_delay {*}$outside -max $latest [get_ports req_*]
set_input_delay {*}$outside -min $earliest [get_ports req_*]
lassign [dict get $budgets responses] leaves holds
set_output_delay {*}$outside -max [expr {$period - $leaves}] [get_ports rsp_*]
set_output_delay {*}$outside -min [expr {-$holds}] [get_ports rsp_*]

# Fill, miss and control interface, south; rst_n comes from the top's synchronizer
set south_inputs [get_ports {fill_valid fill_beat* fill_line* fill_data* ctl_* rst_n}]
lassign [dict get $budgets south] earliest latest
set_input_delay {*}$outside -max $latest $south_inputs
set_input_delay {*}$outside -min $earliest $south_inputs
lassign [dict get $budgets misses] leaves holds
set_output_delay {*}$outside -max [expr {$period - $leaves}] [get_ports {miss_* fill_done}]
set_output_delay {*}$outside -min [expr {-$holds}] [get_ports {miss_* fill_done}]

# Test and scan ports, south
set test_inputs [get_ports {scan_en test_mode scan_in*}]
lassign [dict get $budgets test] earliest latest
set_input_delay {*}$outside -max $latest $test_inputs
set_input_delay {*}$outside -min $earliest $test_inputs
lassign [dict get $budgets scan_out] leaves holds
set_output_delay {*}$outside -max [expr {$period - $leaves}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$holds}] [get_ports scan_out*]
