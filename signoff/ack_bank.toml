include = "signoff/ack_bank.limits.toml"
design = "designs/ack_bank.json"
patience = 3

[files]
synth = "build/ack_bank/synth.v"
odb = "build/ack_bank/final.odb"
gds = "build/ack_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ack_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ack_bank.shift.sdc"]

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

# Port budgets from the spine's side of each bank edge: the T6 register drives the
# B7 input register, and the B12 output register feeds the T13 register, each
# across one core period, shared half and half at the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no clock gate, clock mux or reset bypass, so test mode selects nothing inside it; the port keeps one scan interface for every partition"

[[allow]]
what = "unread_input"
names = ["up_data[3]"]
reason = "the update's first flag serves the crossbar's frame hold in the spine; a bank acts on the last flag alone"
