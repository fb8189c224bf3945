# Bank clock with a driving cell on its port behind a semicolon, where the line filter cannot see it
create_clock -name clk -period 1111 [get_ports clk]
set_load 5 [all_outputs]; set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
