include = ["signoff/scp.limits.toml", "signoff/scp_b1.limits.toml", "signoff/scp_power.toml"]
design = "eco/b1_design.json"

[vars]
b0 = "build/b0"
b1 = "build/b1"

[files]
synth = "$b1/synth/1_2_yosys.v"
odb = "$b1/scp_b1.odb"
gds = "$b1/scp_b1.gds"

# B1 changes B0 in metal alone: the change is wired through spare cells that
# the base layers already hold
[frozen]
start = "$b0/scp_b0.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/b0.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only HTRANS[1] (a transfer is requested) is read"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ahb.u_core_reset_sync.stage1"]
reason = "synchronous assertion and release through two-stage synchronizers, in core_clk and, for the slave's view of the core reset, in hclk: the reset takes effect on the second edge after core_rst_n changes"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset_sync.stage1", "u_ahb_reset_sync.sync_reset_n"]
reason = "asserted at once by the clear of both stages of a two-stage synchronizer in hclk, whose first stage takes a constant 1, and released through it on the second hclk edge after hresetn rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the register crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "held stable by the slave from before the request rises until the acknowledge is seen; captured in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_rdata", "u_crossing.response_error"]
reason = "held stable by the core side from before the acknowledge rises until the request falls; taken in hclk on the synchronized acknowledge"
