source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set findings {}

# CONSTRAINTS AS WRITTEN
# The flow's own SDC copies drop what matched nothing, so the committed
# functional file is read again and every warning counts. The flow's SDC
# leaves scan_en free and out of timing, which would count every scan enable
# pin as unconstrained.
tee -quiet -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-|^Warning|^Error} $line]} {
    lappend findings "sdc: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING SETUP
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend findings "check_setup: $line"
  }
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend findings "macro $name lies outside the die"
  }
  set orient [$inst getOrient]
  if {($orient in {MX R180} && ![$master getSymmetryX]) ||
      ($orient in {MY R180} && ![$master getSymmetryY]) ||
      ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
    lappend findings "macro $name in $orient, which its master's symmetry forbids"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# Cells are legal only from detailed placement on. Before it, the grid is
# checked without them.
set legal [expr {![string match {[12]_*} $::env(CHECK_ODB)] && ![string match 3_\[123\]_* $::env(CHECK_ODB)]}]
if {$legal && [catch {check_placement -verbose} message]} {
  lappend findings "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend findings "no supply net $net"
    continue
  }
  set grid_args [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net {*}$grid_args]} message]} {
    lappend findings "check_power_grid $net: $message"
  } else {
    foreach line [split $grid_log "\n"] {
      if {[regexp {(WARNING|ERROR) PSM-} $line]} {
        lappend findings "check_power_grid $net: $line"
      }
    }
  }
}

foreach finding [lrange $findings 0 49] {
  puts "FINDING $finding"
}
puts "placement checks on $::env(DESIGN_NAME) ($::env(CHECK_ODB)): [llength $findings] findings"
if {[llength $findings] > 0} {
  exit 1
}
