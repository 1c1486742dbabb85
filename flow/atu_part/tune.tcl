# atu_part hold ECO on the routed database in shift mode: repair against the
# extracted parasitics, then only the changed nets routed again
source [file dirname [info script]]/setup.tcl

set out_dir $build_dir/tune
file mkdir $out_dir
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}

flow_load route
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_touch [get_cells {u_clk_mux_*}]

# fillers out and the router's incremental mode on, before any parasitics
remove_fillers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2
set_macro_extension 2
global_route -start_incremental

# Changed nets get the placement estimate, every other net keeps the
# extracted parasitics.
set ::env(PART_EXTRACT_STAGE) route
set ::env(PART_EXTRACT_SPEF) $out_dir/before.spef
exec openroad -exit -no_init -threads $::env(THREADS) $flow_dir/extract.tcl > $out_dir/extract.log 2>@1
estimate_parasitics -placement
foreach flow_corner $flow_corners {
  read_spef -corner $flow_corner $out_dir/before.spef
}
set ::clock_tree_built 1
flow_read_sdc $shift_sdc
set_propagated_clock [all_clocks]

proc tune_summary {name} {
  tee -file $::out_dir/$name.rpt -quiet {report_worst_slack -max}
  tee -file $::out_dir/$name.rpt -append -quiet {report_worst_slack -min}
  tee -file $::out_dir/$name.rpt -append -quiet {report_tns}
}
tune_summary before

# cells before the repair
set before {}
set status {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# The detailed route moves a few shift-mode hold paths under the margin
# that the global step left (run T39: a chain link at -10.8 ps and a
# req_data input at -5.3 ps in sign-off). Untouched cells are locked while
# the new ones are legalized, so few nets need routing again.
repair_timing -hold -hold_margin 5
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

# every net of a new, resized or moved cell loses its wires
set dirty {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
# A net whose pin the router found without access in an earlier attempt
# (see below) loses its wires too.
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

# The router computes pin access only for the nets without wires, and stops
# with DRT-1231 when it rips up an untouched net whose pin then has none
# (as in the top's ECO). That net goes to the access file and the stage
# stops, to be run again from the start by make.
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

filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}
global_connect
check_placement
flow_save tune
