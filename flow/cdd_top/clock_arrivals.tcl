# ARRIVALS
# A clock pin's arrival is taken midway between its early and late rising
# arrivals at one corner, as the port budgets take it.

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

# Middle of each branch's register arrival range at one corner, since the
# range, not the mean, must sit on the slices' registers.
proc branch_arrivals {branch_of corner} {
  estimate_parasitics $::clock_parasitics
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || $ref eq $::slice_master} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set head [lindex [dict values $branch_of] 0]
    if {[dict exists $branch_of [get_full_name $net]]} {
      set head [dict get $branch_of [get_full_name $net]]
    }
    dict lappend times $head [arrival $pin $corner]
  }
  return [dict map {head values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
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
  # Stages ahead of the H-tree take the trunk's own buffer, so they track it
  # across corners.
  set cell [expr {$head eq "htree_root" ? "BUFx16f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set target [$block findInst $head]
  set input [$target findITerm A]
  set feed [$input getNet]
  set held [$feed isDoNotTouch]
  set target_held [$target isDoNotTouch]
  $feed setDoNotTouch 0
  $target setDoNotTouch 0
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $feed setDoNotTouch $held
  $target setDoNotTouch $target_held
  lassign [[$block findInst $head] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_delay_stage {block head} {
  set input [[$block findInst $head] findITerm A]
  set net [$input getNet]
  set stage {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "${head}_delay_*" [[$iterm getInst] getName]]} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq ""} {
    return 0
  }
  set feed [[$stage findITerm A] getNet]
  set held [$feed isDoNotTouch]
  set target [$input getInst]
  set target_held [$target isDoNotTouch]
  $feed setDoNotTouch 0
  $target setDoNotTouch 0
  $net setDoNotTouch 0
  $stage setDoNotTouch 0
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $feed setDoNotTouch $held
  $target setDoNotTouch $target_held
  return 1
}

proc delay_stages {block head} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${head}_delay_*" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Slice registers, less the lead the top is given, less the middle of the top
# registers' range, at one corner.
proc centre_offset {block slice_master head branch_of corner} {
  set slice_pins [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $slice_master ? [get_pins "[$inst getName]/clk"] : [continue]}
  }]
  set top [dict get [branch_arrivals $branch_of $corner] $head]
  set slices [expr {[mean [lmap pin $slice_pins {arrival $pin $corner}]] + [slice_insertion $corner]}]
  set lead [expr {[info exists ::env(CLOCK_CENTRE_OFFSET)] ? $::env(CLOCK_CENTRE_OFFSET) : 0.0}]
  return [list [expr {$slices - $lead - $top}] $slices $top]
}

# CENTRING
# The top's registers are centred on the slices' registers: delay stages
# ahead of the top's head where the top is early, ahead of the H-tree root
# where the slices are early, each stage a buffer of the tree's kind.
proc centre_top {block slice_master head branch_of corner} {
  set root htree_root
  lassign [centre_offset $block $slice_master $head $branch_of $corner] offset slices top
  utl::info FLW 966 [format "slice registers at %.1f ps, top registers centred at %.1f ps" $slices $top]
  for {set round 0} {$round < 10} {incr round} {
    if {abs($offset) <= 6.0} break
    if {$offset > 0} {
      if {![remove_delay_stage $block $root]} {
        add_delay_stage $block $head
      }
    } else {
      if {![remove_delay_stage $block $head]} {
        add_delay_stage $block $root
      }
    }
    set last $offset
    lassign [centre_offset $block $slice_master $head $branch_of $corner] offset slices top
    if {abs($offset) > abs($last)} {
      # The last stage overshot by more than it gained; undo it.
      if {$last > 0} {
        if {![remove_delay_stage $block $head]} { add_delay_stage $block $root }
      } else {
        if {![remove_delay_stage $block $root]} { add_delay_stage $block $head }
      }
      lassign [centre_offset $block $slice_master $head $branch_of $corner] offset slices top
      break
    }
  }

  # HEAD TRIM
  # A stage moves the top by about 17 ps, so the head's own size takes up
  # the rest.
  set head_inst [$block findInst $head]
  set best [list [expr {abs($offset)}] [[$head_inst getMaster] getName]]
  foreach cell {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
      BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    $head_inst swapMaster [[ord::get_db] findMaster $cell]
    lassign [centre_offset $block $slice_master $head $branch_of $corner] offset slices top
    if {abs($offset) < [lindex $best 0]} {
      set best [list [expr {abs($offset)}] $cell]
    }
  }
  $head_inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  lassign [centre_offset $block $slice_master $head $branch_of $corner] offset slices top
  utl::info FLW 967 [format "%d stages at the top's head, %d at the H-tree root, head %s: slice registers at %.1f ps, top registers centred at %.1f ps" \
    [delay_stages $block $head] [delay_stages $block $root] [lindex $best 1] $slices $top]
}
