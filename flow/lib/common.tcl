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
