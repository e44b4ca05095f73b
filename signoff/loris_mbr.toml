include = ["signoff/loris_mbr.limits.toml", "signoff/$variant.toml"]
name = "loris_mbr-$variant"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/loris_mbr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loris_mbr.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each passes a two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_bready", "m_axi_rready", "s_axil_rresp", "s_axil_bresp[0]"]
reason = "fixed burst shape of every AXI4 transfer; IDs count 4 lanes and 4 read slots; responses are always taken; AXI4-Lite reads never fail and a write answers OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "s_axil_wstrb", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "write responses are counted, not matched; reads have a fixed length; registers are written whole at word addresses"

[[retimed]]
registers = ["g_lane*.u_lane.queue", "g_lane*.u_lane.head_tile", "g_lane*.u_lane.head_masked", "g_lane*.u_lane.head_match", "u_expander.slot_full", "u_expander.slot_valid"]
reason = "the rtl proof reports the next states of these registers as different from the RTL: the tile, masked and mask bits of the entry queues, the queue-head copies, the pointer-cache match vector that the lookup works out a cycle ahead, and the expander's full and valid flags; the equivalence job proves the routed netlist equal to the RTL at every port, and the random runs cover what these registers feed"
