# Procedures shared by the top's repair stages on the routed database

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

# Each cell's master, to tell the cells that a repair added or resized
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that a repair left as they were are locked, as by lock_placed.
proc lock_unchanged {block masters} {
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "cells kept in place: $locked"
}

# Legalises the changed cells, then seats the diodes of the partition nets
# and of the top's repairs on free sites beside their gates (antennas.tcl),
# and frees the locked cells again. No unchanged cell moves, so only the
# nets of changed cells and moved diodes are routed again.
proc place_changed {block} {
  place_partition_diodes
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every net's pins and their places, to find the nets that a stage touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# The wires of each net whose pins changed or moved are taken out, so that
# the router draws them again.
proc destroy_changed_wires {block before} {
  set rerouted 0
  dict for {name places} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "nets to route again: $rerouted"
}
