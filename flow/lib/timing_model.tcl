# Liberty timing models that keep the SDC's derates in their checks

# derates and driving cell as the SDC sets them, recorded for
# flow_write_model. Any form of derate that cannot be replayed on the
# graph's delays stops the run.
proc flow_record_sdc {} {
  set ::flow_derates {}
  set ::flow_driving_cell {}
  rename ::set_timing_derate ::flow_sdc_set_timing_derate
  proc ::set_timing_derate {args} {
    ::flow_sdc_set_timing_derate {*}$args
    set sides {early late}
    set kind ""
    set values {}
    foreach arg $args {
      switch -- $arg {
        -early - -late { set sides [list [string range $arg 1 end]] }
        -cell_delay - -net_delay { set kind [string range $arg 1 end] }
        default {
          if {[string index $arg 0] eq "-"} {
            error "set_timing_derate $args: $arg cannot be carried into a timing model"
          }
          lappend values $arg
        }
      }
    }
    if {$kind eq "" || [llength $values] ni {1 2}} {
      error "set_timing_derate $args: give -cell_delay or -net_delay, a factor and at most one list of library cells"
    }
    lassign $values factor objects
    set names [expr {$objects eq "" ? "*" : {}}]
    foreach object $objects {
      if {[sta::object_type $object] ne "LibertyCell" || $kind ne "cell_delay"} {
        error "set_timing_derate $args: only library cells can take a derate of their own"
      }
      lappend names [get_name $object]
    }
    foreach side $sides {
      foreach name $names {
        dict set ::flow_derates $kind $side $name $factor
      }
    }
  }
  rename ::set_driving_cell ::flow_sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set options [lrange $args 0 end-1]
    if {$::flow_driving_cell ne "" && $::flow_driving_cell ne $options} {
      error "set_driving_cell $args: the model's clock ports need one driving cell, and the SDC also gives $::flow_driving_cell"
    }
    set ::flow_driving_cell $options
    ::flow_sdc_set_driving_cell {*}$args
  }
}

proc flow_derate {kind side type} {
  foreach name [list $type *] {
    if {[dict exists $::flow_derates $kind $side $name]} {
      return [dict get $::flow_derates $kind $side $name]
    }
  }
  return 1.0
}

# out-edge delays of the ports' vertices, as {edge arc min max}
proc flow_port_edges {ports} {
  set scene [sta::cmd_scene]
  set found {}
  foreach port $ports {
    set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      foreach arc [$edge timing_arcs] {
        lappend found [list $edge $arc [$edge arc_delay $arc $scene min] [$edge arc_delay $arc $scene max]]
      }
    }
    $edges finish
  }
  return $found
}

# total capacitance on a port's net, the larger of report_net's two figures
proc flow_port_load {port} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $port]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: [-0-9.e]+-([-0-9.e]+)} $report -> load]} {
    error "report_net gives no total capacitance for [get_full_name $port]"
  }
  return $load
}

# The SDC's driving cell gives each input its drive delay through the net's
# RC (30.0 ps on the top's clk at FF, 27.0 ps on its ring_in_reg[3] at SS),
# and write_timing_model counts it into the model's arcs and checks. A timer
# that reads the model drives the model's pin, a lumped capacitance, again
# (17.2 ps on clk). Left in, that made the top's models up to 16.7 ps
# optimistic on input hold; an undriven clock port made them 5 ps
# optimistic on output hold, since the tree then sees no slew. So every
# input is driven as sign-off drives it, clock ports included, and each
# input's net delays are lowered by the drive delay into its lumped load,
# found with a lumped pi model. The SPEF is read again afterwards.
proc flow_drive_inputs {spef} {
  if {$::flow_driving_cell eq ""} {
    error "the SDC sets no driving cell"
  }
  set data [all_inputs -no_clocks]
  set clocks [lmap port [all_inputs] {expr {$port in $data ? [continue] : $port}}]
  if {![llength $clocks]} {
    error "no clock port"
  }
  sta::set_driving_cell {*}$::flow_driving_cell $clocks
  set ports [all_inputs]
  read_spef $spef
  sta::find_delays
  set driven [flow_port_edges $ports]
  if {![llength $driven]} {
    error "no input drives a net"
  }

  foreach port $ports {
    set load [flow_port_load $port]
    foreach side {-min -max} {
      sta::set_pi_model $side [get_full_name $port] $load 0 0
      foreach item [flow_port_edges [list $port]] {
        sta::set_elmore $side [get_full_name $port] [get_full_name [[lindex $item 0] to_pin]] 0
      }
    }
  }
  sta::find_delays
  set lumped [flow_port_edges $ports]

  read_spef $spef
  sta::find_delays
  set scene [sta::cmd_scene]
  foreach item $driven again [flow_port_edges $ports] drive $lumped {
    lassign $item edge arc min max
    if {[lindex $again 0] ne $edge || [lindex $drive 0] ne $edge
        || abs([lindex $again 2] - $min) > 1e-3 || abs([lindex $again 3] - $max) > 1e-3} {
      error "the inputs' net delays did not return with the SPEF read again"
    }
    sta::set_arc_delay $edge $arc $scene min [expr {$min - [lindex $drive 2]}]
    sta::set_arc_delay $edge $arc $scene max [expr {$max - [lindex $drive 3]}]
  }
  sta::arrivals_invalid
  return [llength $clocks]
}

