# Top settings shared by every stage
set design atu_top
set build_dir $::env(TOP_BUILD_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl

set_thread_count $::env(TOP_THREADS)

# kit views
set kit $::env(FLOW_HOME)/platforms/asap7
set flow_lefs [list \
  $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set flow_libs {}
foreach vt {LVT SLVT} {
  lappend flow_libs \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# partition abstract
# The partition's own views once it has been placed, else the stand-in.
set part_view $::env(TOP_PART_VIEW)
lappend flow_lefs $part_view/atu_part.lef
if {[file exists $part_view/atu_part_SS.lib]} {
  lappend flow_libs $part_view/atu_part_SS.lib
} else {
  lappend flow_libs $part_view/atu_part.lib
}

# constraints
set func_sdc constraints/atu_top.func.sdc
set shift_sdc constraints/atu_top.shift.sdc

# Top signals may use M7 over the partitions; M8 and M9 carry only power.
set min_layer M2
set max_layer M7

proc top_parasitics {} {
  source $::kit/setRC.tcl
}

# one report file from several commands, each teed in turn
proc top_report {dir name commands} {
  file mkdir $dir
  set path $dir/$name.rpt
  close [open $path w]
  foreach command [split $commands "\n"] {
    if {[string trim $command] ne ""} {
      tee -file $path -append -quiet [string trim $command]
    }
  }
}
