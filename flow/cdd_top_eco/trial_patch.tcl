# A stand-in for the functional patch, at the planned cell count and in the
# planned places, so that the physical steps can be tried on the routed top
# before the mask logic exists. It is never part of a release database.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set or_master [$db findMaster OR2x2_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "trial patch: no instance $name"
  }
  return $inst
}

proc new_net {block name} {
  return [odb::dbNet_create $block $name]
}

# A gate of the given master in front of the D pin of a register, with its
# other input on a new net that a new flop will drive.
proc gate_data_pin {block master register name} {
  set data [[find_instance $block $register] findITerm D]
  set feed [$data getNet]
  set gate [odb::dbInst_create $block $master $name]
  set gated [new_net $block ${name}_y]
  $data disconnect
  $data connect $gated
  [$gate findITerm A] connect $feed
  [$gate findITerm Y] connect $gated
  return [$gate findITerm B]
}

proc new_flop {block master name data_net} {
  set flop [odb::dbInst_create $block $master $name]
  [$flop findITerm D] connect $data_net
  set out [new_net $block ${name}_q]
  [$flop findITerm QN] connect $out
  return $flop
}

proc output_of {block name} {
  return [[[find_instance $block $name] findITerm QN] getNet]
}

# SCALER GATES
set scaler_inputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend scaler_inputs [gate_data_pin $block $and_master "u_scaler.norm\\\[$bit\\\]_reg" eco_trial_norm_$bit]
  lappend scaler_inputs [gate_data_pin $block $or_master "u_scaler.mantissa_q_n\\\[$bit\\\]_reg" eco_trial_mantissa_$bit]
}

# REGISTER PORT GATES
set port_inputs {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend port_inputs [gate_data_pin $block $and_master "reg_rdata\\\[$bit\\\]_reg" eco_trial_rdata_$bit]
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend port_inputs [gate_data_pin $block $or_master "u_reg_port.state\\\[$bit\\\]_reg" eco_trial_state_$bit]
}

# CORE FLOPS
# Nine in a row from the sequencer register nearest the scaler, standing for the mask in use and
# its window bit, then sixteen beside the scaler's registers, each driving
# two of its gates.
set flops {}
set scaler_x 0
set scaler_y 0
foreach inst [$block getInsts] {
  if {[string match u_scaler.norm* [$inst getName]]} {
    lassign [$inst getLocation] scaler_x scaler_y
    break
  }
}
set source NULL
set best 0
foreach inst [$block getInsts] {
  if {[string match u_seq.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $scaler_x) + abs($y - $scaler_y)}]
    if {$source eq "NULL" || $distance < $best} {
      set source $inst
      set best $distance
    }
  }
}
set net [[$source findITerm QN] getNet]
for {set index 0} {$index < 9} {incr index} {
  set flop [new_flop $block $flop_master eco_trial_sequencer_$index $net]
  set net [[$flop findITerm QN] getNet]
  lappend flops "[$flop getName] clk"
}
set window_bit $net
for {set index 0} {$index < 16} {incr index} {
  set flop [new_flop $block $flop_master eco_trial_scaler_$index $window_bit]
  set out [[$flop findITerm QN] getNet]
  foreach input [lrange $scaler_inputs [expr {2 * $index}] [expr {2 * $index + 1}]] {
    $input connect $out
  }
  lappend flops "[$flop getName] clk"
}

# CONTROL FLOPS
# Fifteen from the write data register, standing for the control copy of the
# mask and the request logic, each driving two or three port gates.
for {set index 0} {$index < 15} {incr index} {
  set flop [new_flop $block $flop_master eco_trial_control_$index \
    [output_of $block "u_reg_port.wdata_q\\\[$index\\\]_reg"]]
  set out [[$flop findITerm QN] getNet]
  for {set input $index} {$input < [llength $port_inputs]} {incr input 15} {
    [lindex $port_inputs $input] connect $out
  }
  lappend flops "[$flop getName] ctl_clk"
}

set handle [open $::env(RESULTS_DIR)/eco_flops.txt w]
puts $handle [join $flops \n]
close $handle
set added [llength [lmap inst [$block getInsts] {expr {[string match eco_* [$inst getName]] ? $inst : [continue]}}]]
utl::info FLW 991 "trial patch: $added cells, [llength $flops] of them flops"
write_db $::env(RESULTS_DIR)/eco_patch.odb
