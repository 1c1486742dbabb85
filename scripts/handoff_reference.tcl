# Early and late clock arrival at the registers that sign-off's port budgets
# count from (the reference rows of HANDOFF_SIGNOFF_TSV), on the final
# database of HANDOFF_LEVEL with HANDOFF_SPEF and the level's func SDC, read
# as sign-off reads them. One corner a session; the rows go to HANDOFF_OUT.
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
source flow/$level/setup.tcl
file mkdir [file dirname $out]

proc fail {message} {
  puts "HANDOFF FAIL reference $::level: $message"
  exit 1
}

set references {}
set handle [open $::env(HANDOFF_SIGNOFF_TSV)]
foreach line [split [read $handle] \n] {
  set words [split $line \t]
  if {[lindex $words 0] eq "reference"} {
    lappend references [lrange $words 1 3]
  }
}
close $handle
if {![llength $references]} {
  fail "no reference rows in $::env(HANDOFF_SIGNOFF_TSV)"
}

flow_load final
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
flow_read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The SDC's set_load is timed wrongly until the parasitics are read again,
# as sign-off does.
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max

set handle [open $out w]
puts $handle "# clock\tpin\tearly_ps\tlate_ps\tmean_ps\tsignoff_mean_ps"
foreach reference $references {
  lassign $reference clock name signoff_mean
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [lmap {key time} [::clock_arrival::edges $vertex rise $side] {
      expr {[lindex $key 0] eq $clock ? $time * 1e12 : [continue]}
    }]
    if {[llength $found] != 1} {
      fail "$clock reaches $name [llength $found] times as $side"
    }
    lappend times [format %.3f [lindex $found 0]]
  }
  set mean [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise] $clock]] 0]
  puts $handle [join [list $clock $name {*}$times [format %.3f [expr {$mean * 1e12}]] \
    [format %.3f [expr {$signoff_mean * 1e3}]]] \t]
}
close $handle
puts "HANDOFF reference $level: [llength $references] clocks in $out"
