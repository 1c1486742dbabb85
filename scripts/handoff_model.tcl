# A hand-off Liberty model (HANDOFF_LIB for max analysis, HANDOFF_EARLY_LIB
# for min analysis, cell HANDOFF_CELL) alone in a wrapper of its own ports,
# timed in OpenSTA against HANDOFF_SDC at HANDOFF_CORNER; the worst path to
# every endpoint goes to HANDOFF_OUT.
set lib $::env(HANDOFF_LIB)
set early_lib $::env(HANDOFF_EARLY_LIB)
set cell_name $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

proc fail {message} {
  puts "HANDOFF FAIL model $::cell_name $::corner: $message"
  exit 1
}

# kit cells for the SDC's drivers and derates
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs \
    $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $kit/fakeregfile_128x64.lib
foreach file [concat $libs [list $lib $early_lib $sdc]] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}
foreach file $libs {
  if {[catch {read_liberty $file} message]} {
    fail "read_liberty $file: $message"
  }
}
foreach {side file} [list -max $lib -min $early_lib] {
  sta::redirect_string_begin
  set failed [catch {read_liberty $side $file} message]
  set log [sta::redirect_string_end]
  if {$failed || [regexp -nocase {warning|error} $log]} {
    fail "read_liberty $side $file: $message $log"
  }
}
set cell [lindex [get_lib_cells -quiet */$cell_name] 0]
if {$cell eq ""} {
  fail "$lib has no cell $cell_name"
}

# wrapper netlist
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to
    set range "\[$from:$to\] "
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper [file rootname $out].v
set handle [open $wrapper w]
puts $handle "module ${cell_name}_model ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $cell_name u_model (\n[join $connections ",\n"]\n  );\nendmodule"
close $handle
read_verilog $wrapper
link_design ${cell_name}_model

# at_mean_arrival finds no register but the model itself, so the SDC's
# budgets count from the clock's arrival at the model's own clock pin.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$failed || [regexp -nocase {warning|error|not found|no match} $log]} {
  fail "read_sdc $sdc: $message $log"
}
set_propagated_clock [all_clocks]

set handle [open $out w]
puts $handle "# reference\tclock\tpin\tearly_ps\tlate_ps"
puts $handle "# path\tside\tstart\tend\tstart_clock\tend_clock\tstart_port\tend_port\tslack_ps"

# the pins that the budgets count from
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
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
  puts $handle [join [list reference $clock $name {*}$times] \t]
}

# worst path to each endpoint, as sign-off lists them
set count 0
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    puts $handle [join [list path $side [get_full_name $start] [get_full_name $end] {*}$clocks \
      [$start is_top_level_port] [$end is_top_level_port] [format %.3f [get_property $path slack]]] \t]
    incr count
  }
}

close $handle
if {$count == 0} {
  fail "no timing paths"
}
puts "HANDOFF model $cell_name $corner: $count endpoints in $out"
