# atu_part timing round with SLVT freed, on the placed database
source [file dirname [info script]]/setup.tcl

flow_load place
flow_read_sdc $func_sdc
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set_dont_touch [get_cells {u_clk_mux_* *.u_read_gate.u_icg *.u_write_gate.u_icg}]
estimate_parasitics -placement
report_worst_slack -max

# Vt swap and sizing only on the failing paths
repair_timing -setup -setup_margin 10 -max_passes 20
detailed_placement
check_placement -verbose
global_connect

# SLVT share, at most 32% of the cells
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr fast
    }
  }
}
set share [expr {100.0 * $fast / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $cells $share]
if {$share > 32} {
  error "SLVT share [format %.1f $share]% is above 32%"
}

flow_save eco
write_def $build_dir/eco/$design.def
estimate_parasitics -placement
report_worst_slack -max
report_tns
