# atu_part routing, one step a session: shift-mode hold repair (shift),
# global route with functional repair (global), detailed route and fill
# (detail).
# The SDC of one mode can't be taken back in a session, so each mode's
# repair has its own.
source [file dirname [info script]]/setup.tcl

set step $::env(ROUTE_STEP)
set out_dir $build_dir/route
file mkdir $out_dir
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}

proc route_load {stage sdc} {
  flow_load $stage
  set ::clock_tree_built 1
  flow_read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::kit/setRC.tcl
  set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer
  set_dont_touch [get_cells {u_clk_mux_*}]

  # M2 and M3 carry most pin access in the bank channels, so they keep
  # more spare capacity than the upper layers.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$::max_layer 0.2
  set_macro_extension 2
  global_route -guide_file $::out_dir/route.guide -congestion_report_file $::out_dir/congestion_$::step.rpt \
    -congestion_iterations 100 -verbose
  estimate_parasitics -global_routing
}

proc route_summary {name} {
  tee -file $::out_dir/$name.rpt -quiet {report_worst_slack -max}
  tee -file $::out_dir/$name.rpt -append -quiet {report_worst_slack -min}
  tee -file $::out_dir/$name.rpt -append -quiet {report_tns}
}

if {$step eq "shift"} {
  # Shift hold covers the chain links, which the functional SDC leaves to
  # the scan clock. It comes first: in this mode the core clock is stopped,
  # so the repair can't see what it costs the functional paths, and the
  # functional repair that follows wins that back.
  route_load cts $shift_sdc
  route_summary shift_before
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  global_connect
  flow_save global_shift
} elseif {$step eq "global"} {
  route_load global_shift $func_sdc
  route_summary global_before
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -max_passes 20 -skip_vt_swap
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  global_connect
  flow_save global
} else {
  route_load global $func_sdc
  route_summary global_after

  detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -droute_end_iter 64 -verbose 1
  filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}
  global_connect
  check_placement

  flow_save route
  write_def $out_dir/$design.def
  write_verilog $out_dir/$design.v
}
