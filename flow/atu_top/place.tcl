# atu_top placement: global (timing-driven), scan stitching, repair, detailed
source [file dirname [info script]]/setup.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/scan.tcl

flow_load floorplan
flow_read_sdc $func_sdc
top_parasitics

# The resizer leaves nets under case analysis alone, so scan_en and the group
# shift clocks are freed until electrical repair has buffered their nets.
set shift_controls [get_ports {scan_en scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
unset_case_analysis $shift_controls
set_routing_layers -signal $min_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDFL* DFFASRHQN*}

# global placement
# A first pass with the pins free lets them follow their logic along the
# edges allowed to them; the timed pass then starts from the final pins.
# With the pins clear of the M5 straps, the timed pass diverged (GPL-0307)
# after its first kept repair had added 8.8% of area at an overflow of 0.32;
# a smaller step bound (-max_phi_coef 1.03 for the stock 1.05), as the tool
# advises, converged (run T6).
global_placement -skip_io -density $::env(TOP_DENSITY)
top_scan_enable_tree scan_en
top_place_pins

# The timed pass's repair would take the scan_en tree apart and buffer the
# net again (it did on T14's floorplan), so the tree is held until the pass
# is done.
set enable_tree [concat [get_cells scan_en_tree*] [get_nets {scan_en scan_en_tree*}]]
set_dont_touch $enable_tree
global_placement -timing_driven -density $::env(TOP_DENSITY) -max_phi_coef 1.03
unset_dont_touch $enable_tree

# scan chains 8 and 9 of the top's own flops, stitched by location
top_scan_stitch {scan_in[8] scan_out[8] scan_in[9] scan_out[9]}

# Each port meets a buffer of its own.
buffer_ports

# one tie cell beside each constant pin
# Synthesis leaves one cell of each kind, and repair_design never buffers a
# tie's net. In run T17 one TIELOx1 fed 28 partition pins (req_oor, part_id)
# across the die, at up to 474 ps of slew.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# electrical repair
estimate_parasitics -placement
report_design_area
repair_design -slew_margin 10 -cap_margin 10
report_design_area
set_case_analysis 0 $shift_controls

# detailed placement
# Cells that global placement leaves over a partition may need more than
# the default reach to find a row in the spine.
set displacement {3000 600}
detailed_placement -max_displacement $displacement

# setup repair, LVT first
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 10 -max_passes 20
detailed_placement -max_displacement $displacement
flow_mirror_cells
check_placement -verbose

estimate_parasitics -placement
top_report $build_dir/place timing_summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
flow_save place
write_def $build_dir/place/$design.def
write_verilog $build_dir/place/$design.v
report_design_area
