# atu_top clock tree, one step a session: the trees, the port register
# balance and the top's chains stitched again, at the slow corner alone
# (tree); port budgets against the built tree and repair at both corners
# (repair). Clock arrivals are read with one corner loaded, since with two
# the timer gives the slow late and the fast early arrival.
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

set step $::env(CLOCK_STEP)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDFL* DFFASRHQN*}

if {$step eq "repair"} {
  flow_load clock_tree
  set_dont_use $dont_use

  # The hold repair takes the delay cells, which the xp pattern bars. At FF
  # an HB4xp67 gives 29 ps for 0.102 um2 and a BUFx2 11 ps for 0.073, and
  # run T28 closed this step's hold with 1,613 BUFx2, half of the top's
  # hold buffer area.
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  set ::clock_tree_built 1
  flow_read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  top_parasitics
  set_routing_layers -signal $min_layer-$max_layer
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  # The hold repair's setup margin keeps hold buffers off nets that setup
  # paths share (see route.tcl, global step).
  repair_timing -setup -setup_margin 30
  repair_timing -hold -hold_margin 10 -setup_margin 80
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
  exit
}

flow_load place
set_dont_use $dont_use
flow_read_sdc $func_sdc
top_parasitics
set_routing_layers -signal $min_layer-$max_layer
set port_registers [top_port_registers]

# The platform's clock wire estimate (51 ohm/um) is far above M5's.
set_wire_rc -clock -layer M5

# trees
# The partitions' clk pins join the core tree as sinks; the tree builder
# balances them against the top's own flops from the south-edge root,
# taking each partition's own insertion delay from its timing model.
# Sink clusters are held to 20 um across. Two thirds of the top's flops sit
# in the south 120 um of the spine, and with the builder's own choice (10
# sinks, 50 um) the leaves beside the level 2 and 3 partitions hung from
# level 5 buffers in the south band, 90 um away on average, so their flops
# were clocked 90 ps after the south's (582 against 490 ps at SS, run T21
# on T19's placement), which cost hold buffers on every crossbar path into
# them. Without clustering the spread closed, but a leaf then drove both
# fences across the spine (22 sinks over 58 um) at 161.5 ps of clock slew
# at TT against 60 (run T21, layout A at sign-off). At 20 um the worst
# clock pin reads 53 ps at SS at the tree, and the spine's latest flops
# 50 ps after the south's.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -apply_ndr none
repair_clock_nets
detailed_placement

# partition clock pins
# Every clock pin of a partition gets an x12 driver beside it, and a net
# whose driver is a buffer under x12 gets one at its driver as well. The
# trees and the scan clocks' port buffers reached the pins over long wires
# with 270 to 470 ps of slew at SS after extraction (run T8), which the
# partition's model turns into later capture and longer hold. On T7's
# placement this gained 19 ps of setup at global route (run T9).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
foreach inst [get_cells -filter "ref_name == atu_part" *] {
  foreach name {clk ring_clk scan_clk} {
    set pin [get_pins [get_full_name $inst]/$name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1
        && [regexp {^BUFx(\d+)} [get_property [get_cells -of_objects $driver] ref_name] -> strength]
        && $strength < 12} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects $driver] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name part_clock_buffer$count -net_name part_clock_net$count
      incr count
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name part_clock_buffer$count -net_name part_clock_net$count
    incr count
  }
}
puts "partition clock buffers: $count"
detailed_placement

# scan clocks
# Each group clock runs from one port buffer to sinks up to 250 um away,
# which left the core clock mux's scan input at 370 ps of slew at global
# route (run T11). The functional SDC holds these ports at 0, so the resizer
# only sees their nets with the case taken off.
set scan_clocks [get_ports {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
unset_case_analysis $scan_clocks
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $scan_clocks
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC
# is read again once the tree exists.
set ::clock_tree_built 1
flow_read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock buffer drive
# The tree builder sizes its buffers against the Liberty limit of 320 ps,
# while the sign-off holds every clock pin to 60 ps at TT. In run T26 the
# worst pin read 74 ps at TT after extraction and 59 ps here (SS, placement
# parasitics), so clock buffers whose loads see over 45 ps here are made
# x24, once before the balance, which then reads the new arrivals, and once
# after it, for the copies of the leaves and their parents.
puts "tree: [top_upsize_clock_buffers 45.0] clock buffers replaced by BUFx24 for slew"

# late branches
set arrivals [lsort -real [lmap register $port_registers {top_clock_arrival $register}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "tree: [top_retap_late_branches $median 30] repeater chains driven from nearer branches"

# port registers
# The sign-off holds them within 55.6 ps of their mean at every corner; the
# balance aims at 15 ps here, which left 15 ps on both partition layouts in
# run T21, for routing and extraction to add to (about 10 ps in T19).
# The request stage's issue registers join the balance: each takes an entry
# register through one mux, and on layout A of run T25 101 issue_select
# flops came 50 ps after the entries, a hold miss on every such path.
top_port_skew_report $build_dir/clock/tree_before $port_registers
set balance_registers $port_registers
foreach cell [get_cells issue_*] {
  lappend balance_registers [get_full_name $cell]
}
foreach round {1 2} {
  if {[top_balance_port_registers $balance_registers 15] == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "tree: [top_upsize_clock_buffers 45.0] clock buffers replaced by BUFx24 for slew after the balance"
top_port_skew_report $build_dir/clock $port_registers

# chains 8 and 9 by clock arrival
set arrivals {}
foreach cell [get_cells *] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
  }
}
top_scan_restitch {scan_in[8] scan_out[8] scan_in[9] scan_out[9]} $arrivals

flow_save clock_tree
