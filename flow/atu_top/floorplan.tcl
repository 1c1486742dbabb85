# atu_top floorplan: die, partitions, port register fences, pins, fill-bus band, taps, power grid
source [file dirname [info script]]/setup.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/scan.tcl

flow_read_views
read_verilog $build_dir/synth/$design.v
link_design $design
flow_read_sdc $func_sdc
scan_swap scan_en

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048

# outline
# The partition size comes from its abstract. Partition rows stand on the
# 48 nm M4 track grid so that their pins land on track. West edge: west
# column flush with the die; then the spine; then the mirrored east column.
set part_master [[ord::get_db] findMaster atu_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set spine [expr {round($::env(TOP_SPINE) / $site_width) * $site_width}]
set south_band [expr {ceil($::env(TOP_SOUTH_BAND) / $m4_pitch) * $m4_pitch}]
set level_pitch [expr {ceil(($part_height + $::env(TOP_CHANNEL)) / $m4_pitch) * $m4_pitch}]
set channel [expr {$level_pitch - $part_height}]
set die_width [expr {2 * $part_width + $spine}]
set die_height [expr {ceil(($south_band + 3 * $level_pitch + $part_height) / $row_height) * $row_height}]
puts [format "outline: die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $part_width $part_height]
puts [format "outline: spine %.3f um, channels %.3f um, south band %.3f um, north margin %.3f um" \
  $spine $channel $south_band [expr {$die_height - $south_band - 3 * $level_pitch - $part_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# partitions
# Partition p of the west column sits at level p in orientation R0 with its
# spine edge east; the east column is mirrored (MY) to face the spine.
set part_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "atu_part"} {
    continue
  }
  # the netlist escapes the generate brackets in the instance name
  if {![regexp {^gen_part\\?\[(\d+)\\?\]\.u_part$} [$inst getName] -> part]} {
    error "unexpected partition instance [$inst getName]"
  }
  set west [expr {$part < 4}]
  set level [expr {$part % 4}]
  set x [expr {$west ? 0.0 : $part_width + $spine}]
  set y [expr {$south_band + $level * $level_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$west ? "R0" : "MY"}]
  $inst setPlacementStatus FIRM
  set part_level($part) $level
  set part_west($part) $west
  set part_inst($part) $inst
  incr part_count
}
if {$part_count != 8} {
  error "found $part_count partitions, expected 8"
}

# port register fences
# The top-side registers that drive a partition's req_* pins are fenced
# into a strip of the spine beside that partition, so each boundary path
# crosses only the spine edge. The registers are found as the drivers of
# the partition's req_* pins.
# The flops have only QN, so a register may reach the pin through an
# inverter that synthesis put on its output: walk back through those too,
# and fence the inverters with their register.
proc port_register {net} {
  set path {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [linsert $path 0 $inst]
    }
    if {![regexp {^(INV|BUF)x} $master]} {
      return ""
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set fence_width [expr {round($::env(TOP_FENCE) / $site_width) * $site_width}]
foreach part [lsort -integer [array names part_level]] {
  set inst $part_inst($part)
  set registers {}
  set members {}
  set unregistered {}
  foreach iterm [$inst getITerms] {
    if {![string match req_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set chain [port_register $net]
    if {$chain ne ""} {
      lappend registers [lindex $chain 0]
      lappend members {*}$chain
    } else {
      lappend unregistered [[$iterm getMTerm] getName]
    }
  }
  # 168 req_* pins; a bit that synthesis tied to a constant has no register
  if {[llength $registers] + [llength $unregistered] != 168 || [llength $registers] < 160} {
    error "partition $part: [llength $registers] port registers found for 168 pins"
  }
  if {[llength $unregistered]} {
    puts "fence: partition $part, no register on [join $unregistered { }]"
  }
  set y_low [expr {$south_band + $part_level($part) * $level_pitch}]
  set x_low [expr {$part_west($part) ? $part_width : $part_width + $spine - $fence_width}]
  set region [odb::dbRegion_create $block "fence_part$part"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round(($x_low + $fence_width) * $dbu)}] [expr {round(($y_low + $part_height) * $dbu)}]
  # Members go in by instance name. Sorted as database handles, whose text
  # is an address, they went in a different order in every run, and runs
  # T15 and T16 of one commit placed the top differently.
  set by_name {}
  foreach member $members {
    dict set by_name [$member getName] $member
  }
  set group [odb::dbGroup_create $region "port_registers_part$part"]
  foreach name [lsort [dict keys $by_name]] {
    $group addInst [dict get $by_name $name]
  }
  puts "fence: partition $part, [llength $registers] registers, [dict size $by_name] cells"
}

# fill-bus band
# The partitions keep M6 free in the middle third of their height for the
# cluster's L1 fill bus; the top carries each band across the whole die.
set m6 [$tech findLayer M6]
for {set level 0} {$level < 4} {incr level} {
  set y_low [expr {$south_band + $level * $level_pitch + $part_height / 3}]
  set y_high [expr {$south_band + $level * $level_pitch + 2 * $part_height / 3}]
  odb::dbObstruction_create $block $m6 0 [expr {round($y_low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($y_high * $dbu)}]
  lappend fill_bands [list $y_low $y_high]
}

# channels
# The channels between partitions of one column carry wires from the spine
# to the partitions' pins. The placer put about 400 cells in the east
# channel beside the spine between levels 0 and 1, and global routing then
# overflowed at its mouth (387, run T6). Soft placement blockages there made
# the global placer subtract their area from every fence region (GPL-0302,
# then GPL-0307), so the channels get no rows instead: each row that reaches
# a channel, or the strip above the top level, keeps only its spine part.
set spine_low [expr {$part_width}]
set spine_sites [expr {int(round($spine / $site_width))}]
set channels {}
for {set level 0} {$level < 4} {incr level} {
  set y_low [expr {$south_band + $level * $level_pitch + $part_height}]
  set y_high [expr {$level < 3 ? $south_band + ($level + 1) * $level_pitch : $die_height}]
  lappend channels [list $y_low $y_high]
}
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  set in_channel 0
  foreach channel $channels {
    if {$row_high > [lindex $channel 0] + 0.001 && $row_low < [lindex $channel 1] - 0.001} {
      set in_channel 1
    }
  }
  if {!$in_channel} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_spine $site [expr {round($spine_low * $dbu)}] $y $orient HORIZONTAL \
    $spine_sites [expr {round($site_width * $dbu)}]
  incr cut_rows
}
puts "channel: $cut_rows rows kept to the spine"

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1 -halo_width_y 1

# power grid
# M1/M2 rails, M5 straps and M6 straps in the top's own rows, M7 straps over
# everything, and M8/M9 meshes under the bumps. The M6 straps repeat every
# level so none enters a fill-bus band. The partitions' M6 pins are reached
# from M7 by a macro grid. The M6-M7 and M8-M9 via cut pitches keep the
# cut spacing of the deck.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
set band_start [expr {[lindex $fill_bands 0 0] - $south_band}]
set band_end [expr {[lindex $fill_bands 0 1] - $south_band}]
for {set offset 1.0} {$offset < $level_pitch - 1.0} {set offset [expr {$offset + 4.32}]} {
  set low [expr {$south_band + $offset - 0.6}]
  set high [expr {$south_band + $offset + 0.6}]
  set clear 1
  foreach band $fill_bands {
    if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
      set clear 0
    }
  }
  if {$clear} {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $level_pitch \
      -offset [expr {fmod($south_band + $offset, $level_pitch)}]
  }
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.44 -offset 1.0
# M8 and M9 carry each rail's current sideways from its bumps, which lie on
# one 50 um array with the rails alternating, so a point is up to 50 um from
# a bump of its rail (35 um when each rail had a 50 um array of its own).
# We put a pair every 5 um on both meshes with 1.4 um straps, which is 1.75
# times the metal of the earlier 1.6 um straps at a 10 um pitch. The 1.1 um gap keeps
# the deck's 1 um spacing of wide M8 and M9 edges.
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over each column of partitions a second M7 pair sits midway between the
# top's pairs. Sign-off's IR check draws each partition's whole current at
# one point, and with the top's M7 pitch alone the drop there read 1.66% on
# VDD and 1.77% on VSS at the partitions' func power (limit 1.6%). In a
# trial on run T14's layout with M7 at half the pitch everywhere, VDD read
# 1.19%. The spine keeps the full pitch for its vertical wires.
define_pdn_grid -name partitions -macro -cells atu_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
set pair_count [expr {int(($part_width - 1.1) / 5.44) + 1}]
foreach edge [list 0.0 [expr {$part_width + $spine}]] {
  set first [expr {1.0 + 2.72 + 5.44 * ceil(($edge - 3.72) / 5.44)}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.44 -offset $first \
    -number_of_straps $pair_count
}
pdngen
puts "grid: [llength [top_edge_rail_vias]] via shapes added on the south edge rail"

# pins
# Lane ports, clocks, resets and scan on the south edge, with clk near its
# centre under the clock root. Ring ports on the west edge beside the ring
# node, within the south band. The pins are placed after the power grid:
# the south pins are on M5 like the grid's straps, which reach the die
# edge, so each strap's span (with room for the M5 spacing) is left out.
set half_width [expr {$die_width / 2}]
set strap_spans [top_south_strap_spans]
puts "pins: [llength $strap_spans] M5 straps at the south edge left out"
# clk on the M5 track nearest the centre that is clear of every strap
# The tracks lie 12 nm off the 48 nm grid. A pin between two tracks got
# the router's access via half over its edge, which left a 12 nm notch
# (M5.S.1 in runs T8 and T12).
set m5_pitch 0.048
set m5_offset 0.012
set clk_x [expr {$m5_offset + round(($half_width - $m5_offset) / $m5_pitch) * $m5_pitch}]
for {set step 0} {$step < 100} {incr step} {
  set clear 1
  foreach span $strap_spans {
    if {$clk_x + 0.1 > [lindex $span 0] && $clk_x - 0.1 < [lindex $span 1]} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
  set clk_x [expr {$clk_x + $m5_pitch}]
}
puts "pins: clk at x = [format %.3f $clk_x] um"
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.25] -pin_size {0.024 0.5}
set ring_pins {}
set south_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" || $name eq "clk"} {
    continue
  }
  if {[regexp {^ring_} $name]} {
    lappend ring_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $ring_pins -region left:1-[expr {$south_band - 1}]
set_io_pin_constraint -pin_names $south_pins -region bottom:2-[expr {$die_width - 2}]
top_place_pins

# bumps
file mkdir $build_dir/floorplan
# One bump array at a 50 um pitch over the die, from 25 um in at the south
# west corner, with VDD and VSS alternating in both directions. The IR check
# is fed at the points of each 16 um pad's footprint on its rail's M9
# straps, one point a micron along each strap.
set pad 16.0
set bump_pitch 50.0
set sources [open $build_dir/floorplan/bump_sources.toml w]
puts $sources "# generated by flow/atu_top/floorplan.tcl: bump feed points on M9, pads of $pad um"
foreach {net parity} {VDD 0 VSS 1} {
  set points {}
  set bumps 0
  for {set column 0} {25.0 + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {25.0 + $row * $bump_pitch < $die_height} {incr row} {
      if {($column + $row) % 2 == $parity} {
        incr bumps
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set strap_low [expr {[$box yMin] / double($dbu)}]
      set strap_high [expr {[$box yMax] / double($dbu)}]
      for {set column 0} {25.0 + $column * $bump_pitch < $die_width} {incr column} {
        set bump_x [expr {25.0 + $column * $bump_pitch}]
        if {abs($strap_x - $bump_x) > $pad / 2} {
          continue
        }
        for {set row 0} {25.0 + $row * $bump_pitch < $die_height} {incr row} {
          if {($column + $row) % 2 != $parity} {
            continue
          }
          set bump_y [expr {25.0 + $row * $bump_pitch}]
          for {set y [expr {$bump_y - $pad / 2 + 0.5}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + 1.0}]} {
            if {$y > $strap_low && $y < $strap_high} {
              lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
            }
          }
        }
      }
    }
  }
  puts "bumps: $net, $bumps bumps, [llength $points] feed points"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

flow_save floorplan
write_def $build_dir/floorplan/$design.def
report_design_area
