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
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
