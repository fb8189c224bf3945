# Bank clock with a driving cell on its port on a line of its own, which the timing view must drop
create_clock -name clk -period 1111 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]
