# Yosys synthesis of the top, partitions kept as black boxes
yosys -import

set out_dir $::env(TOP_SYNTH_DIR)

# LVT at the slow corner, merged into one file: this ABC reads a list of
# Liberty files as separate libraries and then finds no inverter.
set cell_lib $::env(TOP_SYNTH_LIB)
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and be swapped later
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
read_slang --top atu_top --blackboxed-module atu_part {*}$::env(TOP_RTL_FILES)
hierarchy -check -top atu_top
setattr -set keep 1 t:INVx2_ASAP7_75t_L t:AO22x2_ASAP7_75t_L t:atu_part

# generic synthesis
synth -top atu_top -flatten -noabc
chformal -remove
opt -purge

# flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

abc -D $::env(TOP_SYNTH_PERIOD) -liberty $cell_lib {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports
tee -o $out_dir/check.rpt check -mapped
tee -o $out_dir/stat.rpt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/atu_top.v
