# Scan insertion on the database: flop swap after floorplan, stitching by placement

# Swap every DFFHQN for its SDFH twin of the same drive and Vt. SDFH has only
# QN, as DFFHQN does, so the function keeps its polarity and the chains
# invert at every stage.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  puts "scan_swap: $count flops"
  return $count
}

proc scan_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain: out along the upper half from the spine edge in strips,
# back along the lower half, so both chain ends sit near the spine edge.
proc scan_order {flops strip} {
  set upper {}
  set lower {}
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [scan_center $flop] 1]
  }
  set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set column [expr {$x / $strip}]
    if {$y >= $middle} {
      lappend upper [list [expr {-$column}] [expr {$column % 2 ? $y : -$y}] $flop]
    } else {
      lappend lower [list $column [expr {$column % 2 ? $y : -$y}] $flop]
    }
  }
  set order {}
  foreach group [list $upper $lower] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Stitch the scan flops into chains split by x: chain 0 takes the eastern
# half and chain 1 the western. A chain never ends on a synchronizer's first
# stage, whose output must feed only the second.
proc scan_stitch {chains in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [scan_center $inst] 0] $inst]
    }
  }
  set flops [lsort -integer -decreasing -index 0 $flops]
  set size [expr {([llength $flops] + $chains - 1) / $chains}]
  set strip [expr {4 * [$block getDbUnitsPerMicron]}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    foreach item [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lappend members [lindex $item 1]
    }
    set order [scan_order $members $strip]
    set last [lindex $order end]
    if {[string match *sync_meta_q* [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_port}_$chain"]
      $in_term connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [scan_net $flop QN]
    }

    # The RTL ties the chain outputs low; the tie goes once nothing uses it.
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts "scan_stitch: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
