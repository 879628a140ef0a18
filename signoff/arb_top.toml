include = "signoff/arb_top.limits.toml"
design = "design.json"

# the routed decoder's views; early runs take those of the placed decoder
[vars]
decoder_views = "build/line_decoder/views"

[files]
synth = "build/arb_top/synth.v"
odb = "build/arb_top/final.odb"
gds = "build/arb_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/arb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arb_top_shift.sdc"]

# macros
[[macro]]
name = "rx_phy"
lef = "views/rx_phy.lef"
lib = { slow = "views/rx_phy_ss.lib", typical = "views/rx_phy_tt.lib", fast = "views/rx_phy_ff.lib" }
model = ["tb/rx_phy_model.sv"]

[[macro]]
name = "line_decoder"
lef = "$decoder_views/line_decoder.lef"
gds = "build/line_decoder/final.gds"
# the decoder's own sign-off run (make signoff-line_decoder writes it here), which levels needs to say PASS
report = "build/line_decoder/signoff/report.json"
lib = { slow = "$decoder_views/line_decoder_ss.lib", typical = "$decoder_views/line_decoder_tt.lib", fast = "$decoder_views/line_decoder_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ports beyond the locked budgets
[[timing.port]]
name = "rst_ahb_n"
modes = ["func"]
input_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the scan ports, idle in the functional mode: the record links' 40% outside, since the top's wire from a decoder's
# scan pin to its west-face port takes part of the 60% that the decoder leaves outside its own pin
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.analog_port]]
name = ["phy_rx_p*", "phy_rx_n*", "phy_refclk_p", "phy_refclk_n"]
reason = "serial lane and reference clock inputs wired straight to the phy receivers, with no clock of the block"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout, so the netlist shifts only with scan_en high"

# ports that the design leaves unread or constant
[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes a 64 KB window, and the bus decoder selects it by ahb_hsel from the upper address bits"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]",
  "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "every transfer is taken singly whatever its burst, protection or sequential flag; a transfer is NONSEQ or SEQ, both of which have htrans[1] high"

[[allow]]
what = "constant_output"
names = ["rec0_data[255]", "rec1_data[255]"]
reason = "bit 255 is the top bit of the record kind, and the kinds run from 1 to 4"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in every clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["u_reset_sync_ahb.async_stage*"]
modes = ["func"]
reason = "the bus reset clears the core side through its own reset_sync in clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_phy_n", "rst_ahb_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester drives the resets on the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.lock"]
reason = "phy lane lock is asynchronous to every clock and passes sync_bit in clk_core and clk_ahb"

[[crossing]]
scheme = "other"
from = ["u_lane_fifo*.storage*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a chain ends on a lane fifo word, and scan_out is read only in shift mode, where every flop is on the shift clock"

# synthesis names the lane fifo pointer registers after the sync_bit input net they drive
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.g_pointer_sync*.u_sync_*.d", "u_lane_fifo*.g_drop_sync*.u_sync_drop.d"]
reason = "Gray-coded lane fifo pointers and truncation count, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.u_sync_request.d", "u_lane_fifo*.read_acknowledge"]
reason = "lane fifo reset handshake, each level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo*.storage*"]
reason = "lane fifo words are read only once the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.drop_request", "u_lane_fifo*.drop_acknowledge"]
reason = "truncation interrupt handshake between the core and bus sides, each level held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.acknowledge", "core_ready"]
reason = "configuration bridge request and acknowledge levels and the core ready status"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_*", "u_cfg_bridge.core_rdata", "u_cfg_bridge.core_error"]
reason = "bridge address, write data and response are held until the synchronized request or acknowledge is seen"
