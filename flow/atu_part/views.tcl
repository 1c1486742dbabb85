# atu_part views for the top from the placed database: abstract LEF, and a
# Liberty model of the corner named in CORNER
source [file dirname [info script]]/setup.tcl

# With several corners loaded, every model would get the slow corner's
# clock-to-output, so each corner has a session of its own.
set timing_views 1
flow_load place
flow_read_sdc $func_sdc
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# The views are written from ideal clocks before the tree is built, so the
# top sees the registers at zero latency.
write_timing_model -library_name atu_part_$corner -cell_name atu_part $build_dir/place/atu_part_$corner.lib

# The partition's layers up to M6 are closed to the top except at the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/place/atu_part.lef
}
