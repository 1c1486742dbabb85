# atu_part floorplan: outline, SRAMs, pins, fill-bus band, taps, power grid
source [file dirname [info script]]/setup.tcl

flow_read_views
read_verilog $build_dir/synth/$design.v
link_design $design
flow_read_sdc $func_sdc

# outline
# Each SRAM column is two macros and the corridor between them, so the core
# height follows from the row count; the die is 1.40 times as wide as tall.
# A margin of two rows around the core keeps the outer rails' vias inside
# the die.
set site_width 0.054
set row_height 0.27
set sram_width 8.36
set sram_height 33.6
set margin 0.54
set rows $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_sites [expr {round(($::env(CORE_ASPECT) * $die_height - 2 * $margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set corridor [expr {$core_height - 2 * $sram_height}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, corridor %.3f um" \
  $die_width $die_height $core_width $core_height $corridor]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# SRAM columns
# From the west: bank 1 (far) west column, bank 1 channel, bank 1 east
# column, then bank 0 likewise, then the port region along the spine edge.
# West columns are mirrored so that both columns of a bank face their
# channel. The columns of the two banks stand back to back.
set port_region $::env(PORT_REGION)
set channel [expr {($core_width - 4 * $sram_width - $port_region) / 2}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set column_x {}
foreach offset [list 0.0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] \
    [expr {3 * $sram_width + 2 * $channel}]] {
  lappend column_x [expr {$margin + $offset}]
}

# place_macro puts pins on the 48 nm M4 track grid, so the upper row of
# SRAMs is snapped down to it to stay inside the core.
set lower_y $margin
set upper_y [expr {floor(($margin + $core_height - $sram_height) / 0.048) * 0.048}]
puts "channels $channel um, port region [expr {$core_width - 4 * $sram_width - 2 * $channel}] um"

# SRAM k of a bank holds rows 256k to 256k+255: 0 and 1 below the corridor.
set slots {
  u_bank1 0 0 lower  u_bank1 1 1 lower  u_bank1 2 0 upper  u_bank1 3 1 upper
  u_bank0 0 2 lower  u_bank0 1 3 lower  u_bank0 2 2 upper  u_bank0 3 3 upper
}
foreach {bank sram column level} $slots {
  set name $bank.u_sram$sram.u_mem
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    error "SRAM $name not found"
  }
  set x [lindex $column_x $column]
  set y [expr {$level eq "lower" ? $lower_y : $upper_y}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not placed inside the core"
  }
  $inst setPlacementStatus FIRM
}

# rows and taps
# Rows within 2 um of an SRAM are cut; macros stand flush with the core edge
# or back to back, so no short row segment is left without a tap.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# fill-bus band
# The middle third of the height is kept free on M6 for the cluster's L1
# fill bus, which the top runs straight across the partitions.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set band_low [expr {$die_height / 3}]
set band_high [expr {2 * $die_height / 3}]
set dbu [$block getDbUnitsPerMicron]
odb::dbObstruction_create $block [$tech findLayer M6] \
  0 [expr {round($band_low * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($band_high * $dbu)}]

# pins
# Everything is on the spine edge on M4. Bank 1 enters in the middle third,
# level with the corridor that carries its buses; bank 0 takes the lower
# third; ring, resets and scan the upper third; the clocks sit mid-edge.
proc bank_pins {bank} {
  set names {}
  foreach {bus width} {req_valid 1 req_oor 1 req_op 4 req_addr 10 req_data 32 req_cmp 32 req_lane 3 req_replay 1 rsp_valid 1 rsp_data 32 rsp_lane 3} {
    for {set bit [expr {$bank * $width}]} {$bit < ($bank + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}
set third [expr {$die_height / 3}]
set_io_pin_constraint -pin_names [bank_pins 0] -region right:1-[expr {$third - 1}]
set_io_pin_constraint -pin_names [bank_pins 1] -region right:[expr {$third + 1}]-[expr {2 * $third - 4}]
set_io_pin_constraint -pin_names {clk ring_clk scan_clk} -region right:[expr {2 * $third - 3}]-[expr {2 * $third - 1}]
set misc_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(req_|rsp_|clk$|ring_clk$|scan_clk$)} $name] && [$port getSigType] eq "SIGNAL"} {
    lappend misc_pins $name
  }
}
set_io_pin_constraint -pin_names $misc_pins -region right:[expr {2 * $third + 1}]-[expr {$die_height - 1}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks -corner_avoidance 1

# power grid
# M1/M2 rails, M5 and M6 straps, supply pins on M6 for the top to reach from
# M7. The SRAMs' M4 supply bars are tied to the M5 straps over them. No M6
# strap enters the fill-bus band, so the M5 straps alone carry the band's
# current from the straps above and below it. At 0.12 um every 2.16 um they
# dropped 0.81% on VSS against the partition's 0.8%; at 0.216 um every
# 2.88 um they conduct a third more on a smaller share of M5's tracks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.88 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save floorplan
write_def $build_dir/floorplan/$design.def
report_design_area
