source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The patched database with the top's functional SDC as the flow reads it,
# and the routed release 1.0 top beside it for comparison.
set ::clock_tree_built 1
load_design eco_patch.odb eco_patch.sdc
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_DIR)/scan_chain.tcl
source $::env(ECO_DIR)/compare.tcl

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base [[$base_db getChip] getBlock]

# NEW AND OLD CELLS
set added {}
foreach inst [$block getInsts] {
  if {[$base findInst [$inst getName]] eq "NULL"} {
    lappend added $inst
  }
}
lassign [compare_cells $base $block] moved removed
if {[llength $moved] || [llength $removed]} {
  utl::error FLW 951 "the patch moved [llength $moved] and removed [llength $removed] cells of release 1.0"
}
utl::info FLW 952 "[llength $added] new cells in the patch"

# FLOP LIST
set flops [dict create]
set noscan [dict create]
set handle [open $::env(RESULTS_DIR)/eco_flops.txt]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  # Names hold escaped brackets, so the line is split as text, not read as a list.
  lassign [regexp -all -inline {\S+} $line] name clock note
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst ni $added} {
    utl::error FLW 953 "listed flop $name is not a new cell"
  }
  if {$clock ni {clk ctl_clk}} {
    utl::error FLW 954 "$name: clock $clock is neither clk nor ctl_clk"
  }
  # Synchronizer first stages stay plain flops outside the chains, as in
  # release 1.0.
  if {$note eq "noscan"} {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
      utl::error FLW 958 "$name is a [[$inst getMaster] getName], not a plain rising-edge flop"
    }
    set pins {CLK}
    dict set noscan $name 1
  } else {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      utl::error FLW 955 "$name is a [[$inst getMaster] getName], not a rising-edge scan flop"
    }
    set pins {CLK SI SE}
  }
  foreach pin $pins {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      utl::error FLW 956 "$name/$pin is connected in the patch"
    }
  }
  dict set flops $name $clock
}
close $handle
foreach inst $added {
  if {[[$inst getMaster] isSequential] && ![dict exists $flops [$inst getName]]} {
    utl::error FLW 957 "new register [$inst getName] is not in eco_flops.txt"
  }
}

