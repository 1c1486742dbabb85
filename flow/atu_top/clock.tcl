# atu_top clock tree: core and ring trees, then port budgets against the built tree
source [file dirname [info script]]/setup.tcl

flow_load place
flow_read_sdc $func_sdc
top_parasitics
set_routing_layers -signal $min_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDFL* DFFASRHQN*}

# The platform's clock wire estimate (51 ohm/um) is far above M5's.
set_wire_rc -clock -layer M5

# trees
# The partitions' clk pins join the core tree as sinks; the tree builder
# balances them against the top's own flops from the south-edge root,
# taking each partition's own insertion delay from its timing model.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC
# is read again once the tree exists.
set ::clock_tree_built 1
flow_read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

flow_report $build_dir/clock clock_skew {report_clock_skew}
top_report $build_dir/clock timing_summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
flow_save clock
write_def $build_dir/clock/$design.def
