# Procs shared by the partition and top flows

# kit and macro views of the corners in flow_corners
proc flow_read_views {} {
  foreach lef $::flow_lefs {
    read_lef $lef
  }
  flow_read_libs
}

proc flow_read_libs {} {
  if {[llength $::flow_corners] == 1} {
    foreach lib [dict get $::flow_corner_libs $::flow_corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib [dict get $::flow_corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_load {stage} {
  flow_read_libs
  read_db $::build_dir/$stage/$::design.odb
}

proc flow_save {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
}

# Any STA warning while the SDC is read (a name that matches nothing, an
# unknown object) stops the run, because sign-off fails the same SDC.
proc flow_read_sdc {sdc} {
  tee -variable sdc_log -quiet "read_sdc $sdc"
  puts $sdc_log
  set bad {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|error|not found|no match} $line]} {
      lappend bad $line
    }
  }
  if {[llength $bad]} {
    error "SDC $sdc: [llength $bad] warnings while reading:\n[join $bad \n]"
  }
}

proc flow_report {dir name command} {
  file mkdir $dir
  tee -file $dir/$name.rpt -quiet $command
}

# worst slack of each capturing clock, for max or min paths
proc flow_clock_slacks {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  return $worst
}

# Cell flipping for wire length, in place of optimize_mirroring
# optimize_mirroring visits its candidates in the order of a hash table keyed
# by the nets' memory addresses, so two runs of one database can flip
# different cells (the partitions of runs T13 and T18 against T15 to T19).
# This pass keeps its rule: a cell on the edge of one of its nets' boxes is
# flipped about its y axis when that makes its nets no longer. The nets are
# visited longest first, ties by name, so the result repeats.
proc flow_mirror_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set ::mirror_box($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend nets [list $net [$net getName] [expr {[$box dx] + [$box dy]}]]
  }
  set nets [lsort -integer -decreasing -index 2 [lsort -index 1 $nets]]

  # candidates: a pin on the edge of its net's box
  set candidates {}
  foreach entry $nets {
    set net [lindex $entry 0]
    lassign $::mirror_box($net) x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  set flipped {R0 MY MY R0 MX R180 R180 MX}
  set before [flow_wire_length]
  set count 0
  foreach inst $candidates {
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists ::mirror_box($net)] && [lsearch -exact $inst_nets $net] < 0} {
        lappend inst_nets $net
      }
    }
    set old 0
    foreach net $inst_nets {
      lassign $::mirror_box($net) x0 y0 x1 y1
      incr old [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped $orient]
    set new 0
    set boxes {}
    foreach net $inst_nets {
      set box [$net getTermBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr new [expr {[$box dx] + [$box dy]}]
    }
    if {$new > $old} {
      $inst setLocationOrient $orient
    } else {
      foreach net $inst_nets box $boxes {
        set ::mirror_box($net) $box
      }
      incr count
    }
  }
  array unset ::mirror_box
  puts [format "mirror: %d of %d candidates flipped, wire length %.1f to %.1f um" $count [llength $candidates] \
    $before [flow_wire_length]]
}

# half-perimeter wire length of the signal nets (um)
proc flow_wire_length {} {
  set block [ord::get_db_block]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set box [$net getTermBBox]
    incr total [expr {[$box dx] + [$box dy]}]
  }
  return [expr {double($total) / [$block getDbUnitsPerMicron]}]
}
