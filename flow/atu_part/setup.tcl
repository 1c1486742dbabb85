# Partition settings shared by every stage
set design atu_part
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl

set_thread_count $::env(THREADS)

# kit views
set kit $::env(FLOW_HOME)/platforms/asap7
set flow_lefs [list \
  $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeregfile_128x64.lef]
# Every stage times the slow corner, the clock and routing stages add the
# fast one for hold (FLOW_CORNERS), and a timing view names its own (CORNER).
if {[info exists ::env(CORNER)]} {
  set flow_corners $::env(CORNER)
} elseif {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
} else {
  set flow_corners SS
}
set corner [lindex $flow_corners 0]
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
  # the register file has a typical view only
  lappend libs $kit/lib/NLDM/fakeregfile_128x64.lib
  dict set flow_corner_libs $flow_corner $libs
}

# constraints
set func_sdc constraints/atu_part.func.sdc
set shift_sdc constraints/atu_part.shift.sdc

# Partition routing stops at M6; M7 and above belong to the top.
set min_layer M2
set max_layer M6
