# atu_part, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: both clock muxes pass scan_clk, every flop loads its scan input
# and the SRAM clock gates are held off.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan chain ends
# The neighbouring chain link or the top's chain port launches and captures
# on the same group clock. Each side gets 1.5 ns of the 5 ns period, which
# leaves the spine crossing between partitions 2 ns.
set_input_delay {*}[at_mean_arrival scan_clk] -max 1500 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 20 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 1500 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# functional ports
# In shift the flops on both sides of these ports shift on the group clocks,
# and no flop here selects its functional input. A loose budget against
# scan_clk keeps every port constrained without an exception.
set functional_inputs [get_ports {req_* rst_n ring_in_* ring_rst_n part_id*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 1500 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 20 $functional_inputs
set functional_outputs [get_ports {rsp_* ring_out_*}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 1500 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs

# The clock muxes pass scan_clk, so the functional clocks are held low.
set_case_analysis 0 [get_ports {clk ring_clk}]

# SRAM clocks
# Each SRAM clock gate is enabled by its port's access ANDed with the
# inverted scan_en (atu_sram), so its output stays low through a shift. The
# timer passes a clock through a gate whose enable is only held by case
# analysis, so the gated clocks are held low here.
set_case_analysis 0 [get_pins {*.u_read_gate.u_icg/GCLK *.u_write_gate.u_icg/GCLK}]
