proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "FLAT FAIL: $text"
  exit 1
}

set flow_home [input FLOW_HOME /opt/orfs/flow]
set mode [input CHECK_MODE func]
set corner [input CHECK_CORNER ss]
set out [input CHECK_OUT build/checks/flat_timing]
set top_results build/cdd_top/results/asap7/cdd_top/base
set slice_results build/cdd_slice/results/asap7/cdd_slice/base
set top_netlist [input TOP_NETLIST $top_results/6_final.v]
set top_spef [input TOP_SPEF $top_results/6_final.spef]
set slice_netlist [input SLICE_NETLIST $slice_results/6_final.v]
set slice_spef [input SLICE_SPEF $slice_results/6_final.spef]

# The clock check also loads the slice alone, with its own constraints, to
# see its tree before the top is built.
set level chip
if {[info exists ::flat_level]} {
  set level $::flat_level
}

# INPUTS
if {$mode ni {func shift mbist}} {
  stop "unknown mode $mode"
}
if {$corner ni {ss ff}} {
  stop "unknown corner $corner"
}
if {$level eq "chip"} {
  set sdc [input CHECK_SDC flow/cdd_top/$mode.sdc]
  set needed [list "top netlist" $top_netlist "top SPEF" $top_spef \
    "slice netlist" $slice_netlist "slice SPEF" $slice_spef "constraints" $sdc]
} elseif {$level eq "slice"} {
  set sdc [input CHECK_SDC flow/cdd_slice/$mode.sdc]
  set needed [list "slice netlist" $slice_netlist "slice SPEF" $slice_spef "constraints" $sdc]
} else {
  stop "unknown level $level"
}
foreach {what path} $needed {
  if {![file exists $path]} {
    stop "no $what $path, so the routed design cannot be timed"
  }
}
file mkdir $out

# LIBRARIES
# The flow's libraries for the corner, in all three threshold flavours. The
# memories have a typical view only, which the constraints derate.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set corner_name [string toupper $corner]
foreach flavour {RVT LVT SLVT} {
  foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner_name}_nldm_$version.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner_name}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# The top's netlist holds each slice as an instance of cdd_slice, which the
# slice's netlist defines, and every copy gets the slice's parasitics.
read_verilog $slice_netlist
if {$level eq "slice"} {
  if {![link_design cdd_slice]} {
    stop "cdd_slice does not link"
  }
  set slices {}
  read_spef $slice_spef
} else {
  read_verilog $top_netlist
  if {![link_design cdd_top]} {
    stop "cdd_top does not link"
  }

  set slices [get_cells -filter "ref_name == cdd_slice" *]
  if {[llength $slices] != 8} {
    stop "the top holds [llength $slices] instances of cdd_slice, not 8"
  }

  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}

# CONSTRAINTS
# The level's constraints of the mode, with the clock tree propagated. Each
# slice's BIST select register is held as the slice's own constraints hold
# it, since case analysis does not pass through a register.
set ::clock_tree_built 1
read_sdc $sdc
set select {func 1 mbist 0}
if {[dict exists $select $mode]} {
  foreach slice $slices {
    set name [string map {[ \\[ ] \\]} [get_full_name $slice]]
    set_case_analysis [dict get $select $mode] [get_pins $name/bist_sel_q_reg/QN]
  }
}

# CLOCK GATES IN SHIFT
# With its test enable held at 1, OpenSTA passes no rising edge through
# ICGx1, and every register behind a clock gate loses its clock. In shift
# the test enable of each gate is held at 0 instead and its enable left
# free, so the clock still reaches those registers.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set name [string map {[ \\[ ] \\]} [get_full_name $gate]]
    set_case_analysis 0 [get_pins $name/SE]
  }
  puts "FLAT note: test enable held at 0 on [llength $gates] clock gates in shift"
}

# CLOCK SINKS
# Each flop and macro clock pin of a clock, with the late and early latency
# of its active edge, both empty where the clock does not arrive. A macro's
# write clock has no clock-to-output arc, so all_registers leaves it out,
# and every clock pin of a macro is taken instead. The kit's macros capture
# on the rising edge. The design must be timed before an arrival is read,
# or OpenSTA crashes.
proc clock_sinks {clock} {
  set half_period [expr {[get_property $clock period] / 2.0}]
  set pins {}
  set macros {}
  foreach {edge offset} [list rise 0.0 fall $half_period] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_property $cell liberty_cell] is_memory]} {
        dict set macros [get_full_name $cell] $cell
      } else {
        lappend pins [list $pin register $edge $offset]
      }
    }
  }
  foreach cell [dict values $macros] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend pins [list $pin memory rise 0.0]
    }
  }

  set sinks {}
  foreach entry $pins {
    lassign $entry pin kind edge offset
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early]
        && abs($late) < 1e9 && abs($early) < 1e9} {
      set late [expr {$late - $offset}]
      set early [expr {$early - $offset}]
    } else {
      set late ""
      set early ""
    }
    lappend sinks [list $pin [get_full_name $pin] $kind $edge $late $early]
  }
  return $sinks
}

