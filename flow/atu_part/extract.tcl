# atu_part extraction of one stage's database (PART_EXTRACT_STAGE) into
# PART_EXTRACT_SPEF, in a session of its own, since the router can't run
# after extraction in the same session (see the top's extract.tcl)
source [file dirname [info script]]/setup.tcl

read_db $build_dir/$::env(PART_EXTRACT_STAGE)/$design.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(PART_EXTRACT_SPEF)
