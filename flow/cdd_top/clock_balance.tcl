source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BRANCH LEAVES
# Each register branch is walked from its head down to the nets that drive
# registers. A net with only the tree builder's dummy loads is no leaf: on
# the second routed top a memory clock pin joined such a net two levels up,
# and its load made 92 ps of skew into the scaler.
set heads [lsort [lmap inst [$block getInsts] {
  expr {[string match clk_top_head_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set leaves {}
set branch_of [dict create]
foreach head $heads {
  set pending [list [[$block findInst $head] findITerm Y]]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [$inst findITerm Y]
      } elseif {[$master isSequential]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [list $net [$driver getInst]]
      dict set branch_of [$net getName] $head
    }
  }
}

# MEMORY CLOCK PINS
# The memory clock pins held back before the tree get a buffer of their own
# beside each memory, fed from the net that feeds the register leaf buffer
# nearest to them, so that they arrive with that leaf's registers without
# loading it. On the third routed top the estimate memory's two clock pins
# hung on a leaf of 14 registers spread over 38 um: those registers read
# 78.0 ps of clock slew at TT against 60, and the read clock arrived last of
# every sink at SS.
set memory_pins [dict create]
foreach name $::clock_tree_memory_pins {
  set pin [$block findITerm $name]
  dict lappend memory_pins [[$pin getInst] getName] $pin
}
set memory_index 0
dict for {memory pins} $memory_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set nearest {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $leaf 1]]
    }
  }
  set leaf_buffer [lindex $nearest 1]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name clk_memory_$memory_index
  incr memory_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$leaf_buffer getMaster] getName]] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 960 [format "%s: %d clock pins on %s, fed from %s beside leaf buffer %s (%.1f um away)" \
    $memory [llength $pins] $name [$feed getName] [$leaf_buffer getName] \
    [expr {double([lindex $nearest 0]) / $dbu}]]
}

# FAR SINKS
# The tree builder can hang a lone register on an upper level of the tree. On
# the second routed top the reset synchronizer's first stage, at the south
# edge by rst_n, was clocked from a level-5 buffer 142 um away: its clock pin
# and the other pins of that net read 122.6 ps of slew at TT against 60. A
# register clock pin further than clock_far_sink um from the buffer that
# drives it gets a buffer of its own, midway between the two, before the
# branches are balanced. The H-tree's nets to the slices are dont_touch and
# stay as they are.
set clock_far_sink 50.0
set far_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance <= $clock_far_sink} continue
    set name clk_far_sink_$far_index
    incr far_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set far_net [odb::dbNet_create $block $name]
    $far_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $far_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 965 [format "%s/%s on %s, %.1f um from %s: buffered by %s" \
      [$inst getName] [[$iterm getMTerm] getName] [$net getName] $distance [$driver getName] $name]
  }
}

# ARRIVALS
# A clock pin's arrival is taken midway between its early and late rising
# arrivals at one corner, as the port budgets take it.
set_propagated_clock [all_clocks]

proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend found [$path arrival]
      }
    }
    $paths finish
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean register arrival of each branch at one corner.
proc branch_arrivals {branch_of corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || ![dict exists $branch_of [get_full_name $net]]} continue
    dict lappend times [dict get $branch_of [get_full_name $net]] [arrival $pin $corner]
  }
  return [dict map {head values} $times {mean $values}]
}

# The slice's own insertion is the midpoint of its Liberty's early and late
# clock tree paths at the clock pin.
proc slice_insertion {corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *cdd_slice* [file tail $file]]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    set times {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $side]
      if {![regexp $pattern $text -> time]} {
        utl::error FLW 961 "$file gives no ${side}_clock_tree_path on the clock pin"
      }
      lappend times $time
    }
    return [mean $times]
  }
  utl::error FLW 962 "no slice Liberty for the $corner corner"
}

# BALANCE
# Delay buffers go ahead of each branch's head until its registers' mean
# arrival at the slow corner meets the slices' registers, which is the
# arrival at the slice pin plus the slice's own insertion.
proc add_delay_stage {block head} {
  set index 0
  while {[$block findInst "${head}_delay_$index"] ne "NULL"} {
    incr index
  }
  set name "${head}_delay_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set input [[$block findInst $head] findITerm A]
  set feed [$input getNet]
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $feed setDoNotTouch $held
  lassign [[$block findInst $head] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set slice_pins [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [get_pins "[$inst getName]/clk"] : [continue]}
}]
estimate_parasitics -placement
sta::worst_slack_cmd max
set slice_arrival [mean [lmap pin $slice_pins {arrival $pin slow}]]
set target [expr {$slice_arrival + [slice_insertion slow]}]

set start [branch_arrivals $branch_of slow]
set stages [dict create]
foreach head $heads {
  dict set stages $head 0
  if {$target - [dict get $start $head] > 5.0} {
    add_delay_stage $block $head
    dict set stages $head 1
  }
}
set arrivals [branch_arrivals $branch_of slow]
foreach head $heads {
  if {[dict get $stages $head] == 0} continue
  set stage_delay [expr {[dict get $arrivals $head] - [dict get $start $head]}]
  set more [expr {round(($target - [dict get $arrivals $head]) / $stage_delay)}]
  for {set count 0} {$count < $more} {incr count} {
    add_delay_stage $block $head
    dict incr stages $head
  }
}
set arrivals [branch_arrivals $branch_of slow]
foreach head $heads {
  utl::info FLW 963 [format "%s: %.1f ps before, %.1f ps after %d delay buffers" $head \
    [dict get $start $head] [dict get $arrivals $head] [dict get $stages $head]]
}
utl::info FLW 964 [format "slice pins at %.1f ps, slice registers at %.1f ps" $slice_arrival $target]

global_connect
foreach inst [$block getInsts] {
  if {[string match clk_top_head_*_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

source $::env(PROJECT_DIR)/flow/common/clock_post.tcl
