include = ["signoff/cdd_top.limits.toml", "signoff/cdd_top.power.toml"]
design = "designs/cdd_top_eco.json"

# The top holds eight slices flat in its GDS and netlist runs.
patience = 3

[vars]
slice_views = "build/cdd_slice/views"
release = "build/cdd_top/results/asap7/cdd_top/base"
eco = "build/cdd_top/results/asap7/cdd_top/eco"

# The patched RTL's synthesis is the equivalence reference of the ECO'd top.
[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# MODES
# Release 1.0's constraints with the user mask's crossings.
[[mode]]
name = "func"
sdc = ["flow/cdd_top/func.sdc", "flow/cdd_top_eco/user_mask.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdd_top/shift.sdc", "flow/cdd_top_eco/user_mask.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/cdd_top/mbist.sdc", "flow/cdd_top_eco/user_mask.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SLICE
# The routed slice, with one timing view a corner, each written in a session
# of its own from the SDC without its driving cell (make views-slice). CI's
# early check reads the views of the slice's clock-tree abstract instead.
[[macro]]
name = "cdd_slice"
lef = "$slice_views/cdd_slice.lef"
gds = "$slice_views/cdd_slice.gds"
lib = { slow = "$slice_views/cdd_slice_slow.lib", typical = "$slice_views/cdd_slice_typ.lib", fast = "$slice_views/cdd_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
reason = "both resets are asynchronous at the pins and enter only two-flop synchronizers: cdd_reset_sync in each domain, and a level synchronizer that lets clk see a control reset at once"

[[crossing]]
scheme = "synchroniser"
from = ["bist_ctrl[*]_reg", "clr_req_reg", "clr_mask[*]_reg"]
to = ["u_bist_ctrl.u_ctrl_sync.meta*", "u_err.u_clear_sync.meta*"]
reason = "BIST select and start are levels from the TAP; the error clear is a four-phase request whose mask is set a control cycle before the request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done_q_reg", "u_bist_ctrl.pass_q_reg", "u_bist_ctrl.fail_q[*]_reg", "func_rst_reg", "bist_sel_reg", "live_reg", "loaded[*]_reg", "err[*]_reg", "clr_ack_reg", "running_reg"]
to = ["u_bist_ctrl.u_status_sync.meta*", "u_reg_port.u_core_sync.meta*"]
reason = "BIST status and core status are levels read by the TAP and the register port, and the clear acknowledge closes the four-phase handshake"

# FROZEN
# The ECO against the routed top of release 1.0. Filler and decap cells
# that covered the sites of new cells are taken out, and the others return
# where they were; reports/asap7/cdd_top/eco/eco_spacers_removed.txt lists
# each one taken out with the new cell over it (the check does not count
# fillers). The clock tree keeps every cell, place and sink of release 1.0,
# and gains the new flops with the leaf and pad buffers that clock them.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_clock_leaf_*", "eco_clock_pad_*", "mask_ack_reg", "mask_req_reg", "mask_pending*",
  "u_mask.*", "u_reg_port.mask_ack_s_reg", "u_reg_port.state[5]_reg", "u_reg_port.state[6]_reg",
  "u_reg_port.u_mask_ack_sync.*", "u_scaler.queue_mask*", "u_scaler.read_mask_reg", "u_scaler.win_mask_reg",
  "u_seq.mask_in_use*", "u_seq.mask_loaded_reg"]
reason = "the user mask's new flops and the leaf and pad buffers that clock them join the clock tree"

# ECO TARGETS
# The patch of the synthesized RTL has 467 cells (39 flops, 391 gates and 37
# inverters, flow/cdd_top_eco/patch_netlist.py). The layout may add the clock
# leaf and pad buffers of the new flops, at most a fifth more in all. Nets
# routed again are the patch's own, the nets of old pins that it moved, and
# old wires over new cells, at most three for each cell of the patch.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "nets_rerouted"
max = 1400

# USER MASK
[[crossing]]
scheme = "synchroniser"
from = ["mask_req_reg"]
to = ["u_mask.u_req_sync.meta*"]
reason = "the user mask write is a four-phase request from the register port"

[[crossing]]
scheme = "synchroniser"
from = ["mask_ack_reg"]
to = ["u_reg_port.u_mask_ack_sync.meta*"]
reason = "the acknowledge closes the user mask's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_mask.mask_data[*]_reg"]
to = ["mask_pending[*]_reg"]
gated_by = ["u_mask.req_seen_reg"]
reason = "the control copy of the mask is held from a control cycle before the request rises until the acknowledge is seen, and the core takes it only when the synchronized request is high"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and its two low bits are ignored (interface note, Register port)"
