# port delays as a top sign-off run writes them, with no reference register
set_input_delay 0 -clock [get_clocks {clk}] [get_ports {lsu_req_valid}]
set_input_delay 0 -clock [get_clocks {ring_clk}] [get_ports {ring_in_valid}]
