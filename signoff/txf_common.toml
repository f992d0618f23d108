# Ports, macros, platform and crossings of the block, shared by the sign-off of both speed grades. Each grade's
# configuration gives the modes, which set core_clk's period.

# The functional ports keep their budgets while the tester shifts, at the shift clock's period, so that
# every port stays timed in both modes.
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "net_time*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = "lb_*"
modes = ["shift"]
input_pct = [0, 50]

# The scan ports keep their shift budgets in functional mode, where scan_en holds the chains still, so that
# they stay timed in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

# SRAMs: the seven-layer copy of the kit's views, with models of our own that have the LEF's pins
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/asap7_m7/lef/fakeram_256x128.lef"
lib = { typical = "build/platform/asap7_m7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7_m7/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/asap7_m7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7_m7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/asap7_m7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Seven-layer stack, built by scripts/setup_platform.tcl
[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Reset ports, asynchronous to every clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mdm_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset port enters its own two-stage reset synchronizer, which asserts at once and releases on its clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mdm_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset static while it shifts"

# Descriptor FIFO, mdm_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_burst_buf.u_desc_fifo.wr_gray*", "u_burst_buf.u_desc_fifo.rd_gray*"]
reason = "Gray write and read pointers of the four-entry descriptor FIFO, one bit changing per write or read, each through a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_burst_buf.u_desc_fifo.entry*"]
reason = "descriptor words, written on mdm_clk before the write pointer moves and read on core_clk only while the synchronized write pointer differs from the read pointer"

# Burst buffer bank handover
[[crossing]]
scheme = "synchroniser"
from = ["u_burst_buf.u_write.hand_tgl*", "u_burst_buf.u_write.done_tgl*", "u_burst_buf.u_read.ret_tgl*", "u_burst_buf.u_read.ack_tgl*"]
reason = "ownership toggles, one per macro each way and one per bank each way, that change once per handover and pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_burst_buf.u_write.info*"]
reason = "per-burst information (last beat index, overlong flag), held on mdm_clk from the bank's done toggle until the core acknowledges it, and loaded on core_clk only on the synchronized done toggle"

# APB bridge, apb_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_tgl*", "u_apb_bridge.ack_tgl*"]
reason = "request and acknowledge toggles of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write*", "u_apb_bridge.hold_addr*", "u_apb_bridge.hold_wdata*", "u_apb_bridge.hold_strb_ok*"]
reason = "request fields, held on apb_clk from the request toggle until the acknowledge returns, and loaded on core_clk only when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ret_rdata*", "u_apb_bridge.ret_err*"]
reason = "response fields, loaded on core_clk with the acknowledge toggle and held until the next request, taken on apb_clk only when the synchronized acknowledge matches the request"

# Reset handshake between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_core_rst_sync.u_sync_rst2", "u_reset_ctrl.u_mdm_rst_sync.u_sync_rst2", "u_reset_ctrl.u_apb_rst_sync.u_sync_rst2"]
reason = "each domain's reset request, from the last stage of its reset synchronizer, through a two-flop synchronizer into every domain that shares a crossing with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_sync_core_in_mdm.sync_q2*", "u_reset_ctrl.u_sync_core_in_apb.sync_q2*", "u_reset_ctrl.u_sync_mdm_in_core.sync_q2*", "u_reset_ctrl.u_sync_apb_in_core.sync_q2*"]
reason = "acknowledges of the reset requests, returned from the peers' synchronizers through two-flop synchronizers in the requesting domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.mdm_link_locked*"]
reason = "link lock, a level set on mdm_clk after a core reset and cleared by a modem reset, through a two-flop synchronizer"

# The specification ignores the APB protection bits.
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the interface specification: apb_pprot is ignored"

# Coverage
# The offset step (e * 4096 + 2^(s-1)) >>> s of the LMS fits 27 bits for every shift from 1 to 31.
# LMS_CTRL refuses a shift of 0, which only its reset value holds, and that value also has 0 passes,
# so no step is taken and the clamp never acts.
[[coverage.exclude]]
module = "txf_lms_adapt"
text = ["if (&v[NP-1:26] || ~(|v[NP-1:26])) begin"]
reason = "the offset step fits 27 bits at every shift that LMS_CTRL accepts, and the reset value's shift of 0 comes with no pass"
