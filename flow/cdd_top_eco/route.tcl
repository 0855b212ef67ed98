source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
set ::clock_tree_built 1
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)

# DETAILED ROUTE
# Nets with wires stay as they are, and the router routes those that global
# routing gave guides, with the flow's options and antenna repair.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 970 "the ECO leaves unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route 6_1_fill} {
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/$name.sdc
}
