# atu_part views for the top from the final database: a Liberty model of the
# corner named in CORNER, with the routed parasitics and the built tree
source [file dirname [info script]]/setup.tcl
source $flow_dir/../lib/timing_model.tcl

# With several corners loaded, every model would get the slow corner's
# clock-to-output, so each corner has a session of its own. The SDC gives
# the clock ports no driving cell, which write_timing_model would add to
# every arc, and flow_write_model gives them the cell's slew alone.
set timing_views 1
flow_load final
set ::clock_tree_built 1
flow_record_sdc
flow_read_sdc $func_sdc

# Both modes in one model: the shift clock is defined too and scan_en is
# left free, so the top sees the chain ports against scan_clk and the bank
# ports against clk.
unset_case_analysis [get_ports {scan_en scan_clk}]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

flow_write_model atu_part_$corner atu_part $build_dir/final/atu_part_$corner.lib $build_dir/final/$design.spef
