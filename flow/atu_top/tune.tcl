# atu_top timing ECO on the repaired routing, one mode a session
# (TOP_TUNE_MODE): repair against the extracted parasitics, then only the
# changed nets routed again. The functional session repairs slew, setup and
# hold on the route-repaired database, the shift session hold on its result.
source [file dirname [info script]]/setup.tcl

set mode $::env(TOP_TUNE_MODE)
set from_stage [dict get {func eco shift tune_func} $mode]
set out_dir $build_dir/tune_$mode
file mkdir $out_dir
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDFL* DFFASRHQN* *_ASAP7_75t_SL}

flow_load $from_stage
top_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The fillers go and the global router follows the netlist from here on,
# before any parasitics are set: the other way round the resizer stopped
# on EST-0104.
remove_fillers
top_route_adjustments
global_route -start_incremental

# Extraction runs in a session of its own (see extract.tcl). Nets that the
# repair changes get the placement estimate, every other net keeps the
# extracted parasitics.
set ::env(TOP_EXTRACT_STAGE) $from_stage
set ::env(TOP_EXTRACT_SPEF) $out_dir/before.spef
exec openroad -exit -no_init -threads $::env(TOP_THREADS) $flow_dir/extract.tcl > $out_dir/extract.log 2>@1
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/before.spef
}

# The SDC sets the port budgets from the mean clock arrival as it is read,
# so it comes after the parasitics, as in sign-off.
set ::clock_tree_built 1
flow_read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]

proc tune_summary {name} {
  top_report $::out_dir $name {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
}
tune_summary before

# instances and their nets before the repair
set before {}
set status {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# The resizer judges a net by its own wire estimate, so a routed net whose
# extracted resistance puts its far loads over the slew limit can pass it
# (net6947 of run T15, 83 loads at up to 0.361 ns against 0.32 ns). Each
# such net's loads are split in two along the longer side of their box,
# each half behind a new buffer at its centre.
proc top_split_slew_nets {} {
  tee -variable report -quiet "report_check_types -max_slew -violators"
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins $pin_name]]
      dict set nets [get_full_name $net] 1
    }
  }
  set count 0
  foreach net_name [dict keys $nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set name [get_full_name $pin]
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend loads [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $loads] < 2} {
      puts "slew split: $net_name has [llength $loads] load, left to the router"
      continue
    }
    set xs [lsort -real [lmap load $loads {lindex $load 1}]]
    set ys [lsort -real [lmap load $loads {lindex $load 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / $dbu}]
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] \
        -load_pins [get_pins [lmap load $group {lindex $load 0}]] -location [list $x $y] \
        -buffer_name slew_split_$count -net_name slew_split_net_$count
    }
    puts "slew split: $net_name, [llength $loads] loads in two halves"
  }
  puts "slew split: [dict size $nets] nets, $count buffers"
}

# repair
# Few endpoints miss after routing, so the repair is kept small. Every cell
# that the repair left alone is locked while the new and resized cells are
# legalized. In run T15 the functional session legalized freely, moved the
# input buffer of lsu_req_data[79] by one row, and timed its rerouted net on
# the placement estimate: the session read +5.0 ps of hold there and
# sign-off read -1.8 ps at FF.
if {$mode eq "func"} {
  # Slew fallback for the few nets that the global step's margin missed:
  # in run T15, the 83 loads of one placement buffer at up to 0.347 ns.
  repair_design -slew_margin 5 -cap_margin 5
  top_split_slew_nets

  # The earlier hold repairs put a delay cell ahead of the fanout of four
  # lane address ports, which also drives the compare logic, and run T30
  # ended at +6.4 ps of setup there. Setup is repaired to 25 ps here, and
  # the hold repair may not take it under 20 ps.
  # Buffers stay: most are hold delay cells, and removing one joins two
  # routed nets, which the incremental global router could not do in run
  # T45 (GRT-0703 at the first setup move).
  repair_timing -setup -setup_margin 25 -max_passes 10 -skip_buffer_removal
  repair_timing -hold -hold_margin 5 -setup_margin 20
} else {
  # The shift misses are a few chain and ring inputs of partitions (run
  # T14), repaired on a database whose functional timing is already met.
  # Freely legalized, a trial on T14 moved cells on 212 nets and the
  # router ended on two violations.
  repair_timing -hold -hold_margin 5
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {200 40}
dict for {name placement} $status {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}
check_placement -verbose
tune_summary repaired

# Every net of a new, resized or moved cell loses its wires.
set dirty {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set dirty [$net getName] $net
    }
  }
}
# A net whose pin the router found without access in an earlier attempt
# of this stage (see below) loses its wires too.
set access_file $out_dir/access_nets.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "tune: net $name of $access_file is not in the database"
    }
    dict set dirty $name $net
  }
  close $handle
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "tune: [dict size $dirty] nets to route again"
global_route -end_incremental

# The router computes pin access only for the nets without wires, and can
# stop with DRT-1231 when it later rips up an untouched net beside a
# violation (runs T9 and T13). That net is written to the access file and
# the stage stops, to be run again from the start by make. Started again
# in the same session, the router routed every net anew (35,142 violations
# at its first iteration in run T13). The pin's name is only in the
# router's log, which is captured for it.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 20 -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $router_log -> pin_name]} {
    error "tune: router stopped: $message"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "tune: instance $inst_name from the router's message is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set handle [open $access_file a]
  puts $handle [$net getName]
  close $handle
  puts "tune: DRT-1231 at $pin_name, net [$net getName] to be routed again from the start"
  exit 3
}

filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
global_connect
check_placement
flow_save tune_$mode
