include = "signoff/bet_top.limits.toml"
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

# the chip's micro-bumps as feed points: a 16 um pad on an M9 strap of its own
# rail, 40 um apart on each rail, in rows from the south bank strip to the north
# one; points along the strap, end to end, stand for the strap under each
# pad, as the power grid analysis of the floorplan lists them
[power]
mode = "func"
sources.VDD = [["M9", 30.000, 10.892], ["M9", 30.000, 12.892], ["M9", 30.000, 14.892], ["M9", 30.000, 16.892], ["M9", 30.000, 18.892], ["M9", 30.000, 20.892], ["M9", 30.000, 22.892], ["M9", 30.000, 24.892], ["M9", 30.000, 48.054], ["M9", 30.000, 50.054], ["M9", 30.000, 52.054], ["M9", 30.000, 54.054], ["M9", 30.000, 56.054], ["M9", 30.000, 58.054], ["M9", 30.000, 60.054], ["M9", 30.000, 62.054], ["M9", 30.000, 85.217], ["M9", 30.000, 87.217], ["M9", 30.000, 89.217], ["M9", 30.000, 91.217], ["M9", 30.000, 93.217], ["M9", 30.000, 95.217], ["M9", 30.000, 97.217], ["M9", 30.000, 99.217], ["M9", 30.000, 122.379], ["M9", 30.000, 124.379], ["M9", 30.000, 126.379], ["M9", 30.000, 128.379], ["M9", 30.000, 130.379], ["M9", 30.000, 132.379], ["M9", 30.000, 134.379], ["M9", 30.000, 136.379], ["M9", 30.000, 159.541], ["M9", 30.000, 161.541], ["M9", 30.000, 163.541], ["M9", 30.000, 165.541], ["M9", 30.000, 167.541], ["M9", 30.000, 169.541], ["M9", 30.000, 171.541], ["M9", 30.000, 173.541], ["M9", 30.000, 196.703], ["M9", 30.000, 198.703], ["M9", 30.000, 200.703], ["M9", 30.000, 202.703], ["M9", 30.000, 204.703], ["M9", 30.000, 206.703], ["M9", 30.000, 208.703], ["M9", 30.000, 210.703], ["M9", 30.000, 233.866], ["M9", 30.000, 235.866], ["M9", 30.000, 237.866], ["M9", 30.000, 239.866], ["M9", 30.000, 241.866], ["M9", 30.000, 243.866], ["M9", 30.000, 245.866], ["M9", 30.000, 247.866], ["M9", 30.000, 271.028], ["M9", 30.000, 273.028], ["M9", 30.000, 275.028], ["M9", 30.000, 277.028], ["M9", 30.000, 279.028], ["M9", 30.000, 281.028], ["M9", 30.000, 283.028], ["M9", 30.000, 285.028], ["M9", 70.000, 10.892], ["M9", 70.000, 12.892], ["M9", 70.000, 14.892], ["M9", 70.000, 16.892], ["M9", 70.000, 18.892], ["M9", 70.000, 20.892], ["M9", 70.000, 22.892], ["M9", 70.000, 24.892], ["M9", 70.000, 48.054], ["M9", 70.000, 50.054], ["M9", 70.000, 52.054], ["M9", 70.000, 54.054], ["M9", 70.000, 56.054], ["M9", 70.000, 58.054], ["M9", 70.000, 60.054], ["M9", 70.000, 62.054], ["M9", 70.000, 85.217], ["M9", 70.000, 87.217], ["M9", 70.000, 89.217], ["M9", 70.000, 91.217], ["M9", 70.000, 93.217], ["M9", 70.000, 95.217], ["M9", 70.000, 97.217], ["M9", 70.000, 99.217], ["M9", 70.000, 122.379], ["M9", 70.000, 124.379], ["M9", 70.000, 126.379], ["M9", 70.000, 128.379], ["M9", 70.000, 130.379], ["M9", 70.000, 132.379], ["M9", 70.000, 134.379], ["M9", 70.000, 136.379], ["M9", 70.000, 159.541], ["M9", 70.000, 161.541], ["M9", 70.000, 163.541], ["M9", 70.000, 165.541], ["M9", 70.000, 167.541], ["M9", 70.000, 169.541], ["M9", 70.000, 171.541], ["M9", 70.000, 173.541], ["M9", 70.000, 196.703], ["M9", 70.000, 198.703], ["M9", 70.000, 200.703], ["M9", 70.000, 202.703], ["M9", 70.000, 204.703], ["M9", 70.000, 206.703], ["M9", 70.000, 208.703], ["M9", 70.000, 210.703], ["M9", 70.000, 233.866], ["M9", 70.000, 235.866], ["M9", 70.000, 237.866], ["M9", 70.000, 239.866], ["M9", 70.000, 241.866], ["M9", 70.000, 243.866], ["M9", 70.000, 245.866], ["M9", 70.000, 247.866], ["M9", 70.000, 271.028], ["M9", 70.000, 273.028], ["M9", 70.000, 275.028], ["M9", 70.000, 277.028], ["M9", 70.000, 279.028], ["M9", 70.000, 281.028], ["M9", 70.000, 283.028], ["M9", 70.000, 285.028], ["M9", 110.000, 10.892], ["M9", 110.000, 12.892], ["M9", 110.000, 14.892], ["M9", 110.000, 16.892], ["M9", 110.000, 18.892], ["M9", 110.000, 20.892], ["M9", 110.000, 22.892], ["M9", 110.000, 24.892], ["M9", 110.000, 48.054], ["M9", 110.000, 50.054], ["M9", 110.000, 52.054], ["M9", 110.000, 54.054], ["M9", 110.000, 56.054], ["M9", 110.000, 58.054], ["M9", 110.000, 60.054], ["M9", 110.000, 62.054], ["M9", 110.000, 85.217], ["M9", 110.000, 87.217], ["M9", 110.000, 89.217], ["M9", 110.000, 91.217], ["M9", 110.000, 93.217], ["M9", 110.000, 95.217], ["M9", 110.000, 97.217], ["M9", 110.000, 99.217], ["M9", 110.000, 122.379], ["M9", 110.000, 124.379], ["M9", 110.000, 126.379], ["M9", 110.000, 128.379], ["M9", 110.000, 130.379], ["M9", 110.000, 132.379], ["M9", 110.000, 134.379], ["M9", 110.000, 136.379], ["M9", 110.000, 159.541], ["M9", 110.000, 161.541], ["M9", 110.000, 163.541], ["M9", 110.000, 165.541], ["M9", 110.000, 167.541], ["M9", 110.000, 169.541], ["M9", 110.000, 171.541], ["M9", 110.000, 173.541], ["M9", 110.000, 196.703], ["M9", 110.000, 198.703], ["M9", 110.000, 200.703], ["M9", 110.000, 202.703], ["M9", 110.000, 204.703], ["M9", 110.000, 206.703], ["M9", 110.000, 208.703], ["M9", 110.000, 210.703], ["M9", 110.000, 233.866], ["M9", 110.000, 235.866], ["M9", 110.000, 237.866], ["M9", 110.000, 239.866], ["M9", 110.000, 241.866], ["M9", 110.000, 243.866], ["M9", 110.000, 245.866], ["M9", 110.000, 247.866], ["M9", 110.000, 271.028], ["M9", 110.000, 273.028], ["M9", 110.000, 275.028], ["M9", 110.000, 277.028], ["M9", 110.000, 279.028], ["M9", 110.000, 281.028], ["M9", 110.000, 283.028], ["M9", 110.000, 285.028], ["M9", 150.000, 10.892], ["M9", 150.000, 12.892], ["M9", 150.000, 14.892], ["M9", 150.000, 16.892], ["M9", 150.000, 18.892], ["M9", 150.000, 20.892], ["M9", 150.000, 22.892], ["M9", 150.000, 24.892], ["M9", 150.000, 48.054], ["M9", 150.000, 50.054], ["M9", 150.000, 52.054], ["M9", 150.000, 54.054], ["M9", 150.000, 56.054], ["M9", 150.000, 58.054], ["M9", 150.000, 60.054], ["M9", 150.000, 62.054], ["M9", 150.000, 85.217], ["M9", 150.000, 87.217], ["M9", 150.000, 89.217], ["M9", 150.000, 91.217], ["M9", 150.000, 93.217], ["M9", 150.000, 95.217], ["M9", 150.000, 97.217], ["M9", 150.000, 99.217], ["M9", 150.000, 122.379], ["M9", 150.000, 124.379], ["M9", 150.000, 126.379], ["M9", 150.000, 128.379], ["M9", 150.000, 130.379], ["M9", 150.000, 132.379], ["M9", 150.000, 134.379], ["M9", 150.000, 136.379], ["M9", 150.000, 159.541], ["M9", 150.000, 161.541], ["M9", 150.000, 163.541], ["M9", 150.000, 165.541], ["M9", 150.000, 167.541], ["M9", 150.000, 169.541], ["M9", 150.000, 171.541], ["M9", 150.000, 173.541], ["M9", 150.000, 196.703], ["M9", 150.000, 198.703], ["M9", 150.000, 200.703], ["M9", 150.000, 202.703], ["M9", 150.000, 204.703], ["M9", 150.000, 206.703], ["M9", 150.000, 208.703], ["M9", 150.000, 210.703], ["M9", 150.000, 233.866], ["M9", 150.000, 235.866], ["M9", 150.000, 237.866], ["M9", 150.000, 239.866], ["M9", 150.000, 241.866], ["M9", 150.000, 243.866], ["M9", 150.000, 245.866], ["M9", 150.000, 247.866], ["M9", 150.000, 271.028], ["M9", 150.000, 273.028], ["M9", 150.000, 275.028], ["M9", 150.000, 277.028], ["M9", 150.000, 279.028], ["M9", 150.000, 281.028], ["M9", 150.000, 283.028], ["M9", 150.000, 285.028], ["M9", 190.000, 10.892], ["M9", 190.000, 12.892], ["M9", 190.000, 14.892], ["M9", 190.000, 16.892], ["M9", 190.000, 18.892], ["M9", 190.000, 20.892], ["M9", 190.000, 22.892], ["M9", 190.000, 24.892], ["M9", 190.000, 48.054], ["M9", 190.000, 50.054], ["M9", 190.000, 52.054], ["M9", 190.000, 54.054], ["M9", 190.000, 56.054], ["M9", 190.000, 58.054], ["M9", 190.000, 60.054], ["M9", 190.000, 62.054], ["M9", 190.000, 85.217], ["M9", 190.000, 87.217], ["M9", 190.000, 89.217], ["M9", 190.000, 91.217], ["M9", 190.000, 93.217], ["M9", 190.000, 95.217], ["M9", 190.000, 97.217], ["M9", 190.000, 99.217], ["M9", 190.000, 122.379], ["M9", 190.000, 124.379], ["M9", 190.000, 126.379], ["M9", 190.000, 128.379], ["M9", 190.000, 130.379], ["M9", 190.000, 132.379], ["M9", 190.000, 134.379], ["M9", 190.000, 136.379], ["M9", 190.000, 159.541], ["M9", 190.000, 161.541], ["M9", 190.000, 163.541], ["M9", 190.000, 165.541], ["M9", 190.000, 167.541], ["M9", 190.000, 169.541], ["M9", 190.000, 171.541], ["M9", 190.000, 173.541], ["M9", 190.000, 196.703], ["M9", 190.000, 198.703], ["M9", 190.000, 200.703], ["M9", 190.000, 202.703], ["M9", 190.000, 204.703], ["M9", 190.000, 206.703], ["M9", 190.000, 208.703], ["M9", 190.000, 210.703], ["M9", 190.000, 233.866], ["M9", 190.000, 235.866], ["M9", 190.000, 237.866], ["M9", 190.000, 239.866], ["M9", 190.000, 241.866], ["M9", 190.000, 243.866], ["M9", 190.000, 245.866], ["M9", 190.000, 247.866], ["M9", 190.000, 271.028], ["M9", 190.000, 273.028], ["M9", 190.000, 275.028], ["M9", 190.000, 277.028], ["M9", 190.000, 279.028], ["M9", 190.000, 281.028], ["M9", 190.000, 283.028], ["M9", 190.000, 285.028], ["M9", 230.000, 10.892], ["M9", 230.000, 12.892], ["M9", 230.000, 14.892], ["M9", 230.000, 16.892], ["M9", 230.000, 18.892], ["M9", 230.000, 20.892], ["M9", 230.000, 22.892], ["M9", 230.000, 24.892], ["M9", 230.000, 48.054], ["M9", 230.000, 50.054], ["M9", 230.000, 52.054], ["M9", 230.000, 54.054], ["M9", 230.000, 56.054], ["M9", 230.000, 58.054], ["M9", 230.000, 60.054], ["M9", 230.000, 62.054], ["M9", 230.000, 85.217], ["M9", 230.000, 87.217], ["M9", 230.000, 89.217], ["M9", 230.000, 91.217], ["M9", 230.000, 93.217], ["M9", 230.000, 95.217], ["M9", 230.000, 97.217], ["M9", 230.000, 99.217], ["M9", 230.000, 122.379], ["M9", 230.000, 124.379], ["M9", 230.000, 126.379], ["M9", 230.000, 128.379], ["M9", 230.000, 130.379], ["M9", 230.000, 132.379], ["M9", 230.000, 134.379], ["M9", 230.000, 136.379], ["M9", 230.000, 159.541], ["M9", 230.000, 161.541], ["M9", 230.000, 163.541], ["M9", 230.000, 165.541], ["M9", 230.000, 167.541], ["M9", 230.000, 169.541], ["M9", 230.000, 171.541], ["M9", 230.000, 173.541], ["M9", 230.000, 196.703], ["M9", 230.000, 198.703], ["M9", 230.000, 200.703], ["M9", 230.000, 202.703], ["M9", 230.000, 204.703], ["M9", 230.000, 206.703], ["M9", 230.000, 208.703], ["M9", 230.000, 210.703], ["M9", 230.000, 233.866], ["M9", 230.000, 235.866], ["M9", 230.000, 237.866], ["M9", 230.000, 239.866], ["M9", 230.000, 241.866], ["M9", 230.000, 243.866], ["M9", 230.000, 245.866], ["M9", 230.000, 247.866], ["M9", 230.000, 271.028], ["M9", 230.000, 273.028], ["M9", 230.000, 275.028], ["M9", 230.000, 277.028], ["M9", 230.000, 279.028], ["M9", 230.000, 281.028], ["M9", 230.000, 283.028], ["M9", 230.000, 285.028], ["M9", 270.000, 10.892], ["M9", 270.000, 12.892], ["M9", 270.000, 14.892], ["M9", 270.000, 16.892], ["M9", 270.000, 18.892], ["M9", 270.000, 20.892], ["M9", 270.000, 22.892], ["M9", 270.000, 24.892], ["M9", 270.000, 48.054], ["M9", 270.000, 50.054], ["M9", 270.000, 52.054], ["M9", 270.000, 54.054], ["M9", 270.000, 56.054], ["M9", 270.000, 58.054], ["M9", 270.000, 60.054], ["M9", 270.000, 62.054], ["M9", 270.000, 85.217], ["M9", 270.000, 87.217], ["M9", 270.000, 89.217], ["M9", 270.000, 91.217], ["M9", 270.000, 93.217], ["M9", 270.000, 95.217], ["M9", 270.000, 97.217], ["M9", 270.000, 99.217], ["M9", 270.000, 122.379], ["M9", 270.000, 124.379], ["M9", 270.000, 126.379], ["M9", 270.000, 128.379], ["M9", 270.000, 130.379], ["M9", 270.000, 132.379], ["M9", 270.000, 134.379], ["M9", 270.000, 136.379], ["M9", 270.000, 159.541], ["M9", 270.000, 161.541], ["M9", 270.000, 163.541], ["M9", 270.000, 165.541], ["M9", 270.000, 167.541], ["M9", 270.000, 169.541], ["M9", 270.000, 171.541], ["M9", 270.000, 173.541], ["M9", 270.000, 196.703], ["M9", 270.000, 198.703], ["M9", 270.000, 200.703], ["M9", 270.000, 202.703], ["M9", 270.000, 204.703], ["M9", 270.000, 206.703], ["M9", 270.000, 208.703], ["M9", 270.000, 210.703], ["M9", 270.000, 233.866], ["M9", 270.000, 235.866], ["M9", 270.000, 237.866], ["M9", 270.000, 239.866], ["M9", 270.000, 241.866], ["M9", 270.000, 243.866], ["M9", 270.000, 245.866], ["M9", 270.000, 247.866], ["M9", 270.000, 271.028], ["M9", 270.000, 273.028], ["M9", 270.000, 275.028], ["M9", 270.000, 277.028], ["M9", 270.000, 279.028], ["M9", 270.000, 281.028], ["M9", 270.000, 283.028], ["M9", 270.000, 285.028], ["M9", 310.000, 10.892], ["M9", 310.000, 12.892], ["M9", 310.000, 14.892], ["M9", 310.000, 16.892], ["M9", 310.000, 18.892], ["M9", 310.000, 20.892], ["M9", 310.000, 22.892], ["M9", 310.000, 24.892], ["M9", 310.000, 48.054], ["M9", 310.000, 50.054], ["M9", 310.000, 52.054], ["M9", 310.000, 54.054], ["M9", 310.000, 56.054], ["M9", 310.000, 58.054], ["M9", 310.000, 60.054], ["M9", 310.000, 62.054], ["M9", 310.000, 85.217], ["M9", 310.000, 87.217], ["M9", 310.000, 89.217], ["M9", 310.000, 91.217], ["M9", 310.000, 93.217], ["M9", 310.000, 95.217], ["M9", 310.000, 97.217], ["M9", 310.000, 99.217], ["M9", 310.000, 122.379], ["M9", 310.000, 124.379], ["M9", 310.000, 126.379], ["M9", 310.000, 128.379], ["M9", 310.000, 130.379], ["M9", 310.000, 132.379], ["M9", 310.000, 134.379], ["M9", 310.000, 136.379], ["M9", 310.000, 159.541], ["M9", 310.000, 161.541], ["M9", 310.000, 163.541], ["M9", 310.000, 165.541], ["M9", 310.000, 167.541], ["M9", 310.000, 169.541], ["M9", 310.000, 171.541], ["M9", 310.000, 173.541], ["M9", 310.000, 196.703], ["M9", 310.000, 198.703], ["M9", 310.000, 200.703], ["M9", 310.000, 202.703], ["M9", 310.000, 204.703], ["M9", 310.000, 206.703], ["M9", 310.000, 208.703], ["M9", 310.000, 210.703], ["M9", 310.000, 233.866], ["M9", 310.000, 235.866], ["M9", 310.000, 237.866], ["M9", 310.000, 239.866], ["M9", 310.000, 241.866], ["M9", 310.000, 243.866], ["M9", 310.000, 245.866], ["M9", 310.000, 247.866], ["M9", 310.000, 271.028], ["M9", 310.000, 273.028], ["M9", 310.000, 275.028], ["M9", 310.000, 277.028], ["M9", 310.000, 279.028], ["M9", 310.000, 281.028], ["M9", 310.000, 283.028], ["M9", 310.000, 285.028], ["M9", 350.000, 10.892], ["M9", 350.000, 12.892], ["M9", 350.000, 14.892], ["M9", 350.000, 16.892], ["M9", 350.000, 18.892], ["M9", 350.000, 20.892], ["M9", 350.000, 22.892], ["M9", 350.000, 24.892], ["M9", 350.000, 48.054], ["M9", 350.000, 50.054], ["M9", 350.000, 52.054], ["M9", 350.000, 54.054], ["M9", 350.000, 56.054], ["M9", 350.000, 58.054], ["M9", 350.000, 60.054], ["M9", 350.000, 62.054], ["M9", 350.000, 85.217], ["M9", 350.000, 87.217], ["M9", 350.000, 89.217], ["M9", 350.000, 91.217], ["M9", 350.000, 93.217], ["M9", 350.000, 95.217], ["M9", 350.000, 97.217], ["M9", 350.000, 99.217], ["M9", 350.000, 122.379], ["M9", 350.000, 124.379], ["M9", 350.000, 126.379], ["M9", 350.000, 128.379], ["M9", 350.000, 130.379], ["M9", 350.000, 132.379], ["M9", 350.000, 134.379], ["M9", 350.000, 136.379], ["M9", 350.000, 159.541], ["M9", 350.000, 161.541], ["M9", 350.000, 163.541], ["M9", 350.000, 165.541], ["M9", 350.000, 167.541], ["M9", 350.000, 169.541], ["M9", 350.000, 171.541], ["M9", 350.000, 173.541], ["M9", 350.000, 196.703], ["M9", 350.000, 198.703], ["M9", 350.000, 200.703], ["M9", 350.000, 202.703], ["M9", 350.000, 204.703], ["M9", 350.000, 206.703], ["M9", 350.000, 208.703], ["M9", 350.000, 210.703], ["M9", 350.000, 233.866], ["M9", 350.000, 235.866], ["M9", 350.000, 237.866], ["M9", 350.000, 239.866], ["M9", 350.000, 241.866], ["M9", 350.000, 243.866], ["M9", 350.000, 245.866], ["M9", 350.000, 247.866], ["M9", 350.000, 271.028], ["M9", 350.000, 273.028], ["M9", 350.000, 275.028], ["M9", 350.000, 277.028], ["M9", 350.000, 279.028], ["M9", 350.000, 281.028], ["M9", 350.000, 283.028], ["M9", 350.000, 285.028]]
sources.VSS = [["M9", 10.000, 10.892], ["M9", 10.000, 12.892], ["M9", 10.000, 14.892], ["M9", 10.000, 16.892], ["M9", 10.000, 18.892], ["M9", 10.000, 20.892], ["M9", 10.000, 22.892], ["M9", 10.000, 24.892], ["M9", 10.000, 48.054], ["M9", 10.000, 50.054], ["M9", 10.000, 52.054], ["M9", 10.000, 54.054], ["M9", 10.000, 56.054], ["M9", 10.000, 58.054], ["M9", 10.000, 60.054], ["M9", 10.000, 62.054], ["M9", 10.000, 85.217], ["M9", 10.000, 87.217], ["M9", 10.000, 89.217], ["M9", 10.000, 91.217], ["M9", 10.000, 93.217], ["M9", 10.000, 95.217], ["M9", 10.000, 97.217], ["M9", 10.000, 99.217], ["M9", 10.000, 122.379], ["M9", 10.000, 124.379], ["M9", 10.000, 126.379], ["M9", 10.000, 128.379], ["M9", 10.000, 130.379], ["M9", 10.000, 132.379], ["M9", 10.000, 134.379], ["M9", 10.000, 136.379], ["M9", 10.000, 159.541], ["M9", 10.000, 161.541], ["M9", 10.000, 163.541], ["M9", 10.000, 165.541], ["M9", 10.000, 167.541], ["M9", 10.000, 169.541], ["M9", 10.000, 171.541], ["M9", 10.000, 173.541], ["M9", 10.000, 196.703], ["M9", 10.000, 198.703], ["M9", 10.000, 200.703], ["M9", 10.000, 202.703], ["M9", 10.000, 204.703], ["M9", 10.000, 206.703], ["M9", 10.000, 208.703], ["M9", 10.000, 210.703], ["M9", 10.000, 233.866], ["M9", 10.000, 235.866], ["M9", 10.000, 237.866], ["M9", 10.000, 239.866], ["M9", 10.000, 241.866], ["M9", 10.000, 243.866], ["M9", 10.000, 245.866], ["M9", 10.000, 247.866], ["M9", 10.000, 271.028], ["M9", 10.000, 273.028], ["M9", 10.000, 275.028], ["M9", 10.000, 277.028], ["M9", 10.000, 279.028], ["M9", 10.000, 281.028], ["M9", 10.000, 283.028], ["M9", 10.000, 285.028], ["M9", 50.000, 10.892], ["M9", 50.000, 12.892], ["M9", 50.000, 14.892], ["M9", 50.000, 16.892], ["M9", 50.000, 18.892], ["M9", 50.000, 20.892], ["M9", 50.000, 22.892], ["M9", 50.000, 24.892], ["M9", 50.000, 48.054], ["M9", 50.000, 50.054], ["M9", 50.000, 52.054], ["M9", 50.000, 54.054], ["M9", 50.000, 56.054], ["M9", 50.000, 58.054], ["M9", 50.000, 60.054], ["M9", 50.000, 62.054], ["M9", 50.000, 85.217], ["M9", 50.000, 87.217], ["M9", 50.000, 89.217], ["M9", 50.000, 91.217], ["M9", 50.000, 93.217], ["M9", 50.000, 95.217], ["M9", 50.000, 97.217], ["M9", 50.000, 99.217], ["M9", 50.000, 122.379], ["M9", 50.000, 124.379], ["M9", 50.000, 126.379], ["M9", 50.000, 128.379], ["M9", 50.000, 130.379], ["M9", 50.000, 132.379], ["M9", 50.000, 134.379], ["M9", 50.000, 136.379], ["M9", 50.000, 159.541], ["M9", 50.000, 161.541], ["M9", 50.000, 163.541], ["M9", 50.000, 165.541], ["M9", 50.000, 167.541], ["M9", 50.000, 169.541], ["M9", 50.000, 171.541], ["M9", 50.000, 173.541], ["M9", 50.000, 196.703], ["M9", 50.000, 198.703], ["M9", 50.000, 200.703], ["M9", 50.000, 202.703], ["M9", 50.000, 204.703], ["M9", 50.000, 206.703], ["M9", 50.000, 208.703], ["M9", 50.000, 210.703], ["M9", 50.000, 233.866], ["M9", 50.000, 235.866], ["M9", 50.000, 237.866], ["M9", 50.000, 239.866], ["M9", 50.000, 241.866], ["M9", 50.000, 243.866], ["M9", 50.000, 245.866], ["M9", 50.000, 247.866], ["M9", 50.000, 271.028], ["M9", 50.000, 273.028], ["M9", 50.000, 275.028], ["M9", 50.000, 277.028], ["M9", 50.000, 279.028], ["M9", 50.000, 281.028], ["M9", 50.000, 283.028], ["M9", 50.000, 285.028], ["M9", 90.000, 10.892], ["M9", 90.000, 12.892], ["M9", 90.000, 14.892], ["M9", 90.000, 16.892], ["M9", 90.000, 18.892], ["M9", 90.000, 20.892], ["M9", 90.000, 22.892], ["M9", 90.000, 24.892], ["M9", 90.000, 48.054], ["M9", 90.000, 50.054], ["M9", 90.000, 52.054], ["M9", 90.000, 54.054], ["M9", 90.000, 56.054], ["M9", 90.000, 58.054], ["M9", 90.000, 60.054], ["M9", 90.000, 62.054], ["M9", 90.000, 85.217], ["M9", 90.000, 87.217], ["M9", 90.000, 89.217], ["M9", 90.000, 91.217], ["M9", 90.000, 93.217], ["M9", 90.000, 95.217], ["M9", 90.000, 97.217], ["M9", 90.000, 99.217], ["M9", 90.000, 122.379], ["M9", 90.000, 124.379], ["M9", 90.000, 126.379], ["M9", 90.000, 128.379], ["M9", 90.000, 130.379], ["M9", 90.000, 132.379], ["M9", 90.000, 134.379], ["M9", 90.000, 136.379], ["M9", 90.000, 159.541], ["M9", 90.000, 161.541], ["M9", 90.000, 163.541], ["M9", 90.000, 165.541], ["M9", 90.000, 167.541], ["M9", 90.000, 169.541], ["M9", 90.000, 171.541], ["M9", 90.000, 173.541], ["M9", 90.000, 196.703], ["M9", 90.000, 198.703], ["M9", 90.000, 200.703], ["M9", 90.000, 202.703], ["M9", 90.000, 204.703], ["M9", 90.000, 206.703], ["M9", 90.000, 208.703], ["M9", 90.000, 210.703], ["M9", 90.000, 233.866], ["M9", 90.000, 235.866], ["M9", 90.000, 237.866], ["M9", 90.000, 239.866], ["M9", 90.000, 241.866], ["M9", 90.000, 243.866], ["M9", 90.000, 245.866], ["M9", 90.000, 247.866], ["M9", 90.000, 271.028], ["M9", 90.000, 273.028], ["M9", 90.000, 275.028], ["M9", 90.000, 277.028], ["M9", 90.000, 279.028], ["M9", 90.000, 281.028], ["M9", 90.000, 283.028], ["M9", 90.000, 285.028], ["M9", 130.000, 10.892], ["M9", 130.000, 12.892], ["M9", 130.000, 14.892], ["M9", 130.000, 16.892], ["M9", 130.000, 18.892], ["M9", 130.000, 20.892], ["M9", 130.000, 22.892], ["M9", 130.000, 24.892], ["M9", 130.000, 48.054], ["M9", 130.000, 50.054], ["M9", 130.000, 52.054], ["M9", 130.000, 54.054], ["M9", 130.000, 56.054], ["M9", 130.000, 58.054], ["M9", 130.000, 60.054], ["M9", 130.000, 62.054], ["M9", 130.000, 85.217], ["M9", 130.000, 87.217], ["M9", 130.000, 89.217], ["M9", 130.000, 91.217], ["M9", 130.000, 93.217], ["M9", 130.000, 95.217], ["M9", 130.000, 97.217], ["M9", 130.000, 99.217], ["M9", 130.000, 122.379], ["M9", 130.000, 124.379], ["M9", 130.000, 126.379], ["M9", 130.000, 128.379], ["M9", 130.000, 130.379], ["M9", 130.000, 132.379], ["M9", 130.000, 134.379], ["M9", 130.000, 136.379], ["M9", 130.000, 159.541], ["M9", 130.000, 161.541], ["M9", 130.000, 163.541], ["M9", 130.000, 165.541], ["M9", 130.000, 167.541], ["M9", 130.000, 169.541], ["M9", 130.000, 171.541], ["M9", 130.000, 173.541], ["M9", 130.000, 196.703], ["M9", 130.000, 198.703], ["M9", 130.000, 200.703], ["M9", 130.000, 202.703], ["M9", 130.000, 204.703], ["M9", 130.000, 206.703], ["M9", 130.000, 208.703], ["M9", 130.000, 210.703], ["M9", 130.000, 233.866], ["M9", 130.000, 235.866], ["M9", 130.000, 237.866], ["M9", 130.000, 239.866], ["M9", 130.000, 241.866], ["M9", 130.000, 243.866], ["M9", 130.000, 245.866], ["M9", 130.000, 247.866], ["M9", 130.000, 271.028], ["M9", 130.000, 273.028], ["M9", 130.000, 275.028], ["M9", 130.000, 277.028], ["M9", 130.000, 279.028], ["M9", 130.000, 281.028], ["M9", 130.000, 283.028], ["M9", 130.000, 285.028], ["M9", 170.000, 10.892], ["M9", 170.000, 12.892], ["M9", 170.000, 14.892], ["M9", 170.000, 16.892], ["M9", 170.000, 18.892], ["M9", 170.000, 20.892], ["M9", 170.000, 22.892], ["M9", 170.000, 24.892], ["M9", 170.000, 48.054], ["M9", 170.000, 50.054], ["M9", 170.000, 52.054], ["M9", 170.000, 54.054], ["M9", 170.000, 56.054], ["M9", 170.000, 58.054], ["M9", 170.000, 60.054], ["M9", 170.000, 62.054], ["M9", 170.000, 85.217], ["M9", 170.000, 87.217], ["M9", 170.000, 89.217], ["M9", 170.000, 91.217], ["M9", 170.000, 93.217], ["M9", 170.000, 95.217], ["M9", 170.000, 97.217], ["M9", 170.000, 99.217], ["M9", 170.000, 122.379], ["M9", 170.000, 124.379], ["M9", 170.000, 126.379], ["M9", 170.000, 128.379], ["M9", 170.000, 130.379], ["M9", 170.000, 132.379], ["M9", 170.000, 134.379], ["M9", 170.000, 136.379], ["M9", 170.000, 159.541], ["M9", 170.000, 161.541], ["M9", 170.000, 163.541], ["M9", 170.000, 165.541], ["M9", 170.000, 167.541], ["M9", 170.000, 169.541], ["M9", 170.000, 171.541], ["M9", 170.000, 173.541], ["M9", 170.000, 196.703], ["M9", 170.000, 198.703], ["M9", 170.000, 200.703], ["M9", 170.000, 202.703], ["M9", 170.000, 204.703], ["M9", 170.000, 206.703], ["M9", 170.000, 208.703], ["M9", 170.000, 210.703], ["M9", 170.000, 233.866], ["M9", 170.000, 235.866], ["M9", 170.000, 237.866], ["M9", 170.000, 239.866], ["M9", 170.000, 241.866], ["M9", 170.000, 243.866], ["M9", 170.000, 245.866], ["M9", 170.000, 247.866], ["M9", 170.000, 271.028], ["M9", 170.000, 273.028], ["M9", 170.000, 275.028], ["M9", 170.000, 277.028], ["M9", 170.000, 279.028], ["M9", 170.000, 281.028], ["M9", 170.000, 283.028], ["M9", 170.000, 285.028], ["M9", 210.000, 10.892], ["M9", 210.000, 12.892], ["M9", 210.000, 14.892], ["M9", 210.000, 16.892], ["M9", 210.000, 18.892], ["M9", 210.000, 20.892], ["M9", 210.000, 22.892], ["M9", 210.000, 24.892], ["M9", 210.000, 48.054], ["M9", 210.000, 50.054], ["M9", 210.000, 52.054], ["M9", 210.000, 54.054], ["M9", 210.000, 56.054], ["M9", 210.000, 58.054], ["M9", 210.000, 60.054], ["M9", 210.000, 62.054], ["M9", 210.000, 85.217], ["M9", 210.000, 87.217], ["M9", 210.000, 89.217], ["M9", 210.000, 91.217], ["M9", 210.000, 93.217], ["M9", 210.000, 95.217], ["M9", 210.000, 97.217], ["M9", 210.000, 99.217], ["M9", 210.000, 122.379], ["M9", 210.000, 124.379], ["M9", 210.000, 126.379], ["M9", 210.000, 128.379], ["M9", 210.000, 130.379], ["M9", 210.000, 132.379], ["M9", 210.000, 134.379], ["M9", 210.000, 136.379], ["M9", 210.000, 159.541], ["M9", 210.000, 161.541], ["M9", 210.000, 163.541], ["M9", 210.000, 165.541], ["M9", 210.000, 167.541], ["M9", 210.000, 169.541], ["M9", 210.000, 171.541], ["M9", 210.000, 173.541], ["M9", 210.000, 196.703], ["M9", 210.000, 198.703], ["M9", 210.000, 200.703], ["M9", 210.000, 202.703], ["M9", 210.000, 204.703], ["M9", 210.000, 206.703], ["M9", 210.000, 208.703], ["M9", 210.000, 210.703], ["M9", 210.000, 233.866], ["M9", 210.000, 235.866], ["M9", 210.000, 237.866], ["M9", 210.000, 239.866], ["M9", 210.000, 241.866], ["M9", 210.000, 243.866], ["M9", 210.000, 245.866], ["M9", 210.000, 247.866], ["M9", 210.000, 271.028], ["M9", 210.000, 273.028], ["M9", 210.000, 275.028], ["M9", 210.000, 277.028], ["M9", 210.000, 279.028], ["M9", 210.000, 281.028], ["M9", 210.000, 283.028], ["M9", 210.000, 285.028], ["M9", 250.000, 10.892], ["M9", 250.000, 12.892], ["M9", 250.000, 14.892], ["M9", 250.000, 16.892], ["M9", 250.000, 18.892], ["M9", 250.000, 20.892], ["M9", 250.000, 22.892], ["M9", 250.000, 24.892], ["M9", 250.000, 48.054], ["M9", 250.000, 50.054], ["M9", 250.000, 52.054], ["M9", 250.000, 54.054], ["M9", 250.000, 56.054], ["M9", 250.000, 58.054], ["M9", 250.000, 60.054], ["M9", 250.000, 62.054], ["M9", 250.000, 85.217], ["M9", 250.000, 87.217], ["M9", 250.000, 89.217], ["M9", 250.000, 91.217], ["M9", 250.000, 93.217], ["M9", 250.000, 95.217], ["M9", 250.000, 97.217], ["M9", 250.000, 99.217], ["M9", 250.000, 122.379], ["M9", 250.000, 124.379], ["M9", 250.000, 126.379], ["M9", 250.000, 128.379], ["M9", 250.000, 130.379], ["M9", 250.000, 132.379], ["M9", 250.000, 134.379], ["M9", 250.000, 136.379], ["M9", 250.000, 159.541], ["M9", 250.000, 161.541], ["M9", 250.000, 163.541], ["M9", 250.000, 165.541], ["M9", 250.000, 167.541], ["M9", 250.000, 169.541], ["M9", 250.000, 171.541], ["M9", 250.000, 173.541], ["M9", 250.000, 196.703], ["M9", 250.000, 198.703], ["M9", 250.000, 200.703], ["M9", 250.000, 202.703], ["M9", 250.000, 204.703], ["M9", 250.000, 206.703], ["M9", 250.000, 208.703], ["M9", 250.000, 210.703], ["M9", 250.000, 233.866], ["M9", 250.000, 235.866], ["M9", 250.000, 237.866], ["M9", 250.000, 239.866], ["M9", 250.000, 241.866], ["M9", 250.000, 243.866], ["M9", 250.000, 245.866], ["M9", 250.000, 247.866], ["M9", 250.000, 271.028], ["M9", 250.000, 273.028], ["M9", 250.000, 275.028], ["M9", 250.000, 277.028], ["M9", 250.000, 279.028], ["M9", 250.000, 281.028], ["M9", 250.000, 283.028], ["M9", 250.000, 285.028], ["M9", 290.000, 10.892], ["M9", 290.000, 12.892], ["M9", 290.000, 14.892], ["M9", 290.000, 16.892], ["M9", 290.000, 18.892], ["M9", 290.000, 20.892], ["M9", 290.000, 22.892], ["M9", 290.000, 24.892], ["M9", 290.000, 48.054], ["M9", 290.000, 50.054], ["M9", 290.000, 52.054], ["M9", 290.000, 54.054], ["M9", 290.000, 56.054], ["M9", 290.000, 58.054], ["M9", 290.000, 60.054], ["M9", 290.000, 62.054], ["M9", 290.000, 85.217], ["M9", 290.000, 87.217], ["M9", 290.000, 89.217], ["M9", 290.000, 91.217], ["M9", 290.000, 93.217], ["M9", 290.000, 95.217], ["M9", 290.000, 97.217], ["M9", 290.000, 99.217], ["M9", 290.000, 122.379], ["M9", 290.000, 124.379], ["M9", 290.000, 126.379], ["M9", 290.000, 128.379], ["M9", 290.000, 130.379], ["M9", 290.000, 132.379], ["M9", 290.000, 134.379], ["M9", 290.000, 136.379], ["M9", 290.000, 159.541], ["M9", 290.000, 161.541], ["M9", 290.000, 163.541], ["M9", 290.000, 165.541], ["M9", 290.000, 167.541], ["M9", 290.000, 169.541], ["M9", 290.000, 171.541], ["M9", 290.000, 173.541], ["M9", 290.000, 196.703], ["M9", 290.000, 198.703], ["M9", 290.000, 200.703], ["M9", 290.000, 202.703], ["M9", 290.000, 204.703], ["M9", 290.000, 206.703], ["M9", 290.000, 208.703], ["M9", 290.000, 210.703], ["M9", 290.000, 233.866], ["M9", 290.000, 235.866], ["M9", 290.000, 237.866], ["M9", 290.000, 239.866], ["M9", 290.000, 241.866], ["M9", 290.000, 243.866], ["M9", 290.000, 245.866], ["M9", 290.000, 247.866], ["M9", 290.000, 271.028], ["M9", 290.000, 273.028], ["M9", 290.000, 275.028], ["M9", 290.000, 277.028], ["M9", 290.000, 279.028], ["M9", 290.000, 281.028], ["M9", 290.000, 283.028], ["M9", 290.000, 285.028], ["M9", 330.000, 10.892], ["M9", 330.000, 12.892], ["M9", 330.000, 14.892], ["M9", 330.000, 16.892], ["M9", 330.000, 18.892], ["M9", 330.000, 20.892], ["M9", 330.000, 22.892], ["M9", 330.000, 24.892], ["M9", 330.000, 48.054], ["M9", 330.000, 50.054], ["M9", 330.000, 52.054], ["M9", 330.000, 54.054], ["M9", 330.000, 56.054], ["M9", 330.000, 58.054], ["M9", 330.000, 60.054], ["M9", 330.000, 62.054], ["M9", 330.000, 85.217], ["M9", 330.000, 87.217], ["M9", 330.000, 89.217], ["M9", 330.000, 91.217], ["M9", 330.000, 93.217], ["M9", 330.000, 95.217], ["M9", 330.000, 97.217], ["M9", 330.000, 99.217], ["M9", 330.000, 122.379], ["M9", 330.000, 124.379], ["M9", 330.000, 126.379], ["M9", 330.000, 128.379], ["M9", 330.000, 130.379], ["M9", 330.000, 132.379], ["M9", 330.000, 134.379], ["M9", 330.000, 136.379], ["M9", 330.000, 159.541], ["M9", 330.000, 161.541], ["M9", 330.000, 163.541], ["M9", 330.000, 165.541], ["M9", 330.000, 167.541], ["M9", 330.000, 169.541], ["M9", 330.000, 171.541], ["M9", 330.000, 173.541], ["M9", 330.000, 196.703], ["M9", 330.000, 198.703], ["M9", 330.000, 200.703], ["M9", 330.000, 202.703], ["M9", 330.000, 204.703], ["M9", 330.000, 206.703], ["M9", 330.000, 208.703], ["M9", 330.000, 210.703], ["M9", 330.000, 233.866], ["M9", 330.000, 235.866], ["M9", 330.000, 237.866], ["M9", 330.000, 239.866], ["M9", 330.000, 241.866], ["M9", 330.000, 243.866], ["M9", 330.000, 245.866], ["M9", 330.000, 247.866], ["M9", 330.000, 271.028], ["M9", 330.000, 273.028], ["M9", 330.000, 275.028], ["M9", 330.000, 277.028], ["M9", 330.000, 279.028], ["M9", 330.000, 281.028], ["M9", 330.000, 283.028], ["M9", 330.000, 285.028], ["M9", 370.000, 10.892], ["M9", 370.000, 12.892], ["M9", 370.000, 14.892], ["M9", 370.000, 16.892], ["M9", 370.000, 18.892], ["M9", 370.000, 20.892], ["M9", 370.000, 22.892], ["M9", 370.000, 24.892], ["M9", 370.000, 48.054], ["M9", 370.000, 50.054], ["M9", 370.000, 52.054], ["M9", 370.000, 54.054], ["M9", 370.000, 56.054], ["M9", 370.000, 58.054], ["M9", 370.000, 60.054], ["M9", 370.000, 62.054], ["M9", 370.000, 85.217], ["M9", 370.000, 87.217], ["M9", 370.000, 89.217], ["M9", 370.000, 91.217], ["M9", 370.000, 93.217], ["M9", 370.000, 95.217], ["M9", 370.000, 97.217], ["M9", 370.000, 99.217], ["M9", 370.000, 122.379], ["M9", 370.000, 124.379], ["M9", 370.000, 126.379], ["M9", 370.000, 128.379], ["M9", 370.000, 130.379], ["M9", 370.000, 132.379], ["M9", 370.000, 134.379], ["M9", 370.000, 136.379], ["M9", 370.000, 159.541], ["M9", 370.000, 161.541], ["M9", 370.000, 163.541], ["M9", 370.000, 165.541], ["M9", 370.000, 167.541], ["M9", 370.000, 169.541], ["M9", 370.000, 171.541], ["M9", 370.000, 173.541], ["M9", 370.000, 196.703], ["M9", 370.000, 198.703], ["M9", 370.000, 200.703], ["M9", 370.000, 202.703], ["M9", 370.000, 204.703], ["M9", 370.000, 206.703], ["M9", 370.000, 208.703], ["M9", 370.000, 210.703], ["M9", 370.000, 233.866], ["M9", 370.000, 235.866], ["M9", 370.000, 237.866], ["M9", 370.000, 239.866], ["M9", 370.000, 241.866], ["M9", 370.000, 243.866], ["M9", 370.000, 245.866], ["M9", 370.000, 247.866], ["M9", 370.000, 271.028], ["M9", 370.000, 273.028], ["M9", 370.000, 275.028], ["M9", 370.000, 277.028], ["M9", 370.000, 279.028], ["M9", 370.000, 281.028], ["M9", 370.000, 283.028], ["M9", 370.000, 285.028]]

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
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out of the path, so the reset ports act directly under the tester's control"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer of the apb_pclk domain"
