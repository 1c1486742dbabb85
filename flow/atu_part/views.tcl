# atu_part views for the top from the final database: a Liberty model of the
# corner named in CORNER, with the routed parasitics and the built tree
source [file dirname [info script]]/setup.tcl

# With several corners loaded, every model would get the slow corner's
# clock-to-output, so each corner has a session of its own. The clock ports
# get no driving cell, which write_timing_model would add to every arc.
set timing_views 1
flow_load final
set ::clock_tree_built 1
flow_read_sdc $func_sdc

# Both modes in one model: the shift clock is defined too and scan_en is
# left free, so the top sees the chain ports against scan_clk and the bank
# ports against clk.
unset_case_analysis [get_ports {scan_en scan_clk}]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
read_spef $build_dir/final/$design.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name atu_part_$corner -cell_name atu_part $build_dir/final/atu_part_$corner.lib
