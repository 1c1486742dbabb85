# atu_part placement: scan swap, timing-driven global placement, repair, legalization
source [file dirname [info script]]/setup.tcl
source $flow_dir/../lib/scan.tcl

flow_load floorplan
flow_read_sdc $func_sdc

# The resizer leaves nets under case analysis alone, so scan_en is freed
# here to get its tree of buffers; the chain links are then timed on clk too.
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Fractional drives and DFFHQx4 stay out as in synthesis; SLVT is held back
# until LVT alone misses.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}
set_dont_touch [get_cells {u_clk_mux_* *.u_read_gate.u_icg *.u_write_gate.u_icg}]

# scan flops
scan_swap scan_en

# The resizer stops on a net with a dont_touch load (RSZ-3006), and scan_en
# also selects the clock muxes, so every other load moves behind a buffer
# of its own, whose net repair_design then buffers.
set enable_loads {}
foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
  if {![string match u_clk_mux_* [get_full_name $pin]]} {
    lappend enable_loads $pin
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $enable_loads \
  -buffer_name scan_en_buffer -net_name scan_en_loads
global_connect

# bank fences
# Each bank is fenced into the rows of its channel, between its two SRAM
# columns; the rest of the partition stays outside the fences, in the port
# region along the spine edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bank {0 1} {
  set west [$core xMin]
  set east [$core xMax]
  foreach sram {0 1 2 3} {
    set box [[$block findInst u_bank$bank.u_sram$sram.u_mem] getBBox]
    if {$sram % 2 == 0} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  set x0 $east
  set x1 $west
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
    }
  }
  set region [odb::dbRegion_create $block bank$bank]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group($bank) [odb::dbGroup_create $region bank$bank]
}

# Flat synthesis keeps the bank's name only on its registers and wrapper
# cells, so each unnamed cell takes the bank that most of its neighbours
# have, pass by pass from the named cells outward. Ties and cells that only
# touch other logic go to the port region. Wide nets (clock, reset, enables)
# say nothing about a cell's bank and are left out.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set insts {}
  foreach iterm [$net getITerms] {
    lappend insts [$iterm getInst]
  }
  if {[llength $insts] > 16} {
    continue
  }
  foreach inst $insts {
    foreach other $insts {
      if {$other ne $inst} {
        dict lappend neighbours $inst $other
      }
    }
  }
}
set pending {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_bank([01])\.} $name -> bank]} {
    set label($inst) $bank
  } elseif {[string first . $name] >= 0} {
    set label($inst) rest
  } else {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set updates {}
  set next {}
  foreach inst $pending {
    set count [dict create 0 0 1 0 rest 0]
    if {[dict exists $neighbours $inst]} {
      foreach other [dict get $neighbours $inst] {
        if {[info exists label($other)]} {
          dict incr count $label($other)
        }
      }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
    if {[lindex $ranked 1] == 0} {
      lappend next $inst
    } elseif {[lindex $ranked 1] == [lindex $ranked 3]} {
      lappend updates $inst rest
    } else {
      lappend updates $inst [lindex $ranked 0]
    }
  }
  if {![llength $updates]} {
    break
  }
  foreach {inst value} $updates {
    set label($inst) $value
  }
  set pending $next
}
foreach {inst value} [array get label] {
  if {$value ne "rest"} {
    $group($value) addInst $inst
  }
}
foreach bank {0 1} {
  puts "bank $bank fence: [llength [$group($bank) getInsts]] cells"
}

# global placement, pins refined after a first pass
set stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "done"}]
set out_dir [expr {$stop eq "global" ? "$build_dir/ci" : "$build_dir/place"}]
file mkdir $out_dir
global_placement -skip_io -density 0.65
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks -corner_avoidance 1

# Buffers that the timing-driven passes keep would join no fence and be
# pushed out to the port region, so none are kept; repair_design adds them.
global_placement -timing_driven -density 0.65 -keep_resize_below_overflow 0

# The fences steer global placement only. The legalizer packs a fenced
# group from the region's edges, which cost one run 78% of its wirelength,
# and it would keep every repair buffer out of both channels, so the fences
# go once the fence membership is written for the layout picture.
write_def $out_dir/${design}_fences.def
foreach bank {0 1} {
  set region [$group($bank) getRegion]
  odb::dbGroup_destroy $group($bank)
  odb::dbRegion_destroy $region
}

# scan chains by placement
scan_stitch 2 scan_in scan_out

# Timing-driven placement adds buffers, which need their supplies.
global_connect

if {$stop eq "global"} {
  set_case_analysis 0 [get_ports scan_en]
  source $flow_dir/checks.tcl
  write_db $out_dir/$design.odb
  write_def $out_dir/$design.def
  exit
}

# port buffers
# Each port meets a buffer of its own, so the top sees one known pin load
# and drive whatever logic lies behind it. buffer_ports skips scan_clk,
# which the functional SDC holds low, so that one is placed by hand, with
# the clock muxes it feeds freed for the moment.
buffer_ports
set clock_muxes [get_cells {u_clk_mux_*}]
unset_dont_touch $clock_muxes
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"] \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered
set_dont_touch $clock_muxes

# electrical repair and legalization
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# setup repair
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 10 -max_passes 20 -skip_vt_swap
detailed_placement
flow_mirror_cells
check_placement -verbose
global_connect

flow_save place
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