# START POSITIONS
# Each new cell starts at the mean of the pins that it connects to, found by
# relaxation since new cells connect to each other as well. Nets of more than
# 40 pins pull nothing.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position [dict create]
set anchors [dict create]
foreach inst $added {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {$neighbour in $added} {
        lappend movable $neighbour
      } else {
        lassign [$other getAvgXY] found x y
        lappend fixed [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $inst [list $fixed $movable]
  set core [$block getCoreArea]
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  dict for {inst pair} $anchors {
    lassign $pair fixed movable
    set points $fixed
    foreach other $movable {
      lappend points [dict get $position $other]
    }
    if {![llength $points]} {
      dict set next $inst [dict get $position $inst]
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set next $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set position $next
}

# A start inside a slice or memory moves to the nearest side of it.
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
dict for {inst point} $position {
  lassign $point x y
  foreach box $blocks {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ROOM AND LEGALIZATION
# Filler and decap cells within reach of a new cell's start are taken out,
# the new cells are legalized with every other cell locked, and each filler
# or decap that no new cell overlaps is put back as it was.
set room_x [expr {round($::env(ECO_ROOM_X) * $dbu)}]
set room_y [expr {round($::env(ECO_ROOM_Y) * $dbu)}]
set spacers {}
proc make_room {block cells room_x room_y} {
  global spacers
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set near [list [expr {[$box xMin] - $room_x}] [expr {[$box yMin] - $room_y}] \
      [expr {[$box xMax] + $room_x}] [expr {[$box yMax] + $room_y}]]
    for {set row [expr {[lindex $near 1] / $row_height}]} {$row * $row_height < [lindex $near 3]} {incr row} {
      dict lappend by_row $row $near
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $by_row $row]} continue
    foreach near [dict get $by_row $row] {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend spacers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
          [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

# Old clock wires on M1 and M2 near the cells become placement blockages
# while they are legalized, so that no existing clock net has to be routed
# again around a new cell.
proc clock_blockages {block cells reach margin} {
  set windows [lmap inst $cells {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match eco_* [$net getName]] || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set shape [odb::dbWirePathShape]
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        set layer [odb::dbWirePathShape_layer_get $shape]
        set layer [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        if {[$box isVia] && [$box getTechVia] ne "NULL"} {
          set layer [[[$box getTechVia] getBottomLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] \
              [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            break
          }
        }
      }
    }
  }
  return $blockages
}

proc legalize {block cells} {
  global dbu
  set blockages [clock_blockages $block $cells [expr {20 * $dbu}] \
    [expr {round($::env(ECO_WIRE_MARGIN) * $dbu)}]]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst state} $status {
    $inst setPlacementStatus $state
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  utl::info FLW 958 "[llength $cells] cells legalized beside [llength $blockages] clock wire blockages"
}

make_room $block $added $room_x $room_y
legalize $block $added

# CLOCK DOMAINS
# Every net of a clock's ungated tree, walked from its port through buffers.
# A branch net drives clock buffers and no register or memory clock pin. Port
# nets, the H-tree's dont_touch nets and the nets of the release's dont_touch
# pad and delay chains are left out, since a load there moves one leaf alone.
set domain_of [dict create]
set branches [dict create]
foreach clock {clk ctl_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $domain_of $net]} continue
    dict set domain_of $net $clock
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          incr buffers
          lappend pending $out
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr registers
      }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {$buffers && !$registers && [llength $drivers] && ![$net isDoNotTouch] && ![[lindex $drivers 0] isDoNotTouch]} {
      dict lappend branches $clock $net
    }
  }
  utl::info FLW 960 "$clock: [llength [dict get $branches $clock]] branch nets"
}

proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# LEAF GROUPS
# The new flops of a domain are split into groups of at most ECO_LEAF_FANOUT
# flops within ECO_LEAF_SPAN um (half perimeter), by k-means from the
# farthest points, and each group gets a leaf buffer of its own.
proc split_groups {cells size span} {
  for {set count [expr {int(ceil([llength $cells] / double($size)))}]} {1} {incr count} {
    set seeds [list [centre [lindex $cells 0]]]
    while {[llength $seeds] < $count} {
      set far {}
      set far_distance -1
      foreach inst $cells {
        lassign [centre $inst] x y
        set nearest [tcl::mathfunc::min {*}[lmap seed $seeds {
          expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}}]]
        if {$nearest > $far_distance} {
          set far_distance $nearest
          set far [list $x $y]
        }
      }
      lappend seeds $far
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $count {}]
      foreach inst $cells {
        lassign [centre $inst] x y
        set best 0
        for {set index 1} {$index < $count} {incr index} {
          set seed [lindex $seeds $index]
          set current [lindex $seeds $best]
          if {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]) <
              abs($x - [lindex $current 0]) + abs($y - [lindex $current 1])} {
            set best $index
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $inst]]
      }
      set seeds [lmap group $groups seed $seeds {
        if {![llength $group]} { set seed } else {
          set xs [lmap inst $group {lindex [centre $inst] 0}]
          set ys [lmap inst $group {lindex [centre $inst] 1}]
          list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
      }]
    }
    set groups [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
    set fits 1
    foreach group $groups {
      set xs [lmap inst $group {lindex [centre $inst] 0}]
      set ys [lmap inst $group {lindex [centre $inst] 1}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] > $size || $extent > $span} {
        set fits 0
      }
    }
    if {$fits} {
      return $groups
    }
  }
}

# LEAF BUFFERS
# Each group's leaf buffer sits at the group's centre and is fed from the
# nearest branch net of the domain, so that no existing leaf takes load.
set leaf_master [$db findMaster $::env(ECO_LEAF_CELL)]
set span [expr {$::env(ECO_LEAF_SPAN) * $dbu}]
set leaves {}
foreach clock {clk ctl_clk} {
  set members [lmap name [dict keys $flops] {
    expr {[dict get $flops $name] eq $clock ? [$block findInst $name] : [continue]}
  }]
  if {![llength $members]} continue
  foreach group [split_groups $members $::env(ECO_LEAF_FANOUT) $span] {
    set xs [lmap inst $group {lindex [centre $inst] 0}]
    set ys [lmap inst $group {lindex [centre $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap {}
    set tap_distance {}
    foreach net [dict get $branches $clock] {
      set distance [net_distance $net $x $y]
      if {$tap eq "" || $distance < $tap_distance} {
        set tap $net
        set tap_distance $distance
      }
    }
    set name eco_clock_leaf_[llength $leaves]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $out
    foreach inst $group {
      [$inst findITerm CLK] connect $out
    }
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend leaves [list $buffer $clock $tap $group]
    utl::info FLW 961 [format "%s: %d %s flops, fed from %s (%.1f um away)" $name [llength $group] \
      $clock [$tap getName] [expr {double($tap_distance) / $dbu}]]
  }
}
set leaf_buffers [lmap leaf $leaves {lindex $leaf 0}]
make_room $block $leaf_buffers $room_x $room_y
legalize $block $leaf_buffers

# ARRIVALS
# Old nets keep release 1.0's extracted parasitics, and a new net gets the
# wire capacitance of its half perimeter. The platform's placement estimate
# puts the top's registers about 90 ps later than extraction does at SS, far
# more than the window is wide.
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

proc new_wire_loads {block dbu} {
  foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_load [expr {$length * $::env(ECO_WIRE_CAP)}] [get_nets [$net getName]]
  }
}

# Top registers' arrivals at one corner, {min median max}, new flops, slices
# and memories left out.
proc register_window {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[new_cell [get_full_name $cell]] || [string match ICG* $ref] ||
        [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]]
}

proc group_arrival {group clock corner} {
  sta::worst_slack_cmd max
  set times [lmap inst $group {clock_arrival [get_pins [$inst getName]/CLK] $clock $corner}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The patch's changed nets have pins that the SPEF does not know (STA-1651).
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
unsuppress_message STA 1651
new_wire_loads $block $dbu
sta::worst_slack_cmd max
set windows [dict create]
foreach clock {clk ctl_clk} {
  foreach corner {slow fast} {
    dict set windows $clock $corner [register_window $clock $corner]
    utl::info FLW 962 [format "%s at %s: top registers from %.1f (median %.1f) to %.1f ps" \
      $clock $corner {*}[dict get $windows $clock $corner]]
  }
}

# PADDING
# A group that arrives earlier than half a pad stage before the median gets
# pad buffers ahead of its leaf buffer, as the release's leaves did, as many
# as bring it nearest the median without passing the window's end.
set pad_master [$db findMaster $::env(CLOCK_PAD_CELL)]
set pads {}
proc insert_pad {block master leaf} {
  global pads
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set name eco_clock_pad_[llength $pads]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  lassign [$input getAvgXY] found x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend pads $buffer
  return $buffer
}

foreach leaf $leaves {
  lassign $leaf buffer clock tap group
  lassign [dict get $windows $clock slow] low median high
  lassign [group_arrival $group $clock slow] early late
  set before [expr {($early + $late) / 2}]
  if {$late > $high} {
    utl::warn FLW 963 [format "%s arrives at %.1f to %.1f ps, after the window's end %.1f" \
      [$buffer getName] $early $late $high]
    continue
  }
  if {$before >= $median} {
    utl::info FLW 965 [format "%s: no pad, group from %.1f to %.1f ps at SS (median %.1f)" \
      [$buffer getName] $early $late $median]
    continue
  }
  set pad [insert_pad $block $pad_master $buffer]
  new_wire_loads $block $dbu
  lassign [group_arrival $group $clock slow] early late
  set stage [expr {($early + $late) / 2 - $before}]
  set count 1
  while {$count < 20 && abs(($early + $late) / 2 + $stage - $median) < abs(($early + $late) / 2 - $median) &&
      $late + $stage <= $high} {
    insert_pad $block $pad_master $buffer
    incr count
    new_wire_loads $block $dbu
    lassign [group_arrival $group $clock slow] early late
  }
  if {$count == 1 && (abs(($early + $late) / 2 - $median) > abs($before - $median) || $late > $high)} {
    utl::info FLW 964 "[$buffer getName]: a pad stage of [format %.1f $stage] ps overshoots, pad taken out"
    set count 0
    foreach pad [lreverse $pads] {
      if {[[[$pad findITerm Y] getNet] getName] eq [[[$buffer findITerm A] getNet] getName]} {
        set feed [[$pad findITerm A] getNet]
        set out [[$pad findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $out
        set pads [lsearch -all -inline -not -exact $pads $pad]
        break
      }
    }
  }
  lassign [group_arrival $group $clock slow] early late
  utl::info FLW 965 [format "%s: %d pads, %.1f ps a stage, group from %.1f to %.1f ps at SS (median %.1f)" \
    [$buffer getName] $count $stage $early $late $median]
}
if {[llength $pads]} {
  make_room $block $pads $room_x $room_y
  legalize $block $pads
}

# SCAN
# Each leaf group joins the chain link nearest its centre, among the chains
# of its domain, in nearest-neighbour order from the link's flop. SE takes
# the net of the nearest old scan flop's SE.
set chains_of [dict create clk $::env(ECO_CLK_CHAINS) ctl_clk $::env(ECO_CTL_CHAINS)]
foreach leaf $leaves {
  lassign $leaf buffer clock tap group
  lassign [centre $buffer] x y
  set best {}
  foreach bit [dict get $chains_of $clock] {
    foreach link [scan_chain_links $block $bit] {
      lassign $link flop next
      if {[string match SDFL* [[$flop getMaster] getName]]} continue
      if {[new_cell [$flop getName]]} continue
      lassign [centre $flop] fx fy
      lassign [centre [$next getInst]] nx ny
      set distance [expr {abs($fx - $x) + abs($fy - $y) + abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $bit $flop $next]
      }
    }
  }
  lassign $best distance bit flop next
  set order {}
  set left [lmap inst $group {expr {[dict exists $noscan [$inst getName]] ? [continue] : $inst}}]
  set from $flop
  while {[llength $left]} {
    lassign [centre $from] fx fy
    set nearest {}
    foreach inst $left {
      lassign [centre $inst] ix iy
      set distance [expr {abs($ix - $fx) + abs($iy - $fy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    set from [lindex $nearest 1]
    lappend order $from
    set left [lsearch -all -inline -not -exact $left $from]
  }
  set feed [$next getNet]
  $next disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $feed
    set feed [[$inst findITerm QN] getNet]
  }
  $next connect $feed

  set nearest {}
  foreach inst [$block getInsts] {
    if {[new_cell [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set enable [[[lindex $nearest 1] findITerm SE] getNet]
  foreach inst $order {
    [$inst findITerm SE] connect $enable
  }
  utl::info FLW 966 "[$buffer getName]: [llength $order] flops on chain $bit after [$flop getName], SE on [$enable getName]"
}

# SPACERS BACK
# Fillers and decaps that no new cell overlaps return as they were. The rest
# are listed, and filler placement closes what is left.
set new_cells [lmap inst [$block getInsts] {
  expr {[new_cell [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" ?
    [list [$inst getName] [$inst getBBox]] : [continue]}
}]
set restored 0
set handle [open $::env(REPORTS_DIR)/eco_spacers_removed.txt w]
foreach spacer $spacers {
  lassign $spacer name master location orient status
  set master [$db findMaster $master]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  set owner {}
  foreach cell $new_cells {
    lassign $cell cell_name box
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set owner $cell_name
      break
    }
  }
  if {$owner ne ""} {
    puts $handle "$name [$master getName] overlapped by $owner"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus $status
  incr restored
}
close $handle
utl::info FLW 967 "[llength $spacers] fillers and decaps taken out, $restored put back"
global_connect
check_placement -verbose

# NETS TO ROUTE
# Every net whose pins differ from release 1.0, and every new net, loses its
# wires. Global routing then routes only nets without wires.
set changed [changed_nets $base $block]

# OLD WIRES
# Two kinds of old wire must be routed again with the changed nets, and their
# nets get guides too:
# - a wire on M1 or M2, or a via from them, over a new cell: the cells went
#   into free sites that the release's routing crossed, and the router cannot
#   move a net that has no guides (the second trial kept 157 shorts between
#   such wires and the new flops' M2 pins and between them and new nets);
# - a wire that meets its pin exactly on a gcell line while the pin's access
#   points all lie on the other side: a worker whose box starts on that line
#   takes the wire's end and the pin but none of its access points, and
#   detailed routing stops with DRT-1231 (the first trial, on
#   u_rsd_in.beat_data[109]_reg/SI). The release's router leaves such ends
#   at its own worker edges.
set grid [$block getGCellGrid]
set lines_x [dict create]
set lines_y [dict create]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {round($::env(ECO_WIRE_MARGIN) * $dbu)}]
set cell_rows [dict create]
foreach inst [$block getInsts] {
  if {![new_cell [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set row [expr {[lindex $near 1] / $row_height}]} {$row * $row_height < [lindex $near 3]} {incr row} {
    dict lappend cell_rows $row $near
  }
}
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set origin [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [$layer getName] [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
          [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] $iterm]
      }
    }
  }
  return $boxes
}
set routed [dict create]
foreach net $changed {
  dict set routed $net 1
}
set covering {}
set hazards {}
set handle [open $::env(REPORTS_DIR)/eco_old_wires.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed $net]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set ends {}
  set over {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set shape [odb::dbWirePathShape]
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set layer [odb::dbWirePathShape_layer_get $shape]
      set layer [expr {$layer eq "NULL" ? "" : [$layer getName]}]
      if {[$box isVia] && [$box getTechVia] ne "NULL"} {
        set layer [[[$box getTechVia] getBottomLayer] getName]
      }
      if {$over eq "" && $layer in {M1 M2}} {
        for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height <= [$box yMax]} {incr row} {
          if {![dict exists $cell_rows $row]} continue
          foreach near [dict get $cell_rows $row] {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
              set over [list [$box xMin] [$box yMin] $layer]
              break
            }
          }
          if {$over ne ""} break
        }
      }
      set point [odb::dbWirePathShape_point_get $shape]
      set x [$point getX]
      set y [$point getY]
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        lappend ends [list $x $y $layer]
      }
    }
  }
  if {$over ne ""} {
    puts $handle "[$net getName] over a new cell at [lrange $over 0 1] on [lindex $over 2]"
    lappend covering $net
    continue
  }
  if {![llength $ends]} continue
  set pins [pin_boxes $net]
  foreach end $ends {
    lassign $end x y layer
    foreach pin $pins {
      lassign $pin name x0 y0 x1 y1 iterm
      if {$name eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        puts $handle "[$net getName] meets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a gcell line at $x $y on $layer"
        if {$net ni $hazards} {
          lappend hazards $net
        }
      }
    }
  }
}
close $handle
utl::info FLW 969 "[llength $covering] old nets cross new cells on M1 or M2, [llength $hazards] meet a pin on a gcell line"
set changed [concat $changed $covering $hazards]
set handle [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach net $changed {
  puts $handle [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
utl::info FLW 968 "[llength $changed] nets to route again"

# The routed top still holds release 1.0's global routing guides on every
# net, and detailed routing takes a net with guides as one to route: on the
# first trial it worked through the whole die, untouched nets too. Only the
# nets routed again keep guides, those that global routing gives them.
foreach net [$block getNets] {
  $net clearGuides
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/eco_patch.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
