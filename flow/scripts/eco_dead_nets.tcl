# Nets that the ECO edit left without any pin, when it removed every cell on them, still hold
# their old wires; the extraction of the final report then writes them with an empty
# connection list, which the timer cannot read (STA-1670). Each such net is removed, wire and all,
# from the routed and filled database before the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set removed 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "eco_dead_nets: $removed nets without pins removed, $wired of them with wires"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
