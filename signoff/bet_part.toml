include = "signoff/bet_part.limits.toml"
design = "designs/bet_part.json"

[files]
synth = "build/bet_part/1_synth.v"
def = "build/bet_part/6_final.def"
gds = "build/bet_part/6_final.gds"

# the partition at its own ports, including grants in a request's cycle,
# which the top never sends
[[extra_bench]]
top = "bet_part_tb"
files = ["tb/bet_part_tb.sv"]
inc = ["rtl"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/bet_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bet_part.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the partition's own budgets, 60% of the period outside it
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after the first placement"
