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

# REPAIR
# Only when extracted slack is short of the margins. The touched nets lose
# their wires and are routed again, and the rest of the routing stays.
set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)
set worst [slack_line before]
if {$::env(ECO_REPAIR) && $worst < max($margin_setup, $margin_hold)} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $margin_setup -sequence unbuffer,vt_swap,sizeup,swap,buffer \
    -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $margin_hold -verbose
  detailed_placement
  check_placement -verbose

  # Nets of every added, resized or moved instance are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO [dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  global_connect
}

# An unrepaired database is passed on as the file that detailed routing
# wrote. A repaired one is written as it stands, with the patches of the
# ECO's own detailed route; the final stage's report gives its slack.
if {$::env(ECO_REPAIR) && $worst < max($margin_setup, $margin_hold)} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}
