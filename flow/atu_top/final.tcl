# atu_top final database, netlist and parasitics from the repaired routing
source [file dirname [info script]]/setup.tcl

flow_load eco
set out_dir $build_dir/final
file mkdir $out_dir

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/$design.spef

set ::clock_tree_built 1
flow_read_sdc $func_sdc
read_spef $out_dir/$design.spef
set_propagated_clock [all_clocks]
top_report $out_dir timing {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew
  report_design_area
}