# Every delay arc of the graph with its kind for the derates and its
# delays, as {edge arc kind type min max}. Setup, hold and pulse width
# checks are left out, because the SDC's derates leave them as they are.
proc flow_delay_arcs {} {
  sta::find_delays
  set scene [sta::cmd_scene]
  set arcs {}
  set vertices [sta::vertex_iterator]
  while {[$vertices has_next]} {
    set edges [[$vertices next] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {[regexp {setup|hold|recovery|removal|width|period|skew|nochange} $role]} {
        continue
      }
      if {$role eq "wire"} {
        set kind net_delay
        set type ""
      } else {
        set kind cell_delay
        set type [[[[$edge from_pin] instance] cell] name]
      }
      foreach arc [$edge timing_arcs] {
        lappend arcs [list $edge $arc $kind $type [$edge arc_delay $arc $scene min] [$edge arc_delay $arc $scene max]]
      }
    }
    $edges finish
  }
  $vertices finish
  if {![llength $arcs]} {
    error "no delay arcs in the timing graph"
  }
  return $arcs
}

# The arcs' delays set for one pass of the model: derated (early on the min
# side, late on the max side) or early (the max side given the min delay,
# so that the model's clock-to-output arcs come from the fastest paths).
proc flow_set_delays {arcs pass} {
  set scene [sta::cmd_scene]
  foreach item $arcs {
    lassign $item edge arc kind type min max
    switch -- $pass {
      derated {
        set min [expr {$min * [flow_derate $kind early $type]}]
        set max [expr {$max * [flow_derate $kind late $type]}]
      }
      early {
        set max $min
      }
      default {
        error "unknown delay pass $pass"
      }
    }
    sta::set_arc_delay $edge $arc $scene min $min
    sta::set_arc_delay $edge $arc $scene max $max
  }
  sta::arrivals_invalid
}

# timing groups of a Liberty model by pin, related pin and type
proc flow_model_groups {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set groups {}
  set pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      continue
    }
    set first $index
    set depth 0
    for {} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        break
      }
    }
    set text [join [lrange $lines $first $index] \n]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $text -> related
    regexp {timing_type\s*:\s*([^;\s]+)\s*;} $text -> type
    dict lappend groups [list $pin $related $type] [list $first $index $text]
  }
  return [list $lines $groups]
}

# write_timing_model sets every derate aside while it runs, and the timer
# that reads the model derates its delay arcs but not its setup and hold
# checks. So the checks are taken from a second model, written after every
# delay of the graph has been set to its derated value, and the delay arcs
# stay nominal. An SDF copy of the delays would not do, because read_sdf
# matches only part of the kit's conditional arcs and gives the rest the
# unconditional delay (11.9 ps of hold on one partition path).
#
# write_timing_model also gives each output one arc from each clock, from
# its latest arrival. A Liberty timing group holds one delay, and OpenSTA
# uses only the first of two parallel groups, so the fastest paths go into
# a model of their own (PATH with _early before .lib), written with every
# max delay set to the min one. It has the same checks and is read for min
# analysis (read_liberty -min), the first for max analysis.
#
# The session must end after the models, and flow_record_sdc must run
# before the SDC is read.
proc flow_write_model {library cell path spef} {
  set base [file rootname $path]

  # write_timing_model sets the output loads aside, but parasitics reduced
  # with a load keep it until they are read again, and the model's clock to
  # output arcs then count the SDC's 4 fF twice (11.7 ps on rsp_data[30] of
  # the partition at SS). So the loads are cleared before flow_drive_inputs
  # reads the parasitics.
  set_load 0 [all_outputs]
  set clocks [flow_drive_inputs $spef]
  write_timing_model -library_name $library -cell_name $cell $path
  set arcs [flow_delay_arcs]

  flow_set_delays $arcs early
  write_timing_model -library_name ${library}_early -cell_name $cell ${base}_early.lib
  flow_set_delays $arcs derated
  write_timing_model -library_name $library -cell_name $cell ${base}_derated.lib

  lassign [flow_model_groups $path] lines groups
  lassign [flow_model_groups ${base}_derated.lib] -> derated
  lassign [flow_model_groups ${base}_early.lib] early_lines early
  file delete ${base}_derated.lib
  set edits {}
  set early_edits {}
  dict for {key found} $groups {
    set type [lindex $key 2]
    if {![regexp {^(setup|hold|recovery|removal)_} $type]} {
      continue
    }
    if {[llength $found] != 1 || ![dict exists $derated $key] || [llength [dict get $derated $key]] != 1
        || ![dict exists $early $key] || [llength [dict get $early $key]] != 1} {
      error "$path: check group [join $key {, }] is not found exactly once in each model"
    }
    set text [lindex [dict get $derated $key] 0 2]
    lappend edits [list {*}[lrange [lindex $found 0] 0 1] $text]
    lappend early_edits [list {*}[lrange [lindex [dict get $early $key] 0] 0 1] $text]
    dict unset derated $key
  }
  foreach key [dict keys $derated] {
    if {[regexp {^(setup|hold|recovery|removal)_} [lindex $key 2]]} {
      error "$path: the derated model alone has check group [join $key {, }]"
    }
  }
  foreach target [list $path ${base}_early.lib] source [list $lines $early_lines] changes [list $edits $early_edits] {
    foreach edit [lsort -integer -decreasing -index 0 $changes] {
      lassign $edit first last text
      set source [lreplace $source $first $last $text]
    }
    set handle [open $target w]
    puts -nonewline $handle [join $source \n]
    close $handle
  }
  puts "model: $path and its early model, $clocks clock ports driven, [llength $edits] check groups\
    from [llength $arcs] derated delay arcs"
}
