# Flat timing of atu_top with every partition copy linked as logic, one corner and mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
set reference_sdc $::env(FLAT_REFERENCE_SDC)
set debug [expr {[info exists ::env(FLAT_DEBUG)] && $::env(FLAT_DEBUG) eq "1"}]
set label ${mode}_$corner
file mkdir $out_dir

proc fail {message} {
  puts "FLAT FAIL $::label: $message"
  exit 1
}

# Any warning or error while a step runs stops the session.
proc run_clean {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$what: $message"
  }
  set bad {}
  foreach line [split $log "\n"] {
    if {[regexp -nocase {warning|error|not found|no match} $line]} {
      lappend bad $line
    }
  }
  if {[llength $bad]} {
    fail "$what: [llength $bad] warnings or errors\n[join [lrange $bad 0 19] \n]"
  }
}

# inputs
# The kit set of the partition flow at this corner. The register file has
# one Liberty view only, which serves every corner.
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
set sdc constraints/atu_top.$mode.sdc

set inputs [concat $libs [list $top_netlist $part_netlist $sdc]]
if {!$debug} {
  lappend inputs $top_spef $part_spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# cells and netlists
# The kit's Liberty files warn about timing groups on output pins, so only
# an error stops the session here.
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}

# Taps and other physical cells have no Liberty view. A cell that has none
# and whose instances connect nothing is linked as an empty module.
set physical {}
foreach netlist [list $top_netlist $part_netlist] {
  set handle [open $netlist]
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(\s*\)\s*;} [read $handle]] {
    if {[lsearch -exact $physical $master] < 0 && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend physical $master
    }
  }
  close $handle
}
if {[llength $physical]} {
  set handle [open $out_dir/physical_cells.v w]
  foreach master $physical {
    puts $handle "module $master ();\nendmodule"
  }
  close $handle
  puts "empty modules for [join $physical {, }]"
  run_clean "read_verilog physical_cells.v" [list read_verilog $out_dir/physical_cells.v]
}

# The partition netlist comes last, so its module replaces any stub of
# atu_part in the top's netlist.
run_clean "read_verilog $top_netlist" [list read_verilog $top_netlist]
run_clean "read_verilog $part_netlist" [list read_verilog $part_netlist]
run_clean "link_design" {link_design -no_black_boxes atu_top}

