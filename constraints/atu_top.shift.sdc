# atu_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# Four group clocks of one period, each a quarter period after the last.
create_clock -name scan_clk_g0 -period 5000 -waveform {0 2500} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 5000 -waveform {1250 3750} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 5000 -waveform {2500 5000} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 5000 -waveform {3750 6250} [get_ports scan_clk_g3]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: both top clock muxes pass scan_clk_g0, every flop loads its
# scan input, and the partitions shift on their group clock.
set_case_analysis 1 [get_ports scan_en]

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

# chain ends, each against its own group clock
# Chains 2g and 2g+1 belong to group g; chains 8 and 9 are the top's own,
# in group 0.
foreach {group chains} {0 {0 1 8 9} 1 {2 3} 2 {4 5} 3 {6 7}} {
  set inputs {}
  set outputs {}
  foreach chain $chains {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}[at_mean_arrival scan_clk_g$group] -max 2000 $inputs
  set_input_delay {*}[at_mean_arrival scan_clk_g$group] -min 0 $inputs
  set_output_delay {*}[at_mean_arrival scan_clk_g$group] -max 2000 $outputs
  set_output_delay {*}[at_mean_arrival scan_clk_g$group] -min 0 $outputs
}

# asynchronous resets
# The synchronizers shift like every other flop, and the resets stay
# asynchronous at the pins: one shift period bounds the wire to the first
# stage, and hold has no meaning for an asynchronous edge.
set_input_delay {*}[at_mean_arrival scan_clk_g0] 0 [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 5000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# functional ports
# With scan_en high every scan flop loads SI and ignores D, and the
# load-store pipe and the ring's neighbours shift as well, so the functional
# ports carry no path in shift. The kit's scan flop still times D through
# its unconditioned hold arc, so 945 of the 1,067 pins behind run T8's
# shift delay chains were D pins, where the chains cost functional setup.
set functional_inputs [get_ports {lsu_req_valid lsu_req_lane* lsu_req_op* lsu_req_addr* lsu_req_data* lsu_req_cmp* ring_in_*}]
set functional_outputs [get_ports {lsu_req_ready lsu_acc_* lsu_rsp_* ring_out_*}]
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# The ports keep a loose bound against scan_clk_g0 so that each one is
# constrained, as the chain ports do in functional mode.
set_input_delay {*}[at_mean_arrival scan_clk_g0] -max 2000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk_g0] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk_g0] -max 2000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk_g0] -min 0 $functional_outputs

# The chip's test clock controller stops the functional clocks in shift.
set_case_analysis 0 [get_ports {clk ring_clk}]
