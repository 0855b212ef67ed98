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

proc clock_move_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return [expr {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}

# BRANCH BUFFERS ONTO THEIR LOADS
# The tree builder's branch points lie on an even grid over the registers'
# bounding box, and where the registers crowd, a branch buffer takes its
# share of leaves from far off. On the first one-lane top the stream
# buffers' leaves at the east end hung 50 to 100 um east of their level-5
# branch buffers (clkbuf_5_29, 5_30, and 5_31 through a repair buffer), and
# those nets' wires alone took 44 to 48 ps once routed: 650 registers came 60
# ps after the rest. An inner buffer whose loads' centroid lies more than
# clock_move_distance um away moves onto it, the deepest first, so that each
# fan-out net stays short and the longer wire has one load.
set clock_move_distance 20.0
set depth_of [dict create]
foreach head $heads {
  set pending [list [list [[$block findInst $head] findITerm Y] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver depth
    set pending [lrange $pending 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        dict set depth_of [$inst getName] [expr {$depth + 1}]
        lappend pending [list [$inst findITerm Y] [expr {$depth + 1}]]
      }
    }
  }
}
set moved 0
set order [lsort -integer -decreasing -stride 2 -index 1 $depth_of]
foreach {name depth} $order {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[clock_move_dummy [$iterm getInst]]} continue
    if {[$master isSequential] || [$master isBlock]} { set leaf 1 }
    lappend loads $iterm
  }
  if {$leaf || ![llength $loads]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
  if {$distance <= $clock_move_distance} continue
  set master [$inst getMaster]
  set new_x [expr {round($centre_x - [$master getWidth] / 2.0)}]
  set new_y [expr {round($centre_y - [$master getHeight] / 2.0)}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  # The tree builder's dummy loads on the net go along, so that their load
  # stays and their wire does not grow.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_move_dummy [$iterm getInst]]} {
      [$iterm getInst] setLocation $new_x $new_y
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
  incr moved
  utl::info FLW 968 [format "%s (level %d, %d loads) moved %.1f um onto its loads" $name $depth [llength $loads] $distance]
}
utl::info FLW 969 "$moved branch buffers moved onto their loads"

# MEMORY CLOCK PINS
# The memory clock pins held back before the tree get a buffer of their own
# beside each memory, fed from the net that feeds the register leaf buffer
# nearest to them, so that they arrive with that leaf's registers without
# loading it. On the third routed top the estimate memory's two clock pins
# hung on a leaf of 14 registers spread over 38 um: those registers read
# 78.0 ps of clock slew at TT against 60, and the read clock arrived last of
# every sink at SS. On the first one-lane top its two pins (25 fF each in the
# memory's Liberty) shared one BUFx12: 66.7 ps of slew and 72 ps through the
# buffer once routed, 20 ps after the latest register. Each memory clock pin
# now takes a BUFx16f of its own.
set memory_pins [dict create]
foreach name $::clock_tree_memory_pins {
  set pin [$block findITerm $name]
  dict lappend memory_pins $name $pin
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_out]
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
    set far_net [odb::dbNet_create $block ${name}_out]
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

# LATE BRANCHES
# Registers that stand apart, such as those in the channels between the west
# slices, hang below a branch whose path is longer than the rest. On the
# first trial of the moves above, the channel branch's leaves came 30 to 45
# ps after the median leaf on estimates. A branch whose every leaf driver is
# later than the median by more than clock_late_branch ps is fed from its
# parent's input instead, skipping one buffer, highest branch first, for up
# to three rounds.
set_propagated_clock [all_clocks]
set clock_late_branch 25.0
proc clock_buffer_tree {block heads} {
  # parent of each buffer below the heads, and the buffers that drive sinks
  set parent [dict create]
  set drivers {}
  set pending {}
  foreach head $heads { lappend pending [$block findInst $head] }
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match BUF* [$master getName]]} {
        dict set parent [$load getName] [$inst getName]
        lappend pending $load
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr sinks
      }
    }
    if {$sinks} { lappend drivers [$inst getName] }
  }
  return [list $parent $drivers]
}
proc clock_output_arrival {name} {
  set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction==output"]
  return [expr {[get_property $pin arrival_max_rise]}]
}
set bypassed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  lassign [clock_buffer_tree $block $heads] parent drivers
  set times [dict create]
  foreach driver $drivers { dict set times $driver [clock_output_arrival $driver] }
  set sorted [lsort -real [dict values $times]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  # earliest leaf driver below each buffer
  set earliest [dict create]
  dict for {driver time} $times {
    set node $driver
    while {1} {
      if {![dict exists $earliest $node] || $time < [dict get $earliest $node]} {
        dict set earliest $node $time
      }
      if {![dict exists $parent $node]} break
      set node [dict get $parent $node]
    }
  }
  set depth [dict create]
  dict for {node up} $parent {
    set count 0
    set walk $node
    while {[dict exists $parent $walk]} { set walk [dict get $parent $walk]; incr count }
    dict set depth $node $count
  }
  set done {}
  set changed 0
  foreach {node count} [lsort -integer -increasing -stride 2 -index 1 $depth] {
    if {![dict exists $earliest $node] || [dict get $earliest $node] - $median <= $clock_late_branch} continue
    set skip 0
    set walk $node
    while {[dict exists $parent $walk]} {
      set walk [dict get $parent $walk]
      if {$walk in $done} { set skip 1; break }
    }
    if {$skip} continue
    set up [dict get $parent $node]
    if {$up in $heads || ![dict exists $parent $up]} continue
    set up_inst [$block findInst $up]
    if {[$up_inst isDoNotTouch]} continue
    set feed [[$up_inst findITerm A] getNet]
    set input [[$block findInst $node] findITerm A]
    $input disconnect
    $input connect $feed
    lappend done $node
    incr changed
    incr bypassed
    utl::info FLW 958 [format "%s: leaves %.1f ps or more after the median %.1f ps, fed from %s's input" \
      $node [expr {[dict get $earliest $node] - $median}] $median $up]
    # A parent left without loads goes.
    set loads 0
    foreach iterm [[[$up_inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![clock_move_dummy [$iterm getInst]]} { incr loads }
    }
    if {!$loads} {
      set out [[$up_inst findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbInst_destroy $up_inst
      odb::dbNet_destroy $out
    }
  }
  if {!$changed} break
}
utl::info FLW 959 "$bypassed late branches fed one level higher"

# LEAF PADDING
source $::env(PROJECT_DIR)/flow/common/clock_pad.tcl
if {[info exists ::env(CLOCK_PAD_WINDOW)]} {
  clock_pad_leaves_to_window $block $::env(CLOCK_PAD_WINDOW) $::env(CLOCK_PAD_CELL) slow [list $slice_master]
}

source $::env(BLOCK_DIR)/clock_arrivals.tcl
set ::slice_master $slice_master
set ::clock_parasitics -placement

centre_top $block $slice_master [lindex $heads 0] $branch_of slow

source $::env(BLOCK_DIR)/clock_protect.tcl

source $::env(PROJECT_DIR)/flow/common/clock_post.tcl
