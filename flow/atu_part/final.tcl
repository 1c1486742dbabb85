# atu_part final database, netlist and parasitics from the hold ECO's database
source [file dirname [info script]]/setup.tcl

flow_load tune
set out_dir $build_dir/final
file mkdir $out_dir

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# parasitics for the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/$design.spef

# routed result
set ::clock_tree_built 1
flow_read_sdc $func_sdc
read_spef $out_dir/$design.spef
set_propagated_clock [all_clocks]
tee -file $out_dir/timing.rpt -quiet {report_worst_slack -max}
tee -file $out_dir/timing.rpt -append -quiet {report_worst_slack -min}
tee -file $out_dir/timing.rpt -append -quiet {report_tns}
tee -file $out_dir/timing.rpt -append -quiet {report_clock_skew}
tee -file $out_dir/timing.rpt -append -quiet {report_design_area}
