# atu_top hand-off views from the final database: the abstract
# (HANDOFF_VIEW lef) or the Liberty model of one corner (HANDOFF_VIEW model,
# the corner in FLOW_CORNERS) into HANDOFF_DIR
source [file dirname [info script]]/setup.tcl
source $flow_dir/../lib/timing_model.tcl

set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

if {$view eq "lef"} {
  read_db $build_dir/final/$design.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit 0
}

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output (see the partition's views). The
# partition's early model serves min analysis, so that the top's early
# model has the partition's fastest outputs.
set corner [lindex $flow_corners 0]
flow_read_libs
read_liberty -min $part_view/atu_part_${corner}_early.lib
read_db $build_dir/final/$design.odb
read_spef $::env(HANDOFF_SPEF)

# The SDC drives every input, clocks too, and write_timing_model would count
# the clock ports' driver into every arc. Its set_driving_cell is given the
# ports without the clocks, as the partition's SDC does for its views.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_ports [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {expr {$port in $data_ports ? $port : [continue]}}]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
flow_record_sdc
flow_read_sdc $func_sdc
set_propagated_clock [all_clocks]

flow_write_model ${design}_$corner $design $out_dir/${design}_$corner.lib $::env(HANDOFF_SPEF)
