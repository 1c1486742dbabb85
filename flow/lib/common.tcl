# Procs shared by the partition and top flows

# kit and macro views, slow corner
proc flow_read_views {} {
  foreach lef $::flow_lefs {
    read_lef $lef
  }
  flow_read_libs
}

proc flow_read_libs {} {
  foreach lib $::flow_libs {
    read_liberty $lib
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

# The legalizer keeps ungrouped cells out of every region, and repair and
# clock buffers join no group, so each new cell joins the group of the
# region it was put in before legalization. One left over an SRAM or its
# halo, west of the port region, joins the nearest region, because the
# corridor rows there are too few to take it.
proc flow_join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  set east 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $east} {
      continue
    }
    set nearest {}
    set distance {}
    foreach item $boxes {
      lassign $item x0 y0 x1 y1 group
      set gap [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
      if {$distance eq "" || $gap < $distance} {
        set nearest $group
        set distance $gap
      }
    }
    $nearest addInst $inst
    incr count
  }
  puts "flow_join_regions: $count cells joined a region"
}
