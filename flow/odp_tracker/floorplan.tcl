# odp_tracker floorplan: SRAM columns, keep-outs, taps, pins and the power grid
source [file join [file dirname [info script]] setup.tcl]

set block [odp_block]
set core [$block getCoreArea]
set core_lx [odp_um [$core xMin]]
set core_ly [odp_um [$core yMin]]
set core_ux [odp_um [$core xMax]]
set core_uy [odp_um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]

# outline
set channel [expr {$core_uy - $core_ly - $::odp_sram_height}]
if {$channel < $::odp_channel_min} {
  error "floorplan: north channel of $channel um is under $::odp_channel_min um"
}
puts "floorplan: core [format %.3f $core_width] x [format %.3f [expr {$core_uy - $core_ly}]] um, north channel [format %.2f $channel] um"

# SRAMs by master: banks by the index in their name, park store after them
set banks {}
set parks {}
foreach inst [odp_instances_of $::odp_sram_master] {
  set name [$inst getName]
  if {[regexp {park} $name]} {
    lappend parks $inst
  } elseif {[regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
    lappend banks [list $index $inst]
  } else {
    error "floorplan: SRAM $name belongs to neither a bank nor the park store"
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != $::odp_bank_count || [llength $parks] != $::odp_park_count} {
  error "floorplan: found [llength $banks] bank and [llength $parks] park SRAMs"
}

# SRAM columns
# Each pair stands back to back, flush with the south core edge: R0 to the
# west with its pins facing west, MY to the east with its pins facing east.
set master [[lindex $banks 0] getMaster]
set sram_width [odp_um [$master getWidth]]
set site [odp_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set srams [concat $banks $parks]
set logic_width [expr {$core_width - [llength $srams] * $sram_width}]
set pairs {}
foreach {west east} $srams {
  lappend pairs [list $west $east]
}
if {[llength $::odp_logic_shares] != [llength $pairs] + 1} {
  error "floorplan: [llength $pairs] SRAM pairs need [expr {[llength $pairs] + 1}] logic shares"
}

set x $core_lx
foreach pair $pairs share [lrange $::odp_logic_shares 0 end-1] {
  set x [expr {$core_lx + round(($x - $core_lx + $share * $logic_width) / $site) * $site}]
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $core_ly] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width}] $core_ly] -orientation MY -exact
  lappend columns [list $x [expr {$x + 2 * $sram_width}]]
  set x [expr {$x + 2 * $sram_width}]
}
foreach inst [concat $banks $parks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] [$inst getOrient] at [odp_um [$box xMin]] [odp_um [$box yMin]]"
}

# rows and taps
# Rows stop a halo away from each column's sides and are cut over the whole
# channel above it, so no cell or rail takes the channel's tracks.
tapcell -distance $::odp_tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::odp_macro_halo_x -halo_width_y [expr {$channel + 1.0}]

# keep-outs
# Soft blockages keep the global placer out and let the legalizer and the
# repair steps use the space if they must. The legalizer takes a blockage with
# a density limit as a hard one and then rejects the end caps inside it.
proc odp_soft_blockage {lx ly ux uy} {
  set blockage [odb::dbBlockage_create [odp_block] [odp_dbu $lx] [odp_dbu $ly] [odp_dbu $ux] [odp_dbu $uy]]
  $blockage setSoft
}

# Channel mouths: the wires of the channel turn down into the logic beside
# each column there.
set mouth_width 4.32
set mouth_low [expr {$core_ly + $::odp_sram_height - 2.0}]
foreach column $columns {
  lassign $column west_edge east_edge
  foreach {lx ux} [list \
    [expr {$west_edge - $::odp_macro_halo_x - $mouth_width}] [expr {$west_edge - $::odp_macro_halo_x}] \
    [expr {$east_edge + $::odp_macro_halo_x}] [expr {$east_edge + $::odp_macro_halo_x + $mouth_width}]] {
    odp_soft_blockage $lx $mouth_low $ux $core_uy
  }
}

# Pin sides: several hundred ports on each of the west and east edges, so a
# strip along them is left to the pin escapes and the port buffers.
set pin_strip 2.16
odp_soft_blockage $core_lx $core_ly [expr {$core_lx + $pin_strip}] $core_uy
odp_soft_blockage [expr {$core_ux - $pin_strip}] $core_ly $core_ux $core_uy

# pins
set die [$block getDieArea]
set die_width [odp_um [$die xMax]]
set die_height [odp_um [$die yMax]]

proc odp_place_interfaces {edge layers groups from to} {
  set total 0
  foreach group $groups {
    incr total [llength [odp_ports $group]]
  }
  set start $from
  foreach group $groups {
    set ports [odp_ports $group]
    set end [expr {$start + ($to - $from) * [llength $ports] / double($total)}]
    odp_place_edge_pins $ports $edge $layers $start $end
    set start $end
  }
}

odp_place_interfaces west {M4 M6} $::odp_west_pins $core_ly $core_uy
odp_place_interfaces east {M4 M6} $::odp_east_pins $core_ly $core_uy

set north_count [llength [odp_ports $::odp_north_pins]]
set north_end [expr {$core_lx + 0.384 * $north_count}]
odp_place_edge_pins [odp_ports $::odp_north_pins] north {M5} [expr {$core_lx + 1.0}] $north_end
odp_place_edge_pins [odp_ports $::odp_clock_pin] north {M5} [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells: M1 and M2 rails, M5 and M7 straps up the core, M6 straps along it.
# Over the SRAM columns the M6 pairs are the sparse pairs that join the macro
# grid to M7. At a core height of 93.42 um the ninth pair falls in the
# channel, at its north edge. The block's supply pins are its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts 34 nm apart break the deck's 45 nm spacing; this pitch leaves 48 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps across the macro's M4 supply rails, joined to the M6 pairs
define_pdn_grid -name sram -macro -cells $::odp_sram_master -voltage_domains CORE \
  -halo [list $::odp_macro_halo_x 0 $::odp_macro_halo_x 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "floorplan: $net grid is not connected"
  }
}
