# USER MASK CROSSINGS
# Read after the mode's own constraints of release 1.0.
set mask_into_core [get_pins {u_mask.u_req_sync.meta*/D}]
set mask_held_data [get_pins {mask_pending*/D}]
set mask_into_control [get_pins {u_reg_port.u_mask_ack_sync.meta*/D}]

# The mask request enters a level synchronizer, bounded to one core period
# as the other crossings into the core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ctl_clk] -to $mask_into_core
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ctl_clk] -to $mask_into_core

# The held mask is taken two core cycles after the request is seen, and has
# been stable for a control cycle before the request rose.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ctl_clk] -to $mask_held_data
# No hold check on held data between asynchronous clocks.
set_false_path -hold -from [get_clocks ctl_clk] -to $mask_held_data

# The acknowledge returns through a level synchronizer, bounded the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $mask_into_control
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $mask_into_control
