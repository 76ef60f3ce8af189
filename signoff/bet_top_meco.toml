include = ["signoff/bet_top.limits.toml", "signoff/bet_top_spare.power.toml"]
design = "designs/bet_top_meco.json"
patience = 3

[vars]
layout = "build/bet_top_meco/6_final"
views = "build/bet_part_meco/views"
kit = "build/kit_update/lib/NLDM/asap7sc7p5t"
rules = "build/kit_update/rcx_patterns.rules"

[files]
synth = "build/bet_top_revised/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# the revision is made in metal only: the spare base's cells stay where they
# are, fill included, and M1 is not touched, so the ports, their order and
# the outline stay as well
[frozen]
start = "build/bet_top_spare/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "metal-only revision on the spare base, wired through its spare cells"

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
]

[[mode]]
name = "func"
sdc = ["constraints/bet_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bet_top.shift.sdc"]

# the metal-only partition, by the views written from its routed layout; its
# own sign-off run is the metal-only partition's
[[macro]]
name = "bet_part"
lef = "$views/bet_part.lef"
gds = "build/bet_part_meco/6_final.gds"
report = "build/signoff/bet_part_meco/report.json"
lib = { slow = "$views/bet_part.slow.lib", typical = "$views/bet_part.typical.lib", fast = "$views/bet_part.fast.lib" }

# the kit's model of the register file has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# port budgets beyond the locked ones
# in shift mode the functional ports keep their functional budgets, and in
# both modes the chain ends get 40% of their clock's period outside
[[timing.port]]
name = ["rpt_valid*", "rpt_data*"]
modes = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["rpt_ready*"]
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["dump_tvalid", "dump_tdata*", "dump_tlast"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dump_tready"]
modes = ["shift"]
input_ns = [0.0, 0.5]

# the core reset comes from a clk register outside, in both modes
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[18]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[18]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first placement, and their ends are tied low in the RTL"

# the chip's micro-bumps as feed points, on the kit-update layout's M9 straps:
# a 16 um pad over a pair of straps of its own rail, 40 um apart on each rail,
# in a staggered map with no two pad centres closer than 24 um. VSS keeps the
# released rows and VDD takes the rows between them and one at each die edge;
# the east VDD column gets no pad, since it would overhang the die. make
# spare-power-sources writes the points into the included file.
[power]
mode = "func"

# apb inputs that the logic does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte offset is unused; a transfer is taken in its setup phase and answered in its access phase, so penable is read only by the protocol assertion"

# apb crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request*"]
to = ["u_apb_cdc.u_request_sync.*"]
reason = "four-phase request from the apb_pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.ack*"]
to = ["u_apb_cdc.u_ack_sync.*"]
reason = "four-phase acknowledge from the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.core_ready*"]
to = ["u_apb_cdc.u_core_ready_sync.*"]
reason = "core-ready flag, low while the clk domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.held_address*", "u_apb_cdc.held_write*", "u_apb_cdc.held_wdata*"]
reason = "held from before the request rises until the acknowledge is seen, and sampled only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.held_rdata*"]
reason = "loaded before the acknowledge rises, and sampled only behind the synchronized acknowledge"

# resets
[[crossing]]
scheme = "other"
from = ["apb_presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizer of the apb_pclk domain out of the path, so apb_presetn acts directly under the tester's control"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer of the apb_pclk domain"
