# Cells of the base block that another block has moved, re-oriented, given
# another master, or lost, fillers and decaps aside: {moved removed}.
proc compare_cells {base block} {
  set moved {}
  set removed {}
  foreach old [$base getInsts] {
    if {[[$old getMaster] getType] eq "CORE_SPACER"} continue
    set inst [$block findInst [$old getName]]
    if {$inst eq "NULL"} {
      lappend removed [$old getName]
    } elseif {[$inst getLocation] ne [$old getLocation] || [$inst getOrient] ne [$old getOrient] ||
              [[$inst getMaster] getName] ne [[$old getMaster] getName]} {
      lappend moved [$old getName]
    }
  }
  return [list $moved $removed]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets of the block that are new or whose pins differ from the base.
proc changed_nets {base block} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set old [$base findNet [$net getName]]
    if {$old eq "NULL" || [net_pins $old] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# A cell that release 1.0 does not have. New registers keep the names that
# synthesis of the patched RTL gave them, so the test is by name in the base.
proc new_cell {name} {
  return [expr {[$::base findInst $name] eq "NULL"}]
}
