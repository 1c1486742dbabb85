# atu_top route repair of one stage's database (TOP_REPAIR_FROM, by
# default the routed one) into another (TOP_REPAIR_TO, by default eco)
source [file dirname [info script]]/setup.tcl

set from_stage [expr {[info exists ::env(TOP_REPAIR_FROM)] ? $::env(TOP_REPAIR_FROM) : "route"}]
set to_stage [expr {[info exists ::env(TOP_REPAIR_TO)] ? $::env(TOP_REPAIR_TO) : "eco"}]
flow_load $from_stage
set out_dir $build_dir/$to_stage
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The detailed router's last violations sit at the spine's M2-M5 via stacks
# under the straps, between dense AO222 cells (run T7). The signal nets in
# each violation and those of the cells next to it lose their wires and are
# routed again, with every other wire kept as an obstacle.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route repair: net $name from the router's report is not in the database"
  }
  return $net
}

proc repairable {net} {
  set type [$net getSigType]
  return [expr {$type ne "POWER" && $type ne "GROUND" && $type ne "CLOCK"}]
}

# signal nets with a wire within margin of any box (database units)
proc nets_near {boxes margin} {
  set found {}
  set decoder [odb::new_dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![repairable $net]} {
      continue
    }
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set previous {}
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      set point [$decoder getPoint]
      if {$previous eq ""} {
        set previous $point
      }
      set x0 [expr {min([lindex $point 0], [lindex $previous 0]) - $margin}]
      set x1 [expr {max([lindex $point 0], [lindex $previous 0]) + $margin}]
      set y0 [expr {min([lindex $point 1], [lindex $previous 1]) - $margin}]
      set y1 [expr {max([lindex $point 1], [lindex $previous 1]) + $margin}]
      set previous $point
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
          dict set found [$net getName] $net
          break
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

# Missing grid vias on the south edge rail go in first, and every wire that
# they now touch is routed again with the violations below.
set edge_boxes {}
foreach box [top_edge_rail_vias] {
  if {[lindex $box 2] - [lindex $box 0] <= 200} {
    lappend edge_boxes $box
  }
}
set nets [nets_near $edge_boxes 50]
puts "route repair: [llength $edge_boxes] via shapes added on the south edge rail, [dict size $nets] nets beside them"

set boxes {}
set unrepairable 0
set report [open $build_dir/$from_stage/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set found 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [find_net $name]
      if {[repairable $net]} {
        dict set nets [$net getName] $net
        set found 1
      }
    }
    if {!$found} {
      puts "route repair: no signal net in violation: $sources"
      incr unrepairable
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}
close $report
puts "route repair: [llength $boxes] violations in the routed database, [dict size $nets] nets named, $unrepairable with no signal net"

# neighbours within 0.3 um of each violation
set reach [expr {round(0.3 * $dbu)}]
foreach box $boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $x0 - $reach || [$bbox xMin] > $x1 + $reach
        || [$bbox yMax] < $y0 - $reach || [$bbox yMin] > $y1 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [repairable $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "route repair: [dict size $nets] nets routed again"

if {[dict size $nets] > 0} {
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  remove_fillers
  top_route_adjustments
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 20 -verbose 1
  filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
  global_connect
  check_placement
} else {
  close [open $out_dir/drc.rpt w]
}

flow_save $to_stage
