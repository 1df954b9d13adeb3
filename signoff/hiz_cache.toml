include = ["signoff/hiz_cache.limits.toml", "signoff/hiz_cache_bumps.toml"]
design = "design.json"

# The sustained workload runs about 233,000 cycles, which the gate-level runs take minutes to simulate
patience = 3

[files]
synth = "build/hiz_cache/synth/1_synth.v"
odb = "build/hiz_cache/final.odb"
gds = "build/hiz_cache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_cache_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "hiz_bank"
lef = "build/hiz_bank/views/hiz_bank.lef"
gds = "build/hiz_bank/final.gds"
lib = { slow = "build/hiz_bank/views/hiz_bank_slow.lib", fast = "build/hiz_bank/views/hiz_bank_fast.lib", typical = "build/hiz_bank/views/hiz_bank_typical.lib" }

# Scan added by the flow: the RTL ties the top's own scan_out bits low, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
  "axi_awaddr[3]", "axi_arburst", "axi_arcache", "axi_arlen", "axi_arprot", "axi_arsize", "axi_awburst", "axi_awcache",
  "axi_awlen", "axi_awprot", "axi_awsize", "axi_wlast", "axi_wstrb"]
reason = "every AXI transfer is one aligned 16-byte beat with fixed burst, cache and protection fields, all write strobes and WLAST set (interface, AXI4 manager)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "axi_rlast"]
reason = "NONSEQ and SEQ both start a transfer, so only HTRANS[1] is read; no writable register field covers HWDATA bits 8 to 11; every read is one beat, so RLAST is always set"

# Clock-domain crossings: the configuration handshake between fabric_clk and core_clk, and the resets

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two stages of their own clock; the core side also sees the fabric reset through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset.released"]
modes = ["func"]
reason = "the fabric domain's released reset, seen by the core side through a two-flop synchronizer so that a core transfer never waits on a fabric side held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ahb.request$*"]
reason = "request of the four-phase handshake, seen by the core side through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.armed*", "u_config_core.acknowledge*"]
reason = "acknowledge of the four-phase handshake and the core side's armed flag, seen by the fabric side through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_config_ahb.request_index*", "u_config_ahb.request_write*", "u_config_ahb.request_wdata*"]
reason = "address and write data held by the fabric side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.read_data*"]
reason = "read data held by the core side while the acknowledge is high"

# Coverage exclusions: code that no input sequence at the ports can reach

[[coverage.exclude]]
module = "hiz_bank_command"
text = ["end else if (command[CMD_INVALIDATE]) begin"]
reason = "the else arm ends a command that has neither FLUSH nor INVALIDATE set, but the top raises cfg_cmd_valid only for a CMD write with one of them set"

[[coverage.exclude]]
module = "hiz_fill_control"
text = ["if (write_issue) begin"]
reason = "the bank's scheduler gives a fill write the highest priority, so write_issue is high in every FILL_WRITE cycle and the fill never waits there"

[[coverage.exclude]]
module = "hiz_config_ahb"
text = ["default: begin"]
reason = "the state register has three bits for five states, and the default arm only recovers from the three unused codes"
