# Decompressor, functional mode (times in ps, loads in fF)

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
    v1 {fill_outputs {350 0} fill_free {0 700} south_inputs {0 700} south_outputs {300 0} test {0 700}
        scan_out {300 0}}
    v2 {fill_outputs {710 40} fill_free {90 570} south_inputs {60 420} south_outputs {350 40} test {-30 640}
        scan_out {460 -40}}
}
set budgets [dict get $budget_versions [expr {[info exists ::env(L15I_BUDGETS)] ? $::env(L15I_BUDGETS) : "v2"}]]

# Fill bus, north
set fill_outputs [get_ports {fill_valid fill_bank* fill_beat* fill_line* fill_entry* fill_data*}]
lassign [dict get $budgets fill_outputs] leaves holds
set_output_delay {*}$outside -max [expr {$period - $leaves}] $fill_outputs
set_output_delay {*}$outside -min [expr {-$holds}] $fill_outputs
lassign [dict get $budgets fill_free] earliest latest
set_input_delay {*}$outside -max $latest [get_ports fill_free*]
set_input_delay {*}$outside -min $earliest [get_ports fill_free*]

# Jobs, compressed beats and dictionary beats, south; rst_n comes from the top's synchronizer
set south_inputs [get_ports {job_valid job_entry* job_offset* job_size* job_beats* job_line* cin_*
    dict_start dict_beat_valid dict_beat_data* dict_beat_error rst_n}]
lassign [dict get $budgets south_inputs] earliest latest
set_input_delay {*}$outside -max $latest $south_inputs
set_input_delay {*}$outside -min $earliest $south_inputs
set south_outputs [get_ports {job_room* job_idle job_done_* dict_beat_free dict_done dict_loaded dict_failed}]
lassign [dict get $budgets south_outputs] leaves holds
set_output_delay {*}$outside -max [expr {$period - $leaves}] $south_outputs
set_output_delay {*}$outside -min [expr {-$holds}] $south_outputs

# Test and scan ports, south
set test_inputs [get_ports {scan_en test_mode scan_in*}]
lassign [dict get $budgets test] earliest latest
set_input_delay {*}$outside -max $latest $test_inputs
set_input_delay {*}$outside -min $earliest $test_inputs
lassign [dict get $budgets scan_out] leaves holds
set_output_delay {*}$outside -max [expr {$period - $leaves}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$holds}] [get_ports scan_out*]
