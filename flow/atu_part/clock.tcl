# atu_part clock tree and hold repair, from the placed database
source [file dirname [info script]]/setup.tcl

flow_load place
flow_read_sdc $func_sdc
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}

# The platform's clock wire (51 ohm/um) is far above the M5 that the tree
# uses (19 ohm/um); with it the tree comes out too deep.
set_wire_rc -clock -layer M5

# Both clock muxes stay as written. The SRAM clock gates sit on the register
# tree, so each SRAM clock pin hangs one gate below it and the macros get no
# tree of their own. Placement leaves the gates dont_touch, which stops the
# tree builder when it reconnects their clock pins (ODB-0370), so that is
# lifted here; ICG* in dont_use still keeps their size.
set_dont_touch [get_cells {u_clk_mux_*}]
unset_dont_touch [get_cells {*.u_read_gate.u_icg *.u_write_gate.u_icg}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
flow_read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# hold, with room for the flat top
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

flow_save cts
write_def $build_dir/cts/$design.def
report_worst_slack -max
report_worst_slack -min
