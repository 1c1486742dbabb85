# Chain stitching of the top's own registers (chains 8 and 9); the flop swap is the shared one

# Stitch the scan flops into chains by placement: the flops are cut into
# equal shares by x, each snaking through its share by rows of 5 um. The
# chains are inverting (QN to SI), which the shift test allows for. A chain
# must not end on a synchronizer's first stage, so such a flop is moved up.
proc top_scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set chain_count [expr {[llength $chains] / 2}]
  set share [expr {($count + $chain_count - 1) / $chain_count}]
  set band [expr {5 * [$block getDbUnitsPerMicron]}]
  set index 0
  foreach {scan_in scan_out} $chains {
    set members [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    incr index
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    # In shift both clock muxes pass scan_clk_g0, but the ring tree is much
    # shorter than the core tree, so a link from a ring flop into a core
    # flop is a hold path of about the difference. Core flops therefore come
    # first and ring flops last in every chain: the one link between them
    # runs from the late tree to the early one.
    set core {}
    set ring {}
    foreach entry $ordered {
      set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
      if {$clock_net ne "NULL" && [$clock_net getName] eq "clk_ring"} {
        lappend ring $entry
      } else {
        lappend core $entry
      }
    }
    set ordered [concat $core $ring]
    if {[string match *sync_meta_q* [[lindex $ordered end 0] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }

    # A chain with ring flops ends on a ring stage register, the one
    # crossing into scan_out that the sign-off configuration names. Left to
    # placement, it ended on a ring node shadow register in the closure
    # trials.
    if {[llength $ring] && ![string match stage_data* [[lindex $ordered end 0] getName]]} {
      for {set position [expr {[llength $ordered] - 1}]} {$position >= 0} {incr position -1} {
        if {[string match stage_data* [[lindex $ordered $position 0] getName]]} {
          set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
          break
        }
      }
    }
    set last [lindex $ordered end 0]
    set previous [$block findNet $scan_in]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $previous
    }
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous
      }
    }
    # the port was tied low in the RTL: take it off the tie and onto the chain
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
    }
    $port connect $previous
    puts "scan: chain $scan_in -> $scan_out, [llength $ordered] flops ([llength $ring] on the ring clock), ends at [$last getName]"
  }
}

