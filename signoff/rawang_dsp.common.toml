# Macros, scan, crossings and allowances, shared by the configurations of every release and grade

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Host bridge handshake, hclk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.request"]
reason = "four-phase request level into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.acknowledge"]
reason = "four-phase acknowledge level into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.u_core_down_sync.stage_2"]
reason = "the hclk side's view of a core reset (core_down), a level into a two-flop synchronizer on core_clk that arms the core side after the reset"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.payload_write", "u_host_bridge.payload_wide", "u_host_bridge.payload_addr", "u_host_bridge.payload_wdata"]
reason = "request payload, held while the request is up and captured on core_clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.response_error", "u_host_bridge.response_rdata"]
reason = "response, held until the acknowledge falls and captured on hclk only once the synchronized acknowledge is seen"

# core_rst_n is asynchronous at the pin: a reset synchronizer in each clock domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the core_clk and hclk reset synchronizers"

# AHB-Lite: NONSEQ and SEQ are served alike, and IDLE and BUSY both get a zero-wait OKAY,
# so the slave decodes a transfer from htrans[1] alone.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, so only htrans[1] is read"
