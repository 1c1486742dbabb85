# Yosys synthesis of the partition, flat, mapped for delay at the slow corner
yosys -import

set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SYNTH_DIR)

# kit views
set cell_libs [list \
  $kit_lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $kit_lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $kit_lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $kit_lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_lib $kit_lib/fakeregfile_128x64.lib

foreach lib [concat $cell_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The platform bars the fractional drives; DFFHQx4 has no scan twin and the
# scan flops and clock gates come from the RTL wrappers or the scan step.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
read_slang --top atu_part {*}$::env(RTL_FILES)
hierarchy -check -top atu_part

# Kit cells instantiated in the wrappers stay as written.
setattr -set keep 1 t:INVx2_ASAP7_75t_L t:AO22x2_ASAP7_75t_L t:ICGx1_ASAP7_75t_L t:fakeregfile_128x64

# generic synthesis
synth -top atu_part -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top atu_part -flatten -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Flops keep the RTL register names for the equivalence proofs.
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

# Yosys fills {D} only in its own scripts, so the delay target goes in here.
set handle [open $::env(SYNTH_ABC_SCRIPT)]
set abc_script [string map [list "{D}" $::env(SYNTH_PERIOD)] [read $handle]]
close $handle
set handle [open $out_dir/abc.script w]
puts -nonewline $handle $abc_script
close $handle
# ABC gets the cells as one merged library: given the list of files it
# finds no inverter and silently drops the one on the SRAM write clock.
abc -script $out_dir/abc.script -liberty $::env(SYNTH_ABC_LIB) {*}$dont_use_args -constr $constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports
set stat_libs {}
foreach lib [concat $cell_libs [list $sram_lib]] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/atu_part.v
