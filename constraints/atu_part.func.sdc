# atu_part, functional and capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: both clock muxes pass their functional clock and the
# scan clock and chains are idle.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# A session that writes the timing views for the top sets timing_views, and
# the clock ports are then left undriven, because write_timing_model would
# count the driver into every arc of the model.
if {[info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# bank requests and core reset
# The top's port registers sit beside the partition and launch on clk, so
# 30% of the period is left for their clock-to-output and the wire in.
# The minimum is their fast-corner clock-to-output.
set core_inputs [get_ports {req_valid* req_oor* req_op* req_addr* req_data* req_cmp* req_lane* req_replay* rst_n}]
set_input_delay {*}[at_mean_arrival clk] -max 333 $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 20 $core_inputs

# bank responses
# The top's response registers are a spine away: 30% of the period is
# theirs for the wire and setup, with no hold requirement beyond zero.
set core_outputs [get_ports {rsp_valid* rsp_data* rsp_lane*}]
set_output_delay {*}[at_mean_arrival clk] -max 333 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_outputs

# register ring
# Ring neighbours are one partition or the spine away at 100 MHz, so a few
# nanoseconds each way leave the partition most of the ring period.
set ring_inputs [get_ports {ring_in_* ring_rst_n part_id*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 20 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# crossings between clk and ring_clk
# Every crossing goes through a two-flop synchronizer or carries data held
# by a four-phase handshake, which is sampled at least one synchronizer
# delay after its request. One core period bounds the raw path, so the
# held data always settles first; hold has no meaning between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan chain ends
# With scan_en low the chain inputs are not selected, but the link from the
# neighbouring partition still toggles with clk, so it gets the bank budget.
set_input_delay {*}[at_mean_arrival clk] -max 333 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 20 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 333 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# The shift clock is stopped in this mode; holding it low keeps it from
# counting as an unconstrained input.
set_case_analysis 0 [get_ports scan_clk]
