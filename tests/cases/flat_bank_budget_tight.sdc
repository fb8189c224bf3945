# Bank request budget 200 ps ahead of the clock edge, which no top can meet
set_input_delay -clock clk -max -200 [get_ports req_*]
