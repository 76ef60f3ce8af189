include = "signoff/bet_part.limits.toml"
design = "designs/bet_part.json"

[vars]
kit = "build/kit_update/lib/NLDM/asap7sc7p5t"
rules = "build/kit_update/rcx_patterns.rules"

[files]
synth = "build/bet_part/1_synth.v"
def = "build/bet_part_spare/6_final.def"
gds = "build/bet_part_spare/6_final.gds"

# the partition at its own ports, including grants in a request's cycle,
# which the top never sends
[[extra_bench]]
top = "bet_part_tb"
files = ["tb/bet_part_tb.sv"]
inc = ["rtl"]
plusargs = ["+seed=1", "+seed=2"]

# spare groups go into free sites and every signal net is routed again from
# M2, so no cell of the ECO layout moves and its ports, their order and the
# outline stay; fill gives way to the spares, and the placement check does
# not count fill, so it needs no exception
[frozen]
start = "build/bet_part_eco/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "spare cells in free sites of the kit-update layout, fill laid again around them, and every signal net routed again from M2"

# the updated kit's Liberty, with the banned cells marked dont-use, and its
# extraction rules with the scaled wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "$rules"
lib = [
  "${kit}_AO_LVT_SS_nldm_211120.lib.gz", "${kit}_INVBUF_LVT_SS_nldm_220122.lib.gz", "${kit}_OA_LVT_SS_nldm_211120.lib.gz",
  "${kit}_SEQ_LVT_SS_nldm_220123.lib", "${kit}_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "${kit}_AO_RVT_SS_nldm_211120.lib.gz", "${kit}_INVBUF_RVT_SS_nldm_220122.lib.gz", "${kit}_OA_RVT_SS_nldm_211120.lib.gz",
  "${kit}_SEQ_RVT_SS_nldm_220123.lib", "${kit}_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "${kit}_AO_SLVT_SS_nldm_211120.lib.gz", "${kit}_INVBUF_SLVT_SS_nldm_220122.lib.gz", "${kit}_OA_SLVT_SS_nldm_211120.lib.gz",
  "${kit}_SEQ_SLVT_SS_nldm_220123.lib", "${kit}_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$rules"
lib = [
  "${kit}_AO_LVT_TT_nldm_211120.lib.gz", "${kit}_INVBUF_LVT_TT_nldm_220122.lib.gz", "${kit}_OA_LVT_TT_nldm_211120.lib.gz",
  "${kit}_SEQ_LVT_TT_nldm_220123.lib", "${kit}_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "${kit}_AO_RVT_TT_nldm_211120.lib.gz", "${kit}_INVBUF_RVT_TT_nldm_220122.lib.gz", "${kit}_OA_RVT_TT_nldm_211120.lib.gz",
  "${kit}_SEQ_RVT_TT_nldm_220123.lib", "${kit}_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "${kit}_AO_SLVT_TT_nldm_211120.lib.gz", "${kit}_INVBUF_SLVT_TT_nldm_220122.lib.gz", "${kit}_OA_SLVT_TT_nldm_211120.lib.gz",
  "${kit}_SEQ_SLVT_TT_nldm_220123.lib", "${kit}_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$rules"
lib = [
  "${kit}_AO_LVT_FF_nldm_211120.lib.gz", "${kit}_INVBUF_LVT_FF_nldm_220122.lib.gz", "${kit}_OA_LVT_FF_nldm_211120.lib.gz",
  "${kit}_SEQ_LVT_FF_nldm_220123.lib", "${kit}_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "${kit}_AO_RVT_FF_nldm_211120.lib.gz", "${kit}_INVBUF_RVT_FF_nldm_220122.lib.gz", "${kit}_OA_RVT_FF_nldm_211120.lib.gz",
  "${kit}_SEQ_RVT_FF_nldm_220123.lib", "${kit}_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "${kit}_AO_SLVT_FF_nldm_211120.lib.gz", "${kit}_INVBUF_SLVT_FF_nldm_220122.lib.gz", "${kit}_OA_SLVT_FF_nldm_211120.lib.gz",
  "${kit}_SEQ_SLVT_FF_nldm_220123.lib", "${kit}_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]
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
