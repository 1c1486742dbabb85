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
  # The delay chains time on the placement estimate, and with the
  # platform's clock wire (51 ohm/um) run T43's shift step read the
  # response registers' capture 76 ps later than sign-off did, so their
  # chains were three delay cells long. The clock step's M5 figure is used.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer

  top_route_adjustments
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

# Delay chains for hold: one buffer before each endpoint whose hold slack
# (worst of the loaded corners) is under the margin, pass after pass, until
# none is or a chain would pass its length. The endpoints are all, or the
# pins given, and an endpoint with less setup slack than min_setup is left
# alone. Each buffer is named <prefix>_hold<N>, which the cell check counts
# as a hold buffer.
proc hold_chains {prefix margin cell max_length {endpoints {}} {min_setup {}}} {
  set count 0
  set lengths {}
  set skipped {}
  set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
  estimate_parasitics -placement
  for {set pass 0} {$pass < $max_length} {incr pass} {
    # Endpoints are read off the paths before any setup query: asking a pin
    # for slack_max while the hold paths are still held crashed openroad in
    # run T18 (an assertion in sta::Properties::getProperty).
    set found {}
    foreach path [find_timing_paths -path_delay min {*}$to -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      lappend found [list [get_full_name $pin] [get_property $pin is_port]]
    }
    set ends {}
    foreach end [lsort -unique $found] {
      lassign $end name is_port
      if {$min_setup ne "" && !$is_port} {
        set setup [get_property [get_pins $name] slack_max]
        if {$setup < $min_setup} {
          dict set skipped $name $setup
          continue
        }
      }
      lappend ends $end
    }
    if {![llength $ends]} {
      break
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach end [lsort -unique $ends] {
      lassign $end name is_port
      if {$is_port} {
        # an output port: the buffer goes between the port and its driver
        set bterm [[ord::get_db_block] findBTerm $name]
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${prefix}_hold$count -net_name ${prefix}_hold_net$count
      } else {
        set db_pin [sta::sta_to_db_pin [get_pins $name]]
        lassign [$db_pin getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${prefix}_hold$count -net_name ${prefix}_hold_net$count
      }
      incr count
      dict incr lengths $name
    }
    estimate_parasitics -placement
  }
  puts "$prefix hold chains: $count buffers on [dict size $lengths] endpoints"
  dict for {name length} $lengths {
    puts "$prefix hold chain: $name $length"
  }
  dict for {name slack} $skipped {
    puts "$prefix hold skipped for setup: $name [format %.1f $slack]"
  }
  set left [find_timing_paths -path_delay min {*}$to -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  puts "$prefix hold endpoints under 0 ps after the chains: [llength $left]"
  foreach path $left {
    puts "$prefix hold left: [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
  }
}

if {$step eq "shift"} {
  # Shift hold is repaired by delay chains of our own and not by
  # repair_timing, which ran for over 30 minutes on one thread on these
  # endpoints without finishing (run T5). The misses are of two kinds:
  # chain inputs into partitions whose clock reaches no top register (the
  # input delay then counts from the ideal edge, while the partition's
  # flip-flops capture over 300 ps after its pin), and ring-to-core links
  # timed at D although every flip-flop loads SI in shift. Both only want
  # delay, on a net that has no functional setup path (chain inputs) or a
  # crossing bound of one core period (1111 ps against about 70 ps of data),
  # so the chains are of HB4xp67 delay cells, as are the partition inputs'.
  route_load clock $shift_sdc
  route_summary shift_before
  flow_report $out_dir shift_hold {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1}
  # A chain's endpoint can also end a path from a later group, which has
  # only the 1.25 ns stagger for its setup. Those chains stop at 80 ps of
  # shift setup: in T43, 240 ps of delay cells on lsu_rsp_data[100] left
  # the path from partition 7 at -56.7 ps at sign-off.
  hold_chains shift 5 HB4xp67_ASAP7_75t_L 60 {} 80
  detailed_placement -max_displacement $displacement
  check_placement -verbose
  estimate_parasitics -placement
  route_summary shift_after
  flow_report $out_dir shift_hold_after {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1}
  flow_save global_shift
} elseif {$step eq "global"} {
  route_load global_shift $func_sdc
  route_summary global_before
  # scan_en is a constant in both modes' SDC, so the resizer left its tree
  # alone and the scan enable pins saw up to 456 ps of slew at SS after
  # extraction (run T8). Its slew is repaired with the case taken off for
  # these passes.
  # Extraction reads far loads slower than this estimate: on run T14's top,
  # extracted over estimated slew was 1.32 at the median and 1.49 at the
  # 90th percentile for pins between 250 and 300 ps, and 1.64 above 300 ps
  # (Top routing, Slew estimate against extraction). The 40% margin keeps a
  # 1.6 ratio under the 320 ps limit. Setup repair then undid some of it
  # (pins read 402 ps at this estimate on T14's database, on a net whose
  # flop drives seven loads), so electrical repair runs again after it.
  # Detailed routing took 22.4 and 25.5 ps from the worst setup path
  # against this estimate (runs T15 and T16, +15.8 to -6.6 ps and -1.3 to
  # -26.8 ps), so setup is repaired to 30 ps here. The hold repair may not
  # take the worst setup slack under 80 ps. With no margin, T16's put hold
  # buffers on the lane request port nets ahead of their fanout buffers,
  # which also drive the same-word compare logic, and setup fell from over
  # 5 to -1.3 ps. With 30 ps, a trial on T16's placement read +20.5 ps at
  # the global route, and with 80 ps +69.1 ps, hold +5.2 ps. The hold that
  # is left goes to the timing ECO, on the extracted parasitics.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 40 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 30 -max_passes 20
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 40 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -setup_margin 80

  # Flat timing of run T16 read func hold at FF up to 10.4 ps worse than
  # the top's sign-off on paths into the partitions' inputs (req_replay[8]
  # into gen_part[4]'s count_event[2]), since the partition's Liberty model
  # asks for less hold than its netlist needs. These pins get 25 ps of hold
  # here. Their setup slack was over 660 ps in T16, and any pin under 200
  # ps is left alone.
  set part_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "atu_part"} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![string match *clk [get_full_name $pin]]} {
          lappend part_inputs $pin
        }
      }
    }
  }
  hold_chains part 25 HB4xp67_ASAP7_75t_L 4 $part_inputs 200
  detailed_placement -max_displacement $displacement
  check_placement -verbose
  global_connect
  flow_save global
} else {
  route_load global $func_sdc
  route_summary global_after

  # Iterations past 25 take under four minutes each, and the stubborn-tile
  # pass at 28 took T7 from 45 to 16 violations, so the router gets ten more.
  detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -droute_end_iter 40 -verbose 1
  # The routed database is kept before fill: in run T7 the fill step stopped
  # (DPL-0050, no SLVT filler named for the few SLVT cells that repair had
  # used) and two and a half hours of routing were lost with it.
  flow_save detail
  filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
  global_connect
  check_placement

  flow_save route
  write_def $out_dir/$design.def
  write_verilog $out_dir/$design.v
}
