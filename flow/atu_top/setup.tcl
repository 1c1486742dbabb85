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

# The south pins are on M5 like the power grid's straps, which reach the die
# edge: each strap's span at the south edge, widened by 0.15 um for the M5
# spacing, as {low high} in um.
proc top_south_strap_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > 0} {
          continue
        }
        lappend spans [list [expr {[$box xMin] / double($dbu) - 0.15}] [expr {[$box xMax] / double($dbu) + 0.15}]]
      }
    }
  }
  return [lsort -real -index 0 $spans]
}

# pdngen leaves out every via on the bottom row's VSS rail, which the die's
# south edge runs along, so that row's cells reach no strap (signoff grid
# check on the globally routed top of run T7: 417 pins cut off). The M1-M2
# vias and each strap's M2-M5 stack are copied from the net's next rail up.
# Returns the boxes added, in database units.
proc top_edge_rail_vias {} {
  set block [ord::get_db_block]
  set added {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend shapes $box
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} {
          lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {$layer eq "M5" && [$box yMin] <= 0} {
          lappend straps $box
        }
      }
    }
    set rails [lsort -integer -unique $rails]
    if {[llength $rails] < 2 || [lindex $rails 0] > 0} {
      continue
    }
    set edge [lindex $rails 0]
    set template [lindex $rails 1]
    set shift [expr {$edge - $template}]
    set present 0
    set rail_vias {}
    foreach box $shapes {
      if {![$box isVia] || [[[$box getBlockVia] getBottomLayer] getName] ne "M1"} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle == $edge} {
        set present 1
      } elseif {$middle == $template} {
        lappend rail_vias $box
      }
    }
    if {!$present && [llength $rail_vias]} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach box $rail_vias {
        set origin [$box getViaXY]
        odb::dbSBox_create $swire [$box getBlockVia] [lindex $origin 0] [expr {[lindex $origin 1] + $shift}] [$box getWireShapeType]
        lappend added [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
      }
    }
    foreach strap $straps {
      set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
      set stack {}
      set present 0
      foreach box $shapes {
        if {$box eq $strap || ([$box xMin] + [$box xMax]) / 2 != $centre} {
          continue
        }
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle == $edge} {
          set present 1
        } elseif {$middle == $template} {
          lappend stack $box
        }
      }
      if {$present || [llength $stack] == 0} {
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach box $stack {
        if {[$box isVia]} {
          set origin [$box getViaXY]
          odb::dbSBox_create $swire [$box getBlockVia] [lindex $origin 0] [expr {[lindex $origin 1] + $shift}] [$box getWireShapeType]
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
            [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
        }
        lappend added [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
      }
    }
  }
  return $added
}

# Pin placement with the straps' spans left out, in the floorplan and again
# after the first global placement.
proc top_place_pins {} {
  set excludes {}
  foreach span [top_south_strap_spans] {
    lappend excludes -exclude bottom:[format %.3f [lindex $span 0]]-[format %.3f [lindex $span 1]]
  }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1 {*}$excludes
}

# A wire that changes between M5 and M7 needs an M6 landing, which the
# fill-bus bands forbid. The global router counts no via against a layer's
# room, so it put such changes in the spine's band rows, and detailed routing
# was left with about 90 shorts against the band (run T5). M7 gets no room
# over the spine in the band rows (one micron more on every side): wires there
# run on M3 and M5, or on M7 over the partitions.
proc spine_band_adjustments {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west_edge 0
  set east_edge [[$block getDieArea] xMax]
  set middle [expr {$east_edge / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atu_part"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    set y_low [expr {max(0, [$box yMin] - $dbu)}]
    set y_high [expr {[$box yMax] + $dbu}]
    set_global_routing_region_adjustment \
      [list [expr {double($west_edge - $dbu) / $dbu}] [expr {double($y_low) / $dbu}] \
        [expr {double($east_edge + $dbu) / $dbu}] [expr {double($y_high) / $dbu}]] \
      -layer M7 -adjustment 1.0
    puts [format "spine band: M7 closed over x %.2f-%.2f, y %.2f-%.2f" \
      [expr {double($west_edge - $dbu) / $dbu}] [expr {double($east_edge + $dbu) / $dbu}] \
      [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
  }
}

# The spine's M2 and M3 carry the crossbars' pin access; the partitions
# are open to the top on M7 only, and M6 stays out of the fill-bus bands.
# The ECO stages route incrementally with the same room. Without it, the
# shift session of the timing ECO ended on an M6 short against the band in
# the spine on run T14's database.
proc top_route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4-$::max_layer 0.1
  spine_band_adjustments
}

# Registers of clk on a path from or to a data port: the lane request entry
# registers, the response registers and the accept report (1,972 in all).
# The sign-off's port skew is taken over these.
proc top_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[regexp {^(clk|ring_clk|scan_clk_g\d|scan_en|rst_n|ring_rst_n|scan_in.*|scan_out.*)$} [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [get_name [get_property $path endpoint_clock]] eq "clk"} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port] && [get_name [get_property $path startpoint_clock]] eq "clk"} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [lsort [dict keys $registers]]
}

