source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The finished ECO with its extracted parasitics at each corner.
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
source $::env(ECO_DIR)/scan_chain.tcl
source $::env(ECO_DIR)/compare.tcl
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base [[$base_db getChip] getBlock]

# CELLS AND NETS
set added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [$base findInst [$inst getName]] eq "NULL"} {
    lappend added $inst
  }
}
lassign [compare_cells $base $block] moved removed
# Filler placement may give a new filler the name of a removed one, so a
# filler or decap counts as kept only with its master and place.
set spacers 0
foreach old [$base getInsts] {
  if {[[$old getMaster] getType] ne "CORE_SPACER"} continue
  set inst [$block findInst [$old getName]]
  if {$inst eq "NULL" || [$inst getLocation] ne [$old getLocation] ||
      [[$inst getMaster] getName] ne [[$old getMaster] getName]} {
    incr spacers
  }
}
# The release database itself has no list, and reports the figures before.
set rerouted 0
if {[file exists $::env(REPORTS_DIR)/eco_nets.txt]} {
  set handle [open $::env(REPORTS_DIR)/eco_nets.txt]
  set rerouted [llength [lsearch -all -inline -not -exact [split [read $handle] \n] {}]]
  close $handle
}
set flops [llength [lmap inst $added {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]]
puts [format "ECO cells added %d (%d flops), cells moved %d, cells removed %d, fillers and decaps removed %d, nets rerouted %d" \
  [llength $added] $flops [llength $moved] [llength $removed] $spacers $rerouted]
set failures {}
foreach name [concat $moved $removed] {
  puts "ECO changed cell of release 1.0: $name"
}
if {[llength $moved] || [llength $removed]} {
  lappend failures "[llength $moved] cells of release 1.0 moved and [llength $removed] removed"
}

# TIMING
foreach corner {slow fast} {
  puts [format "ECO %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# CLOCK
# Each clock pin's arrival is midway between its early and late rising
# arrival, as the release's balancing took it.
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] &&
          $scene eq $corner && $name eq $clock} {
        lappend found [$path arrival]
      }
    }
    $paths finish
    if {![llength $found]} {
      return {}
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

set handle [open $::env(REPORTS_DIR)/eco_clock_arrivals.txt w]
foreach clock {clk ctl_clk} {
  foreach corner {slow fast} {
    set old {}
    set new {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      set time [clock_arrival $pin $clock $corner]
      if {$time eq ""} continue
      puts $handle [format "%s %s %s %.1f" $clock $corner [get_full_name $pin] $time]
      if {[new_cell [$inst getName]]} {
        lappend new $time
      } else {
        lappend old $time
      }
    }
    set old [lsort -real $old]
    set line [format "ECO %s at %s: top registers %.1f, median %.1f, %.1f ps" $clock $corner \
      [lindex $old 0] [lindex $old [expr {[llength $old] / 2}]] [lindex $old end]]
    if {[llength $new]} {
      set low [tcl::mathfunc::min {*}$new]
      set high [tcl::mathfunc::max {*}$new]
      set inside [expr {$low >= [lindex $old 0] && $high <= [lindex $old end]}]
      append line [format "; %d new flops %.1f to %.1f ps, %s" [llength $new] $low $high \
        [expr {$inside ? "inside" : "outside"}]]
      if {!$inside} {
        lappend failures "new $clock flops outside the top's window at $corner"
      }
    }
    puts $line
  }
}
close $handle

# SCAN
set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {bits clock} [list $::env(ECO_CLK_CHAINS) clk $::env(ECO_CTL_CHAINS) ctl_clk] {
  foreach bit $bits {
    set links [scan_chain_links $block $bit]
    set index 0
    set new 0
    foreach link $links {
      set flop [lindex $link 0]
      puts $handle "$bit $index $clock [$flop getName]"
      incr index
      if {[new_cell [$flop getName]]} {
        incr new
      }
    }
    puts "ECO scan chain $bit on $clock: [llength $links] flops, $new new"
  }
}
close $handle

# VERDICT
foreach failure $failures {
  puts "ECO FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ECO PASS: no cell of release 1.0 moved or removed, new flops inside the window"
