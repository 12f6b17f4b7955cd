# Macros and power grid of a database, one line each, for the ECO's frozen check
read_db $::env(ODP_FACTS_DB)
set block [ord::get_db_block]
set lines {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend lines [format "macro %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
      $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set shape "via [$via getName]"
      } else {
        set shape "wire [[$sbox getTechLayer] getName]"
      }
      lappend lines [format "grid %s %s %d %d %d %d %s" [$net getName] $shape \
        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
    }
  }
}

set stream [open $::env(ODP_FACTS_OUT) w]
puts $stream [join [lsort $lines] "\n"]
close $stream
puts "eco_frozen_facts: [llength $lines] macro and grid shapes of $::env(ODP_FACTS_DB)"
