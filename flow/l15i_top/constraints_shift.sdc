# Top, scan shift mode (times in ps, loads in fF)

# Clocks, asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Shifting, with every clock gate open by its test enable and both reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The block index SRAM has only a typical view, which the slow and fast corners share
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every pin is held to the standard cells' max_transition at SS (320 ps), the partitions' input pins among
# them: a partition's timing view gives its inputs no limit of their own, and without this one no repair
# sees the slew of a long wire from the top to a partition's pin
set_max_transition 320 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Fetch ports, north
set core_inputs [get_ports {core*_req_valid core*_req_addr*}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_rsp_error}]
set_input_delay {*}$clk_outside -max 500 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 500 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# AXI4 read master, south
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_rready}]
set_input_delay {*}$clk_outside -max 600 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 600 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# AHB-Lite slave, south-east
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Test and scan ports, south. Scan chain 9 holds the hclk flops alone and the other eleven the clk flops.
set test_inputs [get_ports {scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10]
    scan_in[11]}]
set scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10]
    scan_out[11]}]
set_input_delay {*}$clk_outside -max 500 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_output_delay {*}$clk_outside -max 500 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_input_delay {*}$hclk_outside -max 500 [get_ports {scan_in[9]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$hclk_outside -max 500 [get_ports {scan_out[9]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[9]}]

# Resets, held released by the tester for the whole shift, as the scan shift simulation drives them.
# Test mode bypasses both synchronizers, and a reset then reaches the scan flops of every level only
# through synchronous reset logic on the D side, which scan_en deselects, the clock gates only through
# an enable that the test enable overrides, and the reset terms of the output ports (core*_req_ready,
# core*_rsp_valid, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp), which the tester does not
# sample while shifting. The functional mode times both resets as asynchronous inputs.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# Command crossing, hclk to clk. The request and the status acknowledge enter two-flop synchronizers.
# The command copy takes the holding register only once the synchronized request has risen, and the
# holding register stays unchanged until the acknowledge comes back, so one clk period bounds every
# path. The clocks are named rather than the registers, since the flow's written SDC loses exceptions
# to instances.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Status crossing, clk to hclk. The acknowledge, the clk-domain reset and the status request enter
# two-flop synchronizers. The status copy takes the status holding register only after the
# synchronized request, and that register holds until the acknowledge returns.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
