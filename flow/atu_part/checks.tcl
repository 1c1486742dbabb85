# Checks held at every landing: constrained endpoints, legal macros, supplies

# Every endpoint timed: check_setup reports nothing.
tee -variable setup_log -quiet {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "check_setup:\n$setup_log"
}

# macros inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "checks: [expr {[llength $boxes] / 5}] macros legal"

# every supply pin on its net, each net connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
# Cells only sit on their rails after legalization, so the grid is checked
# with the fixed instances (SRAMs and taps) here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "checks: supplies connected"
