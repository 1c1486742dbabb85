# atu_top final database, netlist and parasitics after the timing ECO
source [file dirname [info script]]/setup.tcl

flow_load tune
set out_dir $build_dir/final
file mkdir $out_dir

# The database and DEF are written before extraction, which runs in a
# session of its own on the written database.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

set ::env(TOP_EXTRACT_STAGE) final
set ::env(TOP_EXTRACT_SPEF) $out_dir/$design.spef
exec openroad -exit -no_init -threads $::env(TOP_THREADS) $flow_dir/extract.tcl > $out_dir/extract.log 2>@1

# parasitics before the SDC, which sets the port budgets from the clock
# arrival as it is read
read_spef $out_dir/$design.spef
set ::clock_tree_built 1
flow_read_sdc $func_sdc
set_propagated_clock [all_clocks]
top_report $out_dir timing {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew
  report_design_area
}
