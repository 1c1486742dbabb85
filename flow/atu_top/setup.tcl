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

# Every stage times the slow corner, the clock and routing stages add the
# fast one for hold (FLOW_CORNERS). The partition's own views once it has
# been routed, else the stand-in, which has one model for every corner.
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
} else {
  set flow_corners SS
}
set part_view $::env(TOP_PART_VIEW)
lappend flow_lefs $part_view/atu_part.lef
foreach flow_corner $flow_corners {
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs \
      $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${flow_corner}_nldm_220122.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${flow_corner}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${flow_corner}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${flow_corner}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${flow_corner}_nldm_220123.lib
  }
  if {[file exists $part_view/atu_part_$flow_corner.lib]} {
    lappend libs $part_view/atu_part_$flow_corner.lib
  } else {
    lappend libs $part_view/atu_part.lib
  }
  dict set flow_corner_libs $flow_corner $libs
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
