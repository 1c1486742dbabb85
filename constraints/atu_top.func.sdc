# atu_top, functional and capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: both top clock muxes pass their functional clock and the
# group shift clocks are stopped.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' timing models carry no transition limit on their pins, so
# the kit's 320 ps is set on the whole design to cover them too.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# lane requests and the accept report
set request_inputs [get_ports {lsu_req_valid lsu_req_lane* lsu_req_op* lsu_req_addr* lsu_req_data* lsu_req_cmp*}]
set_input_delay {*}[at_mean_arrival clk] -max 450 $request_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $request_inputs
set request_outputs [get_ports {lsu_req_ready lsu_acc_valid lsu_acc_mask*}]
set_output_delay {*}[at_mean_arrival clk] -max 450 $request_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $request_outputs

# lane responses
set response_outputs [get_ports {lsu_rsp_valid* lsu_rsp_data*}]
set_output_delay {*}[at_mean_arrival clk] -max 550 $response_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $response_outputs

# register ring
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# asynchronous resets
# Both resets are asynchronous at the pins and enter only a two-flop
# synchronizer in their own domain. One core period bounds the wire to the
# first stage; hold has no meaning for an asynchronous edge.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1111
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk in the top's ring node
# Every crossing goes through a two-flop synchronizer or carries data held
# by a four-phase handshake, sampled at least one synchronizer delay after
# its request. One core period bounds the raw path, so the held data always
# settles first; hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan chain ends
# With scan_en low every scan flop, the top's and the partitions', loads D
# and ignores SI, so the chain ports carry no functional path. They keep the
# lane budget against clk so that each port is constrained.
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
