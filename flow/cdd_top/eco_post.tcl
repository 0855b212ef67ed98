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
# move in legalization, and their nets and the nets of every cell within
# 2 um of them are routed again, since a moved cell can take its neighbours'
# access points (DRT-1231).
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
    set changed 0
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set before [get_property $endpoint slack_max]
      if {$before >= $margin} continue
      set worst_before [worst_slack -corner slow -max]
      set best_gain 0.2
      set best {}
      set seen {}
      foreach point [get_property $end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {$name in $seen || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        lappend seen $name
        set current [[$inst getMaster] getName]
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
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach name $resized {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
          }
        }
        break
      }
    }
  }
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
