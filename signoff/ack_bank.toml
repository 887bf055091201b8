include = "signoff/ack_bank.limits.toml"
design = "designs/ack_bank.json"
patience = 3

[files]
synth = "build/ack_bank/synth.v"
odb = "build/ack_bank/final.odb"
gds = "build/ack_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ack_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ack_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
