source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The database after the hold repair, with the parasitics of its own
# extraction session for each corner.
set ::clock_tree_built 1
load_design 5_2_route.odb 5_1_grt.sdc
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}

# SETUP BY THRESHOLD VOLTAGE
# Cells on paths short of the setup margin at SS take their SLVT twin, a
# round at a time. The twin has the same footprint and pins, so the routing
# and the parasitics stay as they are.
set margin $::env(ECO_SETUP_MARGIN)
set db [ord::get_db]
set barred $::env(DONT_USE_CELLS)
set swapped 0
proc report_slack {label} {
  puts [format "ECO %s setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast)" $label \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}
report_slack "before swaps"
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
      set master [$db findMaster $twin]
      if {$master eq "NULL"} continue
      set allowed 1
      foreach pattern $barred {
        if {[string match $pattern $twin]} {
          set allowed 0
        }
      }
      if {!$allowed} continue
      $inst swapMaster $master
      incr swapped
      incr changed
    }
  }
  puts "ECO setup round $round: [llength $ends] endpoints, $changed cells to SLVT"
  if {$changed == 0} break
}
report_slack "after $swapped swaps"

# SETUP BY DRIVE STRENGTH
# Where the swaps leave an endpoint short of the margin, the cell on its path
# whose next drive strength gains the most takes it, one cell an endpoint a
# round, judged by the timer on the extracted wires. Only the resized cells
# move in legalization, with two free sites either side, and only their own
# nets are routed again: routing the nets of their neighbours too stopped on
# DRT-1231 at an untouched flop's scan enable.
proc drive_twins {master_name barred} {
  set pattern {^(.+)x([0-9]+p?[0-9]*f?)_ASAP7_75t_(SL|L|R)$}
  if {![regexp $pattern $master_name -> base drive vt]} {
    return {}
  }
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name eq $master_name || ![regexp $pattern $name -> other_base other_drive other_vt]} continue
      if {$other_base ne $base || $other_vt ne $vt || [$master getWidth] < $width} continue
      set allowed 1
      foreach barred_pattern $barred {
        if {[string match $barred_pattern $name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        lappend twins $name
      }
    }
  }
  return $twins
}

set resized {}
if {[worst_slack -corner slow -max] < $margin} {
  for {set round 0} {$round < $::env(ECO_RESIZE_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    # The paths are read out first, since a cell change leaves them stale.
    # Endpoints are flop pins, which no change replaces.
    set paths {}
    foreach end $ends {
      set names {}
      foreach point [get_property $end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {$name in $names || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        lappend names $name
      }
      lappend paths [list [get_property $end endpoint] $names]
    }
    set changed 0
    foreach path $paths {
      lassign $path endpoint names
      set before [get_property $endpoint slack_max]
      if {$before >= $margin} continue
      set worst_before [worst_slack -corner slow -max]
      set best_gain 0.2
      set best {}
      foreach name $names {
        set current [[[ord::get_db_block] findInst $name] getMaster]
        set current [$current getName]
        foreach twin [drive_twins $current $barred] {
          replace_cell $name $twin
          set gain [expr {[get_property $endpoint slack_max] - $before}]
          if {$gain > $best_gain && [worst_slack -corner slow -max] >= $worst_before
              && [worst_slack -corner fast -min] >= 0} {
            set best_gain $gain
            set best [list $name $twin]
          }
          replace_cell $name $current
        }
      }
      if {$best ne {}} {
        lassign $best name twin
        replace_cell $name $twin
        lappend resized $name
        incr changed
        puts [format "ECO resize round %d: %s to %s, %s %.1f to %.1f ps" $round $name $twin \
          [get_full_name $endpoint] $before [get_property $endpoint slack_max]]
      }
    }
    if {$changed == 0} break
  }
}
report_slack "after [llength $resized] resized cells"

if {[llength $resized] > 0} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # Two free sites either side of a moved cell, since an abutted one took the
  # access points of a scan flop's enable (DRT-1231 on the first try).
  set_placement_padding -instances [get_cells $resized] -left 2 -right 2
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach name $resized {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  # A wire that meets its pin exactly on a gcell line, with the pin's access
  # points all on the other side, stops the router with DRT-1231 when a
  # worker's box starts on that line (est_out_rb[4]_reg/SE on three tries,
  # as in the trial insertion of release 1.1). Such nets are routed again.
  set lines_x [dict create]
  set lines_y [dict create]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set hazards 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set shape [odb::dbWirePathShape]
      while {[$paths getNextShape $shape]} {
        set point [odb::dbWirePathShape_point_get $shape]
        if {[dict exists $lines_x [$point getX]] || [dict exists $lines_y [$point getY]]} {
          set layer [odb::dbWirePathShape_layer_get $shape]
          if {$layer ne "NULL"} {
            lappend ends [list [$point getX] [$point getY] [$layer getName]]
          }
        }
      }
    }
    if {![llength $ends]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set origin [$inst getBBox]
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          set x0 [expr {[$origin xMin] + $x0}]
          set x1 [expr {[$origin xMin] + $x1}]
          set y0 [expr {[$origin yMin] + $y0}]
          set y1 [expr {[$origin yMin] + $y1}]
          foreach end $ends {
            lassign $end x y name
            if {$name eq [$layer getName] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              dict set touched [$net getName] 1
            }
          }
        }
      }
    }
    if {[dict exists $touched [$net getName]]} {
      incr hazards
      puts "ECO [$net getName] meets a pin on a gcell line"
    }
  }
  puts "ECO $hazards nets meet a pin on a gcell line"
  puts "ECO [llength $resized] resized cells, [dict size $touched] nets to route again"
  dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -allow_congestion -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_resize_drc.rpt -verbose 1
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