# partition copies, each linked to the partition netlist
set handle [open rtl/atu_pkg.sv]
regexp {ATU_PARTITIONS\s*=\s*(\d+)} [read $handle] -> partitions
close $handle
set parts {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "atu_part"} {
    lappend parts [get_full_name $cell]
  }
}
if {[llength $parts] != $partitions} {
  fail "[llength $parts] instances of atu_part in $top_netlist, expected $partitions"
}
foreach part $parts {
  set inside [llength [get_cells -quiet [list $part/*]]]
  if {$inside == 0} {
    fail "$part has no cells: the partition netlist is not linked into it"
  }
}
puts "partition copies: [join $parts {, }]"
puts "instances: [llength [get_cells -hierarchical *]]"

# shift: scan flops' D pins
# With SE at 1 the kit's scan flop loads SI alone (its next state is !SI),
# but it times D through a hold arc without a condition. In shift, the D
# pin of each scan flop whose SE the scan_en case analysis holds at 1 is
# made a false endpoint, as the top's shift constraints do for its
# functional ports. A scan flop whose SE is not held at 1 stops the run.
set shift_d_pins {}
if {$mode eq "shift"} {
  run_clean "set_case_analysis on scan_en" {set_case_analysis 1 [get_ports scan_en]}
  set free {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    set name [get_full_name $cell]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"} {
      lappend shift_d_pins [get_pins $name/D]
    } else {
      lappend free $name
    }
  }
  if {[llength $free]} {
    fail "[llength $free] scan flops with SE not held at 1 in shift: [join [lrange $free 0 9] {, }]"
  }
  if {[llength $shift_d_pins] == 0} {
    fail "no scan flops found"
  }
  puts "shift: [llength $shift_d_pins] scan flop D pins are false endpoints"
}

# parasitics: the top's and the partition's for each copy, stitched into
# one flat SPEF. STA keeps one parasitic network a net and times a net that
# crosses into a partition from the top's part alone, so read one level at a
# time it left 2,343 boundary nets with their wires missing (run T8).
set flat_spef ""
if {$top_spef ne "" && $part_spef ne ""} {
  set flat_spef $out_dir/flat.spef
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  if {[catch {exec $python scripts/stitch_spef.py --top $top_spef --part $part_spef \
                --instances [join $parts " "] --out $flat_spef 2>@1} message]} {
    fail "stitch_spef.py: $message"
  }
  puts $message
}

proc read_parasitics {} {
  if {$::flat_spef ne ""} {
    run_clean "read_spef $::flat_spef" [list read_spef $::flat_spef]
    return
  }
  if {$::top_spef ne ""} {
    run_clean "read_spef $::top_spef" [list read_spef $::top_spef]
  }
  if {$::part_spef ne ""} {
    foreach part $::parts {
      run_clean "read_spef -path $part" [list read_spef -path $part $::part_spef]
    }
  }
}

read_parasitics

# Every driver must be annotated in full. The outputs of the clock trees'
# dummy loads connect to nothing and are listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $out_dir/annotation.rpt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}
set section ""
set open_outputs 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open_outputs
    } else {
      lappend missing $name
    }
  } elseif {$section eq "partially" && [regexp {^ (\S+)$} $line -> name]} {
    lappend missing $name
  }
}
if {[llength $missing] + $open_outputs != $unannotated + $partial} {
  fail "report_parasitic_annotation listed [expr {[llength $missing] + $open_outputs}] drivers, counted [expr {$unannotated + $partial}]"
}
puts "annotation: $unannotated unannotated drivers ($open_outputs with no net), $partial partially annotated"
puts "FIGURE flat_unannotated_drivers_$label [llength $missing]"
if {!$debug && [llength $missing] > $max_unannotated} {
  fail "[llength $missing] drivers not fully annotated, at most $max_unannotated allowed: [join [lrange $missing 0 9] {, }]"
}

# port budgets
# Each port is budgeted from the register that the top's own sign-off run
# counted it from at this mode and corner, as its effective SDC gives, so
# that the flat run times the interface that is handed over. Measured over
# the whole hierarchy, the mean arrival picked a partition register 56 ps
# earlier at SS in run T15. A clock that the top's run gave no reference
# register keeps none here either.
if {$reference_sdc ne ""} {
  if {![file isfile $reference_sdc]} {
    fail "missing the top's sign-off constraints $reference_sdc"
  }
  set port_references {}
  set handle [open $reference_sdc]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      fail "a port delay without a clock in $reference_sdc: $line"
    }
    set pin ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    if {![dict exists $port_references $clock]} {
      dict set port_references $clock $pin
    } elseif {[dict get $port_references $clock] ne $pin} {
      fail "$clock has more than one reference register in $reference_sdc"
    }
  }
  close $handle
  if {![dict size $port_references]} {
    fail "no port delays in $reference_sdc"
  }
  dict for {clock pin} $port_references {
    puts "port reference $clock: [expr {$pin eq {} ? {none} : $pin}]"
  }

  proc flat_port_reference {clock} {
    if {![dict exists $::port_references $clock]} {
      error "$clock has no port delay in $::reference_sdc"
    }
    set pin [dict get $::port_references $clock]
    if {$pin eq ""} {
      return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin [get_pins $pin]]
  }

  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set count [regsub -all {\mat_mean_arrival\M} $text flat_port_reference text]
  if {$count == 0} {
    fail "$sdc has no at_mean_arrival to replace"
  }
  set sdc $out_dir/constraints.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}

# The SDC measures port budgets from the clock arrival, so the clocks must
# be propagated as it is read. Its set_load on the ports is timed wrongly
# until the parasitics are read again, so we read them twice.
set ::clock_tree_built 1
run_clean "read_sdc $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
if {[llength $shift_d_pins]} {
  run_clean "set_false_path on scan flop D pins" {set_false_path -to $::shift_d_pins}
}
read_parasitics

# reports
check_setup -verbose > $out_dir/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# slew, capacitance and fanout against the kit's and the SDC's limits
# Unlike the top's own run, this one also judges each partition's first
# cells behind the wires that the top brings to its pins.
set electrical {}
foreach {kind count} [list slew [sta::max_slew_violation_count] \
                        capacitance [sta::max_capacitance_violation_count] \
                        fanout [sta::max_fanout_violation_count]] {
  puts "FIGURE flat_${kind}_violations_$label $count"
  if {$count > 0} {
    lappend electrical "$count $kind"
  }
}

# worst slack of each path group, by its capturing clock
proc group_slacks {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

set setup [group_slacks max]
set hold [group_slacks min]
puts [format "%-12s %12s %12s" clock "setup ps" "hold ps"]
foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set values {}
  foreach table [list $setup $hold] {
    lappend values [expr {[dict exists $table $name] ? [format %.1f [dict get $table $name]] : "-"}]
  }
  puts [format "%-12s %12s %12s" $name {*}$values]
  foreach kind {setup hold} value $values {
    if {$value ne "-"} {
      puts "FIGURE flat_${kind}_slack_ps_${label}_$name $value"
    }
  }
}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts "FIGURE flat_setup_slack_ps_$label [format %.1f [sta::time_sta_ui $setup_wns]]"
puts "FIGURE flat_hold_slack_ps_$label [format %.1f [sta::time_sta_ui $hold_wns]]"
puts "FIGURE flat_setup_tns_ps_$label [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "FIGURE flat_hold_tns_ps_$label [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# worst paths
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

if {$debug} {
  puts "FLAT DEBUG $label: placement netlists without full parasitics, the slack is no timing result"
  exit 0
}
set problems {}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend problems "setup WNS [format %.1f [sta::time_sta_ui $setup_wns]] ps, hold WNS [format %.1f [sta::time_sta_ui $hold_wns]] ps"
}
if {[llength $electrical]} {
  lappend problems "limit violations: [join $electrical {, }] (electrical.rpt)"
}
if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "FLAT PASS $label"
exit 0
