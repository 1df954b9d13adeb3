include = "signoff/hiz_bank.limits.toml"
design = "designs/hiz_bank.json"

# The sustained workload runs about 233,000 cycles, which the gate-level runs take minutes to simulate
patience = 3

[files]
synth = "build/hiz_bank/synth/1_synth.v"
odb = "build/hiz_bank/final.odb"
gds = "build/hiz_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# tag SRAM: not given by the specification, scaled from the 256x128 figure by word width (an estimate)
[power.macro_mw]
fakeram_256x64 = 1.75

# Scan added by the flow: the RTL ties scan_out low and leaves scan_in unread, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# test_mode reaches the partition with the top's other test ports, but the partition has no reset synchronizer to
# bypass and its clock gates take scan_en as their test enable, so nothing inside reads it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept so that every copy has the top's full set of test ports; the partition has no logic that test mode changes"

# Port budgets, derived from the top's floorplan: every port is registered here and at the top's centre
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.559]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift at 200 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the register file of the top's RTL, which the bench simulates around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Coverage exclusions: code that no input sequence at the ports can reach

[[coverage.exclude]]
module = "hiz_bank_command"
text = ["end else if (command[CMD_INVALIDATE]) begin"]
reason = "the else arm ends a command that has neither FLUSH nor INVALIDATE set, but the top raises cfg_cmd_valid only for a CMD write with one of them set"

[[coverage.exclude]]
module = "hiz_fill_control"
text = ["if (write_issue) begin"]
reason = "the bank's scheduler gives a fill write the highest priority, so write_issue is high in every FILL_WRITE cycle and the fill never waits there"
