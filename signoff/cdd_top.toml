include = ["signoff/cdd_top.limits.toml", "signoff/cdd_top.power.toml"]
design = "design.json"

# The top holds eight slices flat in its GDS and netlist runs.
patience = 3

[vars]
slice_views = "build/cdd_slice/views"

[files]
synth = "build/cdd_top/results/asap7/cdd_top/base/1_2_yosys.v"
odb = "build/cdd_top/results/asap7/cdd_top/base/6_final.odb"
gds = "build/cdd_top/results/asap7/cdd_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/cdd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdd_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/cdd_top/mbist.sdc"]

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
reason = "BIST status and core status are levels read by the TAP and the register port, and the clear acknowledge closes the four-phase handshake. Pass and the fail bits settle a clk cycle before done rises and change a cycle after it falls, and every mode bounds these paths to one clk period, so a read that sees done set sees the final pass and fail bits"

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