if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# PORT BUDGET REFERENCE
# The constraints count the port budgets from the register nearest the mean
# clock arrival. Read without a database, as here, that mean also takes in
# the macros' clock pins. The flat view counts from the chip's own
# registers, top and slices together, so every port delay with a reference
# register is set again on the register nearest their mean. A register's
# arrival is taken midway between its early and late latency, as the
# constraints take it.
sta::worst_slack_cmd max
set reference {}
set arrivals {}
set unclocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers 0
  set middle_sum 0.0
  set late_sum 0.0
  set rising {}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin name kind edge late early
    if {$late eq ""} {
      dict lappend unclocked $clock_name $name
      continue
    }
    dict set arrivals $name $early
    if {$kind ne "register"} {
      continue
    }
    set middle [expr {($late + $early) / 2.0}]
    incr registers
    set middle_sum [expr {$middle_sum + $middle}]
    set late_sum [expr {$late_sum + $late}]
    if {$edge eq "rise"} {
      lappend rising [list $name $middle $late $early $pin]
    }
  }
  if {[llength $rising] == 0} {
    continue
  }
  set mean [expr {$middle_sum / $registers}]
  set ranked [lmap entry $rising {linsert $entry 0 [expr {abs([lindex $entry 1] - $mean)}]}]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  dict set reference $clock_name [list {*}[lrange $best 1 end] $mean [expr {$late_sum / $registers}] $registers]
}

set constraints $out/$mode.$corner.sdc
set delay_line {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
write_sdc $constraints
set file [open $constraints]
set lines [split [read $file] "\n"]
close $file
set moved {}
set earlier {}
foreach line $lines {
  if {![regexp $delay_line $line -> clock_name pin_name]} {
    continue
  }
  if {![dict exists $reference $clock_name]} {
    stop "port delays count from $pin_name on $clock_name, which reaches no register"
  }
  dict set earlier $clock_name $pin_name 1
  set pin [lindex [dict get $reference $clock_name] 4]
  regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line " -reference_pin $pin" line
  uplevel #0 $line
  dict incr moved $clock_name
}
if {[dict size $moved] == 0} {
  stop "no port delay of the $mode constraints counts from a register, so the budgets' reference is unknown"
}

write_sdc $constraints
set file [open $constraints]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[regexp $delay_line $line -> clock_name pin_name]
      && $pin_name ne [lindex [dict get $reference $clock_name] 0]} {
    stop "a port delay on $clock_name still counts from $pin_name after the move"
  }
}

dict for {clock_name count} $moved {
  lassign [dict get $reference $clock_name] name middle late early pin mean late_mean registers
  puts [format "FLAT %s %s %s: port budgets count from %s at %.1f ps (%.1f late, %.1f early), the register nearest the mean of %d registers, %.1f ps (%.1f late)" \
    $mode $corner $clock_name $name $middle $late $early $registers $mean $late_mean]
  set before [dict keys [dict get $earlier $clock_name]]
  if {$before eq [list $name]} {
    puts "FLAT $mode $corner $clock_name: the constraints had taken the same register for $count port delays"
  } else {
    puts "FLAT $mode $corner $clock_name: $count port delays moved from [join $before {, }]"
  }
}

# REPORTS
set report $out/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# HOLD INTO THE SLICES
# The clock arrivals at both ends of the worst hold paths that enter a
# slice. The top's own timing sees each slice through its views, so these
# show what the views must carry.
set entries {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend entries $pin
    }
  }
}
if {[llength $entries] > 0} {
  report_checks -path_delay min -through $entries -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $report
  set ends [find_timing_paths -path_delay min -through $entries -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    set path [$end path]
    set start [[$path start_path] pin]
    set capture_pin [[$end target_clk_path] pin]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    if {[get_property $start is_port]} {
      set clock_name [get_name [$end target_clk]]
      lassign [dict get $reference $clock_name] launch_name middle late launch
      set launch_name "port [get_full_name $start] from $launch_name"
    } else {
      set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
      set launch_name [get_full_name $launch_pin]
      set launch [dict get $arrivals $launch_name]
    }
    puts [format "HOLD %s %s: slack %.1f ps, launch %.1f ps at %s, capture %.1f ps at %s, %.1f ps later" \
      $mode $corner [sta::time_sta_ui [$end slack]] $launch $launch_name $capture \
      [get_full_name $capture_pin] [expr {$capture - $launch}]]
  }
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Setup is judged at SS and hold at both corners. A register that the
# clock does not reach has none of its paths timed.
set failed 0
dict for {clock_name names} $unclocked {
  puts "FLAT $mode $corner $clock_name: [llength $names] clock pins have no clock arrival, so their paths are not timed, first [lindex $names 0]"
  set failed 1
}
puts [format "FLAT %s %s setup WNS %.1f ps TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
puts [format "FLAT %s %s hold WNS %.1f ps TNS %.1f ps" $mode $corner $hold_wns $hold_tns]
if {$corner eq "ss" && $setup_wns < 0} {
  set failed 1
}
if {$hold_wns < 0} {
  set failed 1
}
if {$failed} {
  puts "FLAT FAIL: $mode at $corner, see $report"
  exit 1
}
puts "FLAT PASS: $mode at $corner"
