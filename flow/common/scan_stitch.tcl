set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10.0 * $dbu}]
set max_length 1200

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }

  # An input buffer from buffer_ports leaves the loads on its output net.
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_out {block name net} {
  # Follow the port back through buffers to the tie cell that the RTL's
  # constant left, and drive that point from the chain instead.
  set term [$block findBTerm $name]
  set tie_net [$term getNet]
  while {1} {
    set driver NULL
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 931 "$name has no driver to replace"
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set term [$driver findITerm A]
      set tie_net [$term getNet]
      continue
    }
    if {![string match TIELO* $master]} {
      utl::error FLW 932 "$name is driven by $master, not by a tie cell"
    }
    break
  }
  $term disconnect
  $term connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}

proc gate_scan_out {block net bit enable tail} {
  # An AND with the scan enable ahead of the port keeps the output constant
  # outside shift, where its budget cannot hold against the core clock.
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$bit"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [scan_port_net $block $enable]
  set gated [odb::dbNet_create $block "scan_out_gated_$bit"]
  [$gate findITerm Y] connect $gated
  set box [$tail getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  return $gated
}

proc port_buffer {block bterm name} {
  # A buffer of its own at a scan port, placed at the port and clamped into
  # the core; detailed placement legalizes it. It is not marked dont_touch:
  # repair then cannot buffer the net into it (RSZ-3006 on a trial).
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 937 "no master $::env(SCAN_PORT_BUFFER) for the scan port buffers"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_scan_in {block bit} {
  # The scan inputs had no load before stitching, so buffer_ports left them
  # without a buffer: the chain's head gets one here.
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  set net [scan_port_net $block "scan_in\[$bit\]"]
  if {$net ne [$bterm getNet]} {
    return $net
  }
  set buffer [port_buffer $block $bterm scan_in_buffer_$bit]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block scan_in_buffered_$bit]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

proc buffer_scan_out {block bit net} {
  # The chain's end drives the port only through a buffer of its own.
  set buffer [port_buffer $block [$block findBTerm "scan_out\[$bit\]"] scan_out_buffer_$bit]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block scan_out_buffered_$bit]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

proc distance {a b} {
  return [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2 +
    abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] bits clock
  lassign [split $bits -] first_bit last_bit
  if {$last_bit eq ""} {
    set last_bit $first_bit
  }

  # ORDER
  # A serpentine over horizontal bands, cut into equal chains, keeps each
  # chain in one region. Falling-edge flops go to the end of the last chain,
  # where they need no lockup latch.
  set rising {}
  set falling {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set location [$inst getLocation]
    set band [expr {[lindex $location 1] / int($band_height)}]
    set x [lindex $location 0]
    set key [expr {$band * 100000000 + ($band % 2 ? 50000000 - $x : $x)}]
    if {[string match SDFL* $master]} {
      lappend falling [list $key $inst]
    } else {
      lappend rising [list $key $inst]
    }
  }
  set ordered {}
  foreach entry [concat [lsort -index 0 -integer $rising] [lsort -index 0 -integer $falling]] {
    lappend ordered [lindex $entry 1]
  }
  set chains [expr {$last_bit - $first_bit + 1}]
  set total [llength $ordered]
  if {$total == 0} {
    utl::error FLW 933 "no scan flops on clock $clock"
  }

  # STITCH
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set members [lrange $ordered [expr {$chain * $total / $chains}] \
      [expr {($chain + 1) * $total / $chains - 1}]]
    if {[llength $members] > $max_length} {
      utl::error FLW 934 "chain $bit holds [llength $members] flops, more than $max_length"
    }

    # Run the chain from the end nearer its scan input pin.
    set in_pin [[$block findBTerm "scan_in\[$bit\]"] getBBox]
    set out_pin [[$block findBTerm "scan_out\[$bit\]"] getBBox]
    set head [[lindex $members 0] getBBox]
    set tail [[lindex $members end] getBBox]
    set falling_in_chain [lmap inst $members {expr {[string match SDFL* [[$inst getMaster] getName]] ? 1 : [continue]}}]
    if {$falling_in_chain eq {} &&
        [distance $tail $in_pin] + [distance $head $out_pin] <
        [distance $head $in_pin] + [distance $tail $out_pin]} {
      set members [lreverse $members]
    }

    set net [buffer_scan_in $block $bit]
    set index 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
      puts $report "$bit $index $clock [$inst getName]"
      incr index
    }
    if {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) ne ""} {
      set net [gate_scan_out $block $net $bit $::env(SCAN_OUT_GATE) [lindex $members end]]
    }
    set net [buffer_scan_out $block $bit $net]
    connect_scan_out $block "scan_out\[$bit\]" $net
    utl::info FLW 935 "scan chain $bit on $clock: [llength $members] flops"
  }
}
close $report

# Every scan flop must sit on a chain.
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  utl::error FLW 936 "$open_inputs scan flops on no chain"
}

# SUPPLIES
# Port buffers and the placer's own buffers join the grid here.
global_connect
