# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
# The TAP's instruction and BIST control registers and TDO take the falling
# edge of ctl_clk, so paths into and out of them have half its period.
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's memories have a typical view only, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
set_case_analysis 0 [get_ports test_mode]  ;# functional operation, no test mode
set_case_analysis 0 [get_ports scan_en]    ;# functional operation, chains capture

# BIST select is the register bist_sel_q of the BIST controller, named
# bist_sel_reg after the net it drives. Its cell has only an inverted output.
# Select high gives the macros to the BIST engines at speed.
set_case_analysis 0 [get_pins bist_sel_reg/QN]

# With scan_en low the scan inputs reach no flop, and their 4,500 ps budget
# could not be timed against the core clock. Hold them instead.
set_case_analysis 0 [get_ports scan_in*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# West and east streams
set streams {rsd_in_* chn_in_* rsd_out_* est_out_*}
set_input_delay {*}$core -max 420 [get_ports -filter "direction == input" $streams]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $streams]
set_output_delay {*}$core -max 470 [get_ports -filter "direction == output" $streams]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $streams]

# Register port and TAP
set south {reg_* tms tdi tdo}
set_input_delay {*}$control -max 4500 [get_ports -filter "direction == input" $south]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" $south]
set_output_delay {*}$control -max 4500 [get_ports -filter "direction == output" $south]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" $south]

# Test: chain 71 holds the control clock's flops, every other chain the core's.
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 4500 [get_ports {scan_in[71]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$control -max 4500 [get_ports {scan_out[71]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[71]}]

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$control 0 [get_ports ctl_rst_n]

# CROSSINGS
set into_core [get_pins {u_bist_ctrl.u_ctrl_sync.meta*/D u_err.u_clear_sync.meta*/D}]
set into_control [get_pins {u_bist_ctrl.u_status_sync.meta*/D u_reg_port.u_core_sync.meta*/D}]

# Control to core through level synchronizers: one core period, so that the
# bits of a bus arrive within one cycle of each other.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ctl_clk] -to $into_core
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ctl_clk] -to $into_core

# Core to control through level synchronizers, bounded the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_control
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $into_control

# ASYNCHRONOUS INPUTS
# The resets are asynchronous at the pins. rst_n enters the core reset
# synchronizer; ctl_rst_n enters the control one and, so that the core sees a
# control reset at once, a level synchronizer on clk. Each path is bounded to
# one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.meta*/D]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# Bounded as rst_n.
set_max_delay 943 -ignore_clock_latency -from [get_ports ctl_rst_n] \
  -to [get_pins {u_ctl_rst_sync.meta*/D u_bist_ctrl.u_pin_sync.meta*/D}]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports ctl_rst_n]
