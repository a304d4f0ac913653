# Procedures shared by the top's last repair stages on the routed database

# The next drive strength of a cell of the kit, or "" where there is none
proc stronger {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> base drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    if {$step > $drive} {
      set bigger [[ord::get_db] findMaster ${base}_$step]
      if {$bigger ne "NULL"} {
        return $bigger
      }
    }
  }
  return ""
}

# Every placed cell is locked ahead of the changes, so that the legalisation
# moves only the cells that a stage sets PLACED again.
proc lock_placed {block} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Legalises the changed cells, then frees the locked ones again.
proc place_changed {block} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Every net on a changed cell is routed again. No other cell moves.
proc destroy_changed_wires {block names} {
  set rerouted 0
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "nets to route again: $rerouted"
}
