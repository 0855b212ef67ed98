source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The routed database before fill, with the SDC as the clock hook reads it
# and parasitics extracted from the routed wires.
set ::clock_tree_built 1
load_design 5_2_route_drt.odb 5_1_grt.sdc
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics from the extraction session (flow/common/extract.tcl), read for
# each corner: one read serves only the first, which left fast-corner hold
# off by a few ps in the stock report.
proc read_extracted {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
read_extracted 5_2_eco_before
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc slack_line {label} {
  set setup [worst_slack -corner slow -max]
  set hold_slow [worst_slack -corner slow -min]
  set hold_fast [worst_slack -corner fast -min]
  puts [format "ECO %s setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast), setup TNS %.1f ps" \
    $label $setup $hold_slow $hold_fast [total_negative_slack -corner slow -max]]
  return [expr {min($setup, $hold_slow, $hold_fast)}]
}

# HOLD REPAIR
# Only where extracted hold slack is short of the margin at either corner,
# and only on endpoints whose setup keeps its margin. A delay cell goes in
# front of each such endpoint, a round at a time. Resizer repair is not used:
# in a fresh session it builds its parasitics on global routes, which a
# routed database lacks (RSZ-0074). The touched nets lose their wires, and
# global and detailed routing then see only them.
set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)
set worst [slack_line before]
set repaired 0
if {$::env(ECO_REPAIR) && $worst < $margin_hold} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  set added 0
  set touched [dict create]
  for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set pins [dict create]
    foreach corner {fast slow} {
      foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin_hold \
          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[get_property $pin is_port]} continue
        dict set pins [get_full_name $pin] $pin
      }
    }
    set inserted 0
    dict for {name pin} $pins {
      if {[get_property $pin slack_max] < $margin_setup + $::env(ECO_HOLD_SETUP_GUARD)} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      dict set touched $net 1
      set buffer eco_hold_$added
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
          [expr {double($y) / [$block getDbUnitsPerMicron]}]]
      incr added
      incr inserted
    }
    puts "ECO hold round $round: [dict size $pins] endpoints, $inserted delay cells"
    if {$inserted == 0} break
  }

  # Only the new cells move in legalization, each with two free sites on
  # either side: abutted, one took the access points of a scan flop's pin
  # (DRT-1231 on the second routed top).
  set_placement_padding -instances [get_cells eco_hold_*] -left 2 -right 2
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  # A new cell can take the access points of its neighbours' pins
  # (DRT-1231 in detailed routing, on a net that was not touched). The nets
  # of every cell within 2 um of a new one are routed again as well.
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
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
  puts "ECO $added delay cells, [dict size $touched] nets to route again"
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect

  global_route -allow_congestion -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  set repaired [expr {$added > 0}]
}

# An unrepaired database is passed on as the file that detailed routing
# wrote. A repaired one is written as it stands, with the patches of the
# ECO's own detailed route; the final stage's report gives its slack.
if {$repaired} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}
