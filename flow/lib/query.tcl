# Database queries shared by the block scripts

proc odp_block {} {
  return [ord::get_db_block]
}

proc odp_um {dbu} {
  return [expr {double($dbu) / [[odp_block] getDbUnitsPerMicron]}]
}

proc odp_dbu {um} {
  return [expr {round($um * [[odp_block] getDbUnitsPerMicron])}]
}

# instances of one master, in natural name order
proc odp_instances_of {master_name} {
  set found {}
  foreach inst [[odp_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# block ports matching any of the glob patterns, in natural name order
proc odp_ports {patterns} {
  set names {}
  foreach bterm [[odp_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set ports {}
  foreach name [lsort -dictionary $names] {
    lappend ports [[odp_block] findBTerm $name]
  }
  return $ports
}

proc odp_is_buffer {master_name} {
  return [regexp {^(BUF|HB|CKBUF)} $master_name]
}

proc odp_is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Clock port behind a clock pin, traced through buffers, inverters and clock gates
proc odp_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "odp_clock_port: [[$iterm getInst] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "odp_clock_port: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[odp_is_buffer $master] || [odp_is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "odp_clock_port: clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
  error "odp_clock_port: clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Bottom and top layers of a via in a supply wire
proc odp_via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# 1 when a clock gate lies between the net and its clock port
proc odp_clock_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![odp_is_buffer $master] && ![odp_is_inverter $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
