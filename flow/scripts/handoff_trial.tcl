# A small top around the block's LEF abstract and SS model: supplies joined, pins routed, arcs timed
set views $::env(ODP_TRIAL_VIEWS)
set folder $::env(ODP_TRIAL_DIR)
set origin $::env(ODP_TRIAL_ORIGIN)
file mkdir $folder

# top netlist: a few pins of each edge wired to ports of the top
set wired {
  clk clk north 335.8 hclk hclk north 7.8 rst_n rst_n north 36.7 hsel hsel north 10.0
  hrdata0 hrdata[0] north 20.0 scan_in0 scan_in[0] north 38.0 scan_out0 scan_out[0] north 41.0
  pl0_valid pl0_valid west 2.5 pl0_ready pl0_ready west 14.7 pk_tvalid pk_tvalid west 91.0
  vd0_valid vd0_valid east 4.0 vd0_ready vd0_ready east 4.2 dl_valid dl_valid east 91.0
}
set outputs {hrdata0 scan_out0 pl0_ready vd0_valid dl_valid}
set netlist [open $folder/trial.v w]
puts $netlist "module odp_trial ([join [lmap {port pin edge place} $wired {set port}] {, }]);"
foreach {port pin edge place} $wired {
  puts $netlist "  [expr {$port in $outputs ? "output" : "input"}] $port;"
}
puts $netlist "  wire \[31:0\] hrdata;\n  wire \[7:0\] scan_in, scan_out;"
puts $netlist "  assign hrdata0 = hrdata\[0\];\n  assign scan_out0 = scan_out\[0\];\n  assign scan_in\[0\] = scan_in0;"
set connections {.hrdata(hrdata) .scan_in(scan_in) .scan_out(scan_out)}
foreach {port pin edge place} $wired {
  if {![string match {*\[*} $pin]} {
    lappend connections ".$pin\($port\)"
  }
}
puts $netlist "  odp_tracker u_block ([join $connections {, }]);\nendmodule"
close $netlist

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/odp_tracker.lef
read_liberty $views/odp_tracker_SS.lib
read_verilog $folder/trial.v
link_design odp_trial

# The block's pins fall on the top's tracks only when its origin lies on the
# horizontal pitches of M4 and M6 (0.192 um in y) and on the M5 pitch in x.
initialize_floorplan -die_area {0 0 720 200} -core_area {5 5 715 195} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name u_block -location $origin -orientation R0 -exact
set block [ord::get_db_block]
lassign $origin block_x block_y
foreach {port pin edge place} $wired {
  switch $edge {
    north { place_pin -pin_name $port -layer M5 -location [list [expr {$block_x + $place}] 199.88] -pin_size {0.024 0.24} -force_to_die_boundary }
    west { place_pin -pin_name $port -layer M4 -location [list 0.12 [expr {$block_y + $place}]] -pin_size {0.24 0.024} -force_to_die_boundary }
    east { place_pin -pin_name $port -layer M4 -location [list 719.88 [expr {$block_y + $place}]] -pin_size {0.24 0.024} -force_to_die_boundary }
  }
}

# supplies: M8 straps of the top joined to the block's M7 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M8
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.8 -pitch 20 -offset 5 -starts_with POWER
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {M7 M8}
pdngen
set supplies_joined 1
foreach net {VDD VSS} {
  set vias 0
  foreach special [[$block findNet $net] getSWires] {
    foreach box [$special getWires] {
      incr vias [$box isVia]
    }
  }
  # check_power_grid crashes on a net without shapes, so it runs only where vias were made
  set joined [expr {$vias > 0 && [check_power_grid -net $net]}]
  puts "handoff_trial: $net [expr {$joined ? "joined" : "NOT joined"}] to the top's straps, $vias vias"
  set supplies_joined [expr {$supplies_joined && $joined}]
}

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $folder/trial_drc.rpt -droute_end_iter 5

# every wired net routed, and no violation left
set report [open $folder/trial_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "handoff_trial: [llength [$block getNets]] nets, [llength $unrouted] wired nets unrouted, $violations violations"

# The model's arcs, first with ideal clocks, where OpenSTA takes the model's
# clock tree paths off its arcs, then propagated, as at a top after its tree
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name ahb_clk -period 4000 [get_ports hclk]
set_input_delay 0 -clock core_clk [get_ports {pl0_valid pk_tvalid vd0_ready scan_in0 rst_n}]
set_output_delay 0 -clock core_clk [get_ports {pl0_ready vd0_valid dl_valid scan_out0}]
set_input_delay 0 -clock ahb_clk [get_ports hsel]
set_output_delay 0 -clock ahb_clk [get_ports hrdata0]
report_checks -to [get_ports vd0_valid] -path_delay max
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 20 -format end
report_checks -to [get_ports vd0_valid] -path_delay max

if {$violations > 0 || [llength $unrouted] > 0 || !$supplies_joined} {
  error "handoff_trial: FAIL, unrouted: $unrouted"
}
puts "handoff_trial: PASS"
