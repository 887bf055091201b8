include = "signoff/ack_tracker.limits.toml"
design = "designs/ack_tracker.json"
patience = 6
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/ack_tracker/synth.v"
odb = "build/ack_tracker/final.odb"
gds = "build/ack_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ack_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ack_tracker.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "ack_bank"
lef = "build/ack_bank/ack_bank.lef"
gds = "build/ack_bank/final.gds"
lib = { slow = "build/ack_bank/ack_bank_slow.lib", typical = "build/ack_bank/ack_bank_typical.lib", fast = "build/ack_bank/ack_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
reason = "asynchronous resets from outside pins, each into its own two-flop synchroniser"

# bump sites: written by flow/bump_sites.tcl from the top's grid, do not edit
# bump sites end