# scan_en tree
# The resizer gave scan_en a chain of large buffers, each driving loads
# spread along the spine, and the far enable pins saw up to 351 ps of slew
# after extraction (run T14). The tree is built here from the port down,
# once the first placement has put the flops in place. The enable pins are
# cut by halves along the longer side into regions of at most 24 pins and
# 30 um, each driven by its own buffer, and the buffers of each level are
# grouped again by eight until the port drives at most eight.
proc top_enable_regions {sinks max_count max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_count && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [top_enable_regions [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [top_enable_regions [lrange $sorted $half end] $max_count $max_span]]
}

proc top_scan_enable_tree {port} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set trunk [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set level 0
  set settings {{BUFx4f_ASAP7_75t_L 24 30} {BUFx12f_ASAP7_75t_L 8 100000}}
  while {[llength [set loads [get_pins -of_objects $trunk -filter "direction==input"]]] > 8} {
    lassign [lindex $settings [expr {min($level, 1)}]] cell max_count max_span
    set sinks {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $pin $x $y]
    }
    set regions [top_enable_regions $sinks $max_count [expr {$max_span * $dbu}]]
    set index 0
    foreach region $regions {
      set x [expr {[::tcl::mathop::+ {*}[lmap sink $region {lindex $sink 1}]] / double([llength $region]) / $dbu}]
      set y [expr {[::tcl::mathop::+ {*}[lmap sink $region {lindex $sink 2}]] / double([llength $region]) / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins [lmap sink $region {lindex $sink 0}] -location [list $x $y] \
        -buffer_name scan_en_tree${level}_$index -net_name scan_en_tree${level}_net$index
      incr index
    }
    puts "scan_en tree: level $level, [llength $loads] loads in $index regions on $cell"
    incr level
  }
}

# Chains 8 and 9 stitched again once the tree is built
# Stitched by placement alone, a link could join two flops whose clock
# paths part near the root, and the timer's 5% derates on the parted
# stretch (about 400 ps of tree) turned every such link into a hold miss in
# both modes. The top's core flops are therefore chained in the order of a
# walk down the built tree: the flops of one leaf follow each other, then
# those of the leaf's siblings, so that each link shares all or most of its
# clock path. At each branch the later subtree comes first, and within a
# leaf the later flop, so that a link runs from a later clock into an
# earlier one. The walk is cut into two chains of equal length, the ring
# flops last on the first. Buffers that served only the old links are
# removed.
proc top_scan_restitch {chains arrivals} {
  set block [ord::get_db_block]
  set walks {}
  set members {}
  foreach {scan_in scan_out} $chains {
    set walk [top_scan_chain_walk $scan_in $scan_out]
    lappend walks $walk
    lappend members {*}[lindex $walk 2]
  }
  # The port buffers in front of each chain's first SI would be left
  # driving nothing for a moment, and must stay.
  set keep {}
  foreach walk $walks {
    set net [lindex $walk 0]
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend keep $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  top_remove_dangling_buffers $keep

  set core [top_clock_tree_order [$block findNet clk_core] $arrivals]
  set ring [top_clock_tree_order [$block findNet clk_ring] $arrivals]
  if {[llength $core] + [llength $ring] != [llength $members]} {
    error "scan: the clock trees reach [expr {[llength $core] + [llength $ring]}] flops, the chains hold [llength $members]"
  }
  set first [expr {([llength $core] - [llength $ring]) / 2}]
  set orders [list [concat [lrange $core 0 [expr {$first - 1}]] $ring] [lrange $core $first end]]

  foreach {scan_in scan_out} $chains walk $walks ordered $orders {
    lassign $walk head tail
    if {[string match *sync_meta_q* [[lindex $ordered end] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }
    # A chain with ring flops ends on a ring stage register, the one
    # crossing into scan_out that the sign-off configuration names.
    if {[llength $ring] && [lsearch -exact $ordered [lindex $ring 0]] >= 0
        && ![string match stage_data* [[lindex $ordered end] getName]]} {
      for {set position [expr {[llength $ordered] - 1}]} {$position >= 0} {incr position -1} {
        if {[string match stage_data* [[lindex $ordered $position] getName]]} {
          set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
          break
        }
      }
    }
    set previous $head
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "scan: chain $scan_in -> $scan_out stitched again, [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
  }

  # each chain walked again from its port
  set total 0
  foreach {scan_in scan_out} $chains {
    set members [lindex [top_scan_chain_walk $scan_in $scan_out] 2]
    incr total [llength $members]
  }
  if {$total != [llength $core] + [llength $ring]} {
    error "scan: the chains reach $total flops from their ports, [expr {[llength $core] + [llength $ring]}] were stitched"
  }
}

# The flops below a clock net in the order of a walk down its tree: at
# each net the flops in order of falling clock arrival, then the subtrees
# of its buffers in order of their latest arrival.
proc top_clock_tree_order {net arrivals} {
  set flops {}
  set subtrees {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst [dict get $arrivals [$inst getName]]]
    } elseif {([string match BUF* $master] || [string match INV* $master])
              && [[$inst findITerm Y] getNet] ne "NULL"} {
      set order [top_clock_tree_order [[$inst findITerm Y] getNet] $arrivals]
      if {[llength $order]} {
        set latest [tcl::mathfunc::max {*}[lmap flop $order {dict get $arrivals [$flop getName]}]]
        lappend subtrees [list $order $latest]
      }
    }
  }
  set result [lmap entry [lsort -real -decreasing -index 1 $flops] {lindex $entry 0}]
  foreach entry [lsort -real -decreasing -index 1 $subtrees] {
    lappend result {*}[lindex $entry 0]
  }
  return $result
}

# The chain from a scan_in port: the net that reaches the first SI through
# the port's buffers, the pin that the last QN reaches (the scan_out port's
# buffer input, or the port), and the flops in order.
proc top_scan_chain_walk {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    error "scan chain $scan_in: the port has no net"
  }
  set head {}
  set members {}
  set limit 100000
  while {[incr limit -1] > 0} {
    set next [top_scan_next_si $net]
    if {$next eq ""} {
      break
    }
    lassign $next si_net inst
    if {$head eq ""} {
      set head $si_net
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  # the tail: scan_out's port, or the input of its driving buffers
  set port [$block findBTerm $scan_out]
  set tail $port
  set out_net [$port getNet]
  while {1} {
    set driver {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set out_net [$tail getNet]
  }
  if {![llength $members] || $out_net ne [[[lindex $members end] findITerm QN] getNet]} {
    error "scan chain $scan_in: the walk did not end at $scan_out"
  }
  return [list $head $tail $members]
}

# the next flop's SI on a net, directly or behind buffers: {net inst}
proc top_scan_next_si {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list $net [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set found [top_scan_next_si [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# buffers left driving nothing, removed until none is, but those kept
proc top_remove_dangling_buffers {keep} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $keep $inst] >= 0} {
        continue
      }
      # The tree builder's dummy loads have no output net and stay.
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      break
    }
    foreach inst $found {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts "scan: $removed buffers of the old links removed"
}
