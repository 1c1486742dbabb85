# atu_part timing after placement at SS, one mode a session
source [file dirname [info script]]/setup.tcl

set mode $::env(TIMING_MODE)
set out_dir $build_dir/timing/$mode
file mkdir $out_dir

flow_load place
flow_read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# constraints as read
flow_report $out_dir check_setup {check_setup -verbose}

# worst paths
flow_report $out_dir setup {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1}
flow_report $out_dir hold {report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1}
flow_report $out_dir endpoints {report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1}
flow_report $out_dir electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# summary by clock
set setup [flow_clock_slacks max]
set hold [flow_clock_slacks min]
set handle [open $out_dir/summary.rpt w]
puts $handle [format "%-6s %-10s %12s %12s" mode clock "setup ps" "hold ps"]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set values {}
  foreach table [list $setup $hold] {
    lappend values [expr {[dict exists $table $name] ? [format %.1f [dict get $table $name]] : "untimed"}]
  }
  puts $handle [format "%-6s %-10s %12s %12s" $mode $name {*}$values]
}
puts $handle "$mode setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] TNS [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "$mode hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] TNS [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle
