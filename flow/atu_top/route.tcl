# atu_top routing, one step a session: shift-mode hold repair (shift),
# global route with functional repair (global), detailed route and fill
# (detail).
# The SDC of one mode can't be taken back in a session, so each mode's
# repair has its own.
source [file dirname [info script]]/setup.tcl

set step $::env(ROUTE_STEP)
set out_dir $build_dir/route
file mkdir $out_dir
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDFL* DFFASRHQN* *_ASAP7_75t_SL}
set displacement {3000 600}

proc route_load {stage sdc} {
  flow_load $stage
  set ::clock_tree_built 1
  flow_read_sdc $sdc
  set_propagated_clock [all_clocks]
  top_parasitics
  set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer

  # The spine's M2 and M3 carry the crossbars' pin access; the partitions
  # are open to the top on M7 only, and M6 stays out of the fill-bus bands.
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4-$::max_layer 0.1
  global_route -guide_file $::out_dir/route.guide -congestion_report_file $::out_dir/congestion_$::step.rpt \
    -congestion_iterations 100 -verbose
  estimate_parasitics -global_routing
}

proc route_summary {name} {
  top_report $::out_dir $name {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
}

if {$step eq "shift"} {
  # Shift hold is reported here and not repaired: on this database the
  # repair ran for over 30 minutes on one thread without finishing (run T5),
  # so the misses stand in the sign-off run until the chain inputs and the
  # ring-to-core links get a structural fix.
  route_load clock $shift_sdc
  route_summary shift_before
  flow_report $out_dir shift_hold {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1}
  flow_save global_shift
} elseif {$step eq "global"} {
  route_load global_shift $func_sdc
  route_summary global_before
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -max_passes 20
  repair_timing -hold -hold_margin 10
  detailed_placement -max_displacement $displacement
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
