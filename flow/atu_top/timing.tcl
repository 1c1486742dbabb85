# atu_top timing at the slow corner, one mode a session
source [file dirname [info script]]/setup.tcl

set stage $::env(TOP_TIMING_STAGE)
set mode $::env(TOP_MODE)
set out_dir $build_dir/timing/$stage/$mode
flow_load $stage
flow_read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
top_parasitics
estimate_parasitics -placement

flow_report $out_dir check_setup {check_setup -verbose}
set summary {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
top_report $out_dir summary $summary
flow_report $out_dir setup_paths {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1}
flow_report $out_dir hold_paths {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1}
top_report $out_dir resets {
  report_checks -path_delay max -from rst_n -digits 1
  report_checks -path_delay max -from ring_rst_n -digits 1
}
flow_report $out_dir electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [exec cat $out_dir/summary.rpt]
