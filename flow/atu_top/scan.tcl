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
