include = ["signoff/bet_top.limits.toml", "signoff/bet_top.power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/bet_top/6_final"
views = "build/bet_part/views"

[files]
synth = "build/bet_top/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/bet_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bet_top.shift.sdc"]

# the hardened partition, by the views that its flow writes from its routed layout
[[macro]]
name = "bet_part"
lef = "$views/bet_part.lef"
gds = "build/bet_part/6_final.gds"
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

# the chip's micro-bumps as feed points: a 16 um pad over a pair of M9 straps
# of its own rail, 40 um apart on each rail, in rows from the south bank strip
# to the north one; points along both straps, end to end, stand for the metal
# under each pad, and make power-sources writes them into the included file.
# The east VDD column has a single strap, since its pair would cross the die's
# edge.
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
