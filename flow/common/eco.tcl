# Change tracking for timing ECOs on a routed database

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Record each signal net's pins and each cell's master and place, and lock the placed cells, so that
# legalization moves only new and resized cells.
proc eco_begin {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return [list $pins $cells]
}

# A cell that repair resized in place keeps the lock of eco_begin, so legalization could not move it
# off a neighbour that it now overlaps. Cells whose master changed are released before legalization.
proc eco_release_resized {block before} {
  set cells_before [lindex $before 1]
  set released 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "ECO: $released resized cells released for legalization"
  return $released
}

# Unlock what eco_begin locked. Returns the count of new or changed cells and the nets to route
# again: those of every cell that is new, resized or moved, and those whose pins changed, such as
# the nets of a buffer that the resizer removed.
proc eco_end {block before} {
  lassign $before pins_before cells_before
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }

  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed_nets $name $net
    }
  }
  return [list $changed_cells $changed_nets]
}
