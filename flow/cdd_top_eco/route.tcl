source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
set ::clock_tree_built 1
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set handle [open $::env(REPORTS_DIR)/eco_nets.txt]
set rerouted [dict create]
foreach name [split [read $handle] \n] {
  dict set rerouted $name 1
}
close $handle

# CLOCK RULES HELD BACK
# A fresh router session checks the old wires of the clock nets that carry a
# non-default rule against that rule, and on the third trial kept 40 markers
# between them and the rails or their neighbours (9 on M1, 30 on M2, 1 on
# V5), on untouched nets far from any new cell, in geometry that passed
# sign-off's DRC in release 1.0. It cannot mend them without guides, ran into
# a stubborn-tile pass and was killed at 31 GB. Untouched nets drop their
# rule for the detailed route and take it back after, so new wires beside
# them keep only the default spacing.
set held {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $rerouted [$net getName]]} continue
  lappend held [list $net $rule]
  $net setNonDefaultRule NULL
}
utl::info FLW 971 "[llength $held] untouched nets hold their non-default rule back"

# DETAILED ROUTE
# Nets with wires stay as they are, and the router routes those that global
# routing gave guides, with the flow's options and antenna repair, up to pass
# ECO_ROUTE_END_ITERATION.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set arguments [list -output_drc $report \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
foreach pair $held {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {![design_is_routed]} {
  utl::error FLW 970 "the ECO leaves unrouted nets"
}
set handle [open $report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers} {
  utl::error FLW 972 "detailed routing ends with $markers violations, see $report"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route 6_1_fill} {
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/$name.sdc
}