# Clock arrival at each port register, the mean of the early and late
# arrivals as the sign-off takes it, and the largest distance from the mean
# over all of them (ps). Needs propagated clocks and parasitics.
proc top_port_skew_report {dir registers} {
  set arrivals {}
  foreach register $registers {
    set pin [get_pins $register/CLK]
    lappend arrivals [list $register [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
  }
  set values [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst {}
  set spread 0.0
  set over 0
  foreach entry $arrivals {
    set distance [expr {abs([lindex $entry 1] - $mean)}]
    if {$distance > $spread} {
      set spread $distance
      set worst [lindex $entry 0]
    }
    if {$distance > 40} {
      incr over
    }
  }
  file mkdir $dir
  set out [open $dir/port_skew.rpt w]
  puts $out [format "port registers %d, mean %.1f, earliest %.1f, latest %.1f, skew %.1f at %s, %d over 40 ps" \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $worst $over]
  foreach entry [lsort -real -index 1 $arrivals] {
    puts $out [format "%8.1f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  close $out
  puts [format "port skew: %d registers, mean %.1f ps, skew %.1f ps at %s, %d over 40 ps" \
    [llength $values] $mean $spread $worst $over]
  return $spread
}

# clock arrival at a register's clock pin, the mean of the early and late
# arrivals (ps); with one corner loaded
proc top_clock_arrival {register} {
  set pin [get_pins $register/CLK]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Port register balance
# The tree builder balances the whole spine and not the port registers
# among themselves. With sink clustering, 17 entry registers of run T18's
# tree came 125 ps after the others (clkbuf_leaf_278, 100 um from its
# branch); without it the spread was still 18 and 28 ps on the two partition
# layouts of run T21. A port register further than the tolerance from the
# median moves to the nearest leaf whose port registers all lie within half
# of it, at most six more a leaf. The moved registers hang from a copy of
# that leaf's buffer on the same input net, placed at their centroid, since
# a leaf that took six more
# flops from up to 30 um away reached 74 ps of clock slew at TT against 60
# (run T26). Returns the number moved.
proc top_balance_port_registers {registers tolerance} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach register $registers {
    dict set arrivals $register [top_clock_arrival $register]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]

  # leaves by their port registers' arrivals
  set leaf_low {}
  set leaf_high {}
  dict for {register arrival} $arrivals {
    set net [[sta::sta_to_db_pin [get_pins $register/CLK]] getNet]
    if {![dict exists $leaf_low $net] || $arrival < [dict get $leaf_low $net]} {
      dict set leaf_low $net $arrival
    }
    if {![dict exists $leaf_high $net] || $arrival > [dict get $leaf_high $net]} {
      dict set leaf_high $net $arrival
    }
  }
  set targets {}
  dict for {net low} $leaf_low {
    if {$low >= $median - $tolerance / 2.0 && [dict get $leaf_high $net] <= $median + $tolerance / 2.0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne ""} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lassign [$driver getAvgXY] found x y
          lappend targets [list $net $x $y [$input getNet]]
        }
      }
    }
  }

  set moved 0
  set added {}
  set copies {}
  dict for {register arrival} $arrivals {
    if {abs($arrival - $median) <= $tolerance} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin [get_pins $register/CLK]]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach target $targets {
      lassign $target net tx ty input_net
      if {[dict exists $added $net] && [dict get $added $net] >= 6} {
        continue
      }
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $target
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best net tx ty input_net
    $clock_pin disconnect
    $clock_pin connect $input_net
    dict incr added $net
    dict lappend copies $net [list $register $tx $ty]
    incr moved
  }

  # one copy of the leaf buffer for the registers moved to each leaf
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  set count [llength [get_cells -quiet port_balance_buffer*]]
  dict for {net entries} $copies {
    set pins [lmap entry $entries {get_pins [lindex $entry 0]/CLK}]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set cx [expr {$sum_x / [llength $pins] / $dbu}]
    set cy [expr {$sum_y / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
      -buffer_name port_balance_buffer$count -net_name port_balance_net$count
    incr count
  }
  detailed_placement
  puts [format "port balance: median %.1f ps, %d registers moved to copies of %d leaves, %d leaves in the band" \
    $median $moved [dict size $added] [llength $targets]]
  return $moved
}

# Late branches of the core tree
# The tree builder's topology changes with small moves of the sinks. On one
# placement both level 2 branch points of clk_core fell in the south half,
# and the fences beside the level 2 and 3 partitions hung from a level 4
# buffer 130 um south of them through the repeaters that repair_clock_nets
# adds, 110 ps after the port registers (run T25, layout B). Each repeater
# chain whose flops come later than the median by more than the tolerance
# is driven instead from one of its driver's ancestors, the nearest first,
# and the move is kept if it brings the chain's latest flop nearer the
# median without taking its earliest under it by more than the tolerance.
proc top_tree_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend flops {*}[top_tree_flops [$out getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

proc top_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc top_flop_arrivals {flops} {
  set values {}
  foreach flop $flops {
    lappend values [top_clock_arrival $flop]
  }
  return $values
}

proc top_retap_late_branches {median tolerance} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|max_length)\d+$} [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver [top_tree_driver $net]
    if {$driver eq "" || [regexp {^(wire|max_length)\d+$} [$driver getName]]} {
      continue
    }
    set flops [top_tree_flops [[$inst findITerm Y] getNet]]
    if {[llength $flops] == 0} {
      continue
    }
    set values [top_flop_arrivals $flops]
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest - $median <= $tolerance} {
      continue
    }

    # ancestors of the driver, nearest first
    lassign [$input getAvgXY] found x y
    set ancestors {}
    set node $driver
    while {$node ne ""} {
      set node_input [$node findITerm A]
      if {$node_input eq "NULL" || [$node_input getNet] eq "NULL"} {
        break
      }
      set parent_net [$node_input getNet]
      set parent [top_tree_driver $parent_net]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
      lassign [[$parent findITerm Y] getAvgXY] found px py
      lappend ancestors [list [expr {abs($px - $x) + abs($py - $y)}] $parent_net]
      set node $parent
    }

    set best_net $net
    set best_latest $latest
    foreach candidate [lsort -integer -index 0 $ancestors] {
      set candidate_net [lindex $candidate 1]
      $input disconnect
      $input connect $candidate_net
      estimate_parasitics -placement
      set values [top_flop_arrivals $flops]
      set new_latest [tcl::mathfunc::max {*}$values]
      set new_earliest [tcl::mathfunc::min {*}$values]
      if {abs($new_latest - $median) < abs($best_latest - $median) && $new_earliest >= $median - $tolerance} {
        set best_net $candidate_net
        set best_latest $new_latest
      }
      $input disconnect
      $input connect $net
    }
    if {$best_net ne $net} {
      $input disconnect
      $input connect $best_net
      incr moved
    }
    estimate_parasitics -placement
    puts [format "tree: %s drove %d flops up to %.1f ps, now from %s, up to %.1f ps" \
      [$inst getName] [llength $flops] $latest [[top_tree_driver $best_net] getName] $best_latest]
  }
  return $moved
}

# Clock buffer drive
# Every buffer on a clock net whose loads see more than the limit (ps, at
# the corner loaded) becomes an x24. Returns the number replaced.
proc top_upsize_clock_buffers {limit} {
  set resized 0
  foreach cell [get_cells -quiet {clkbuf_* wire* max_length* port_balance_buffer*}] {
    set master [get_property $cell ref_name]
    if {![string match BUFx* $master] || $master eq "BUFx24_ASAP7_75t_L"} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      replace_cell $cell BUFx24_ASAP7_75t_L
      incr resized
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return $resized
}
