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
# Every stage times the slow corner; the timing views name theirs.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set flow_libs {}
foreach vt {LVT SLVT} {
  lappend flow_libs \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend flow_libs $kit/lib/NLDM/fakeregfile_128x64.lib

# constraints
set func_sdc constraints/atu_part.func.sdc
set shift_sdc constraints/atu_part.shift.sdc

# Partition routing stops at M6; M7 and above belong to the top.
set min_layer M2
set max_layer M6
