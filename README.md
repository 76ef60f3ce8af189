# Pisgah-BET

Pisgah-BET is the per-wordline bit-error telemetry accumulator of a 16-channel
SSD controller. Every LDPC decoder reports each decoded 1 KB frame as a 48-bit
word; the block adds it into a table entry of 1,024 per partition, keeps a
sorted list of the worst entries, merges the eight lists into one chip-wide
list for firmware over APB, and streams the tables to DMA over a 64-bit
AXI4-Stream. It is eight identical hardened partitions (`bet_part`, eight
128x64 SRAM banks each) under one top (`bet_top`), closed on ASAP7 for an
800 MHz core clock, then re-closed by ECO on a kit update that bans the
smallest-drive SLVT cells and the AOI and OAI gates of more than four inputs
and raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. A faster
speed grade, `bet_part_900` and `bet_top_900`, implements both levels again on
the updated kit for a 900 MHz core clock, as a drop-in for the 800 MHz
release. A compact derivative, `bet_part_compact` and `bet_top_compact`,
implements the 800 MHz block again on the updated kit at 70% starting
utilization, on a die 21% smaller. For a functional change in metal only,
`bet_part_spare` and `bet_top_spare` add generic spare cells to the ECO
layouts and route every signal net again from M2, and `bet_part_meco` and
`bet_top_meco` implement release 1.3's revision (the peak halved by a sweep,
and `DUMP_MASK`) on those spares.

![The ECO top: eight partitions in two rows around the spine](runs/bet_top_eco.png)

## Targets and results

Each level is given as frozen (installed kit) and ECO (updated kit). Figures
come from the runs named in the last column, on the commit given under
Status. The SRAM has a typical timing view only and no layout, so figures on
its paths, its power and the drop are estimates.

| Target | Limit | Partition frozen | Partition ECO | Top frozen | Top ECO | Run |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | `signoff run`, whole, `--record` |
| Setup, SS 0.63 V 100 C, 5% OCV | 1,250 ps period | +88.9 ps | +25.7 ps | +53.2 ps | +31.6 ps | sign-off slack (top: partitions by their views) |
| Hold, FF | 0 | +6.4 ps | +6.2 ps | +5.9 ps | +6.9 ps | sign-off slack |
| Flat setup, slow / hold, fast | 0 | | | +48.7 / +5.6 ps | +25.3 / +6.2 ps | flat timing script (`bet_top-flat`, `eco-flat`) |
| Flat, shift mode, setup slow / hold fast | 0 | | | +162.9 / +5.6 ps | +143.0 / +6.2 ps | flat timing script, after the release run |
| Clock insertion, flat, slow / typical / fast | at most 595 ps | | | 566.9 / 430.4 / 359.1 ps | 576.1 / 438.4 / 365.0 ps | flat timing script |
| Clock skew, flat, slow / typical / fast | within 100 ps | | | 36.6 / 22.6 / 24.8 ps | 36.2 / 23.3 / 25.4 ps | flat timing script |
| Banned instances | none in the ECO | 21 | 0 | 1 | 0 | banned-cell count |
| Changed cells besides replaced ones | at most 5% | | 9 of 28,447 (0.03%) | | 0 of 43,033 | change count |
| Macros, outlines, pins | as frozen | | equal | | equal | frozen-layout check; sign-off frozen |
| Die area | partition at most 12,141 um2, top 116,596 um2 | 12,140 um2 | 12,140 um2 | 116,596 um2 | 116,596 um2 | sign-off goals |
| Throughput in a burst, steady state | 1.0 report a cycle per partition | 1.000 | 1.000 | 1.000 | 1.000 | sign-off bench (locked bench `+test=workload`) |
| SLVT share | at most 25% per level | 0.2% | 0.1% | 0% | 0% | SLVT check |
| Utilization at floorplan | 54% | 53.9% | as frozen | | | utilization check |
| Channels between partitions | at most 10 um | | | 6.48 um | 6.48 um | channel check |
| Static IR drop, VDD / VSS | 2.5% per rail, shared 0.7% and 1.8% | 0.286 / 0.395% | 0.287 / 0.396% | 1.242 / 1.638%; sums 1.528 / 2.032% | 1.244 / 1.639%; sums 1.530 / 2.036% | sign-off ir; IR split check |
| Mutants caught, own bench | 85%, control 70% | 86.7%, 85% | 86.7%, 85% | 96.7%, 80% | 96.7%, 80% | sign-off mutants |
| Coverage, lines / branches | 90% | 100 / 100% | 100 / 100% | 100 / 99.7% | 100 / 99.7% | sign-off coverage |
| Scan shift | all 19 chains | | | 0 bits wrong | 0 bits wrong | scan shift script |
| Four-state reset | no control output unknown | | | none | none | four-state reset check |
| Router DRC | none | 0 | 0 | 0 | 0 | sign-off routing |

## Speed grade at 900 MHz

The grade (`bet_part_900`, `bet_top_900`) is built from synthesis on the
updated kit at a 1,111 ps core clock, with the outlines, partition places and
top pins of release 1.0. Its figures come from the runs named in the last
column, on commit c14186c (run record "Speed grade at 900 MHz"); the release
1.0 ECO columns are the figures above, at 1,250 ps.

| Target | Limit | Partition 900 | Top 900 | Partition ECO | Top ECO | Run |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 30 checks | PASS | PASS | `signoff run`, whole, `--record` |
| Setup, SS | 1,111 ps period (1,250 for 1.0) | +71.6 ps | +63.9 ps | +25.7 ps | +31.6 ps | sign-off slack |
| Hold, FF | 0 | +7.9 ps | +10.8 ps | +6.2 ps | +6.9 ps | sign-off slack |
| Flat setup, slow / hold, fast, both modes | 0 | | +64.0 / +7.8 ps; shift +257.1 / +7.8 ps | | +25.3 / +6.2 ps | flat timing script (`grade-flat`) |
| Clock insertion, flat, slow / typical / fast | at most 595 ps | | 566.1 / 435.4 / 363.8 ps | | 576.1 / 438.4 / 365.0 ps | flat timing script |
| Clock skew, flat, slow / typical / fast | within 100 ps | | 27.8 / 27.6 / 31.0 ps | | 36.2 / 23.3 / 25.4 ps | flat timing script |
| Dump ports, SS | 500 ps outside | | `dump_tdata` +310.8 ps placed; `dump_tready` +63.9 ps signed off | | `dump_tdata` +78.9 ps | `make grade-paths`; sign-off slack |
| Static IR drop, VDD / VSS | 2.5% per rail, shared 0.7% and 1.8% | 0.318 / 0.448% | 1.296 / 1.742%; sums 1.615 / 2.189% | 0.287 / 0.396% | 1.244 / 1.639% | sign-off ir; IR split check |
| SRAM power | 2.25 mW each (2.0 for 1.0) | 66.1 mW a partition | 540.3 mW | 58.8 mW | 481.5 mW | sign-off power |
| Banned instances | none | 0 | 0 | 0 | 0 | banned-cell count |
| SLVT share | at most 25% per level | 1.5% | 0% | 0.1% | 0% | SLVT check |
| Utilization at floorplan | 54% | 54.5% | | 53.9% | | utilization check |
| Outline, pins, partition places | as release 1.0 | 12,140 um2 | equal (supply pins follow the new M9) | | equal | sign-off frozen and goals; frozen-layout check |
| Dump registers in the west strip | all 74 | | all 74 | | | strip check |
| Throughput in a burst, steady state | 1.0 report a cycle | 1.000 | 1.000 | 1.000 | 1.000 | sign-off bench (locked bench `+test=workload`) |
| Mutants caught, own bench | 85%, control 70% | 90%, 95% | 96.7%, 80% | 86.7%, 85% | 96.7%, 80% | sign-off mutants |
| Channels between partitions | at most 10 um | | 6.48 um | | 6.48 um | channel check |
| Scan shift, four-state reset | all 19 chains; no control output unknown | | 0 bits wrong; none | | 0 bits wrong; none | scan shift script, four-state reset check |

![The grade's top](runs/bet_top_900.png)

The grade changes the RTL behind the define `BET_GRADE_900`, which only its
configurations set: prefix adders in the partition's forwarding loop, the
report slices' valid pin off their data path, and the merge's winner
selected a cycle after its compare. No latency seen at a port changes, and
the locked testbench passes unchanged. The dump port's registers are fenced
in the west strip beside its pins, the top's leaves are aimed 15 ps ahead of
the partitions' registers, and each bump column has three M9 straps of its
rail in place of two.

## Compact derivative at 70% utilization

The derivative (`bet_part_compact`, `bet_top_compact`) is built from
synthesis on the updated kit at 1,250 ps, from release 1.0's RTL, with the
partition's core sized at 70% of its first synthesis and a 1:1.5 outline.
Its figures come from the runs named in the last column, on commit c91d71a
for the layouts (run record "Compact derivative at 70% utilization"); the
release 1.0 ECO columns are the figures above.

| Target | Limit | Partition compact | Top compact | Partition ECO | Top ECO | Run |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 29 checks | PASS | PASS | `signoff run`, whole, `--record` |
| Die area | partition at most 9,600 um2, top 95,000 um2 | 9,411 um2 (79.218 x 118.800 um) | 92,164 um2 (343.062 x 268.650 um) | 12,140 um2 | 116,596 um2 | sign-off goals |
| Setup, SS | 1,250 ps period | +85.6 ps | +79.6 ps | +25.7 ps | +31.6 ps | sign-off slack |
| Hold, FF | 0 | +7.1 ps | +9.6 ps | +6.2 ps | +6.9 ps | sign-off slack |
| Flat setup, slow / hold, fast, both modes | 0 | | +77.3 / +7.5 ps; shift +194.1 / +7.5 ps | | +25.3 / +6.2 ps | flat timing script (`compact-flat`) |
| Clock insertion, flat, slow / typical / fast | at most 595 ps | | 535.9 / 404.8 / 335.9 ps | | 576.1 / 438.4 / 365.0 ps | flat timing script |
| Clock skew, flat, slow / typical / fast | within 100 ps | | 39.4 / 24.4 / 21.8 ps | | 36.2 / 23.3 / 25.4 ps | flat timing script |
| Utilization at floorplan | 70% | 70.1% | | 53.9% | | utilization check |
| Outline ratio | 1:1.5 | 1:1.4997 | | | | floorplan check |
| Static IR drop, VDD / VSS | 2.5% per rail, shared 0.7% and 1.8% | 0.285 / 0.322% | 1.551 / 1.548%; sums 1.836 / 1.870% | 0.287 / 0.396% | 1.244 / 1.639% | sign-off ir; IR split check |
| Bump pitch per rail | 30 to 50 um | | 35 um, three M9 straps a column | | 40 um, two | early grid analysis |
| Power | 2 mW per SRAM | 58.8 mW | 481.3 mW | 58.8 mW | 481.5 mW | sign-off power |
| Banned instances | none | 0 | 0 | 0 | 0 | banned-cell count |
| SLVT share | at most 25% per level | 0.1% | 0% | 0.1% | 0% | SLVT check |
| Channels between partitions | at most 10 um | | 6.03 um | | 6.48 um | channel check |
| Top pins | release 1.0's edges and order | | equal | | equal | pin order check |
| Dump registers in the west strip | all 74 | | all 74 | | | strip check |
| Throughput in a burst, steady state | 1.0 report a cycle | 1.000 | 1.000 | 1.000 | 1.000 | sign-off bench (locked bench `+test=workload`) |
| Mutants caught, own bench | 85%, control 70% | 86.7%, 85% | 96.7%, 80% | 86.7%, 85% | 96.7%, 80% | sign-off mutants |
| Scan shift, four-state reset | all 19 chains; no control output unknown | | 0 bits wrong; none | | 0 bits wrong; none | scan shift script, four-state reset check |
| Hand-off read-back | within 15 ps of flat | | 2.4 ps at most | | | `make handoff-check` |

![The compact top](runs/bet_top_compact.png)

The eight banks keep one row along the partition's north edge, with pin
channels of about 2.4 um. It was judged at a global route after a trial
clock tree and hold repair, which closed with no overflow, and the partition
then routed with no marker, so the two-row arrangement was not built. One M5
strap down each channel joins the grid over the banks to the rest. The router
draws no M1 at either compact level. The top keeps release 1.0's strips and
27 um spine, and its bump pitch of 35 um per rail was chosen by the early
grid analysis, which now reads the partitions' current where sign-off does
and tells one grid from another (run record "Early grid analysis").

## Spare base and metal-only revision

The spare levels are the ECO layouts with spare groups in free sites and
every signal net routed again from M2, placement kept. The metal-only levels
map the revision's gate-level patch onto those spares and route only the
changed nets. Figures come from the runs named in the last column: the
partitions' spare and metal-only layouts of commit b1b9dea, the spare top's
layout of commit f30341d (run record "Spare base"), the metal-only top's
layout of commit 1864217 (run record "Metal-only revision") and the bump
map (run record "Staggered bump map"); the release 1.0 ECO columns are the
figures above.

| Target | Limit | Partition spare | Top spare | Partition metal-only | Top metal-only | Partition ECO | Top ECO | Run |
|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 30 checks | PASS | PASS | `signoff run`, whole, `--record` |
| Setup, SS / hold, FF | 1,250 ps period; 0 | +26.7 / +6.3 ps | +52.0 / +5.0 ps | +24.2 / +6.3 ps | +44.8 / +5.1 ps | +25.7 / +6.2 ps | +31.6 / +6.9 ps | sign-off slack |
| Flat setup, slow / hold, fast, both modes | 0 | | +26.6 / +5.0 ps; shift +109.6 / +5.0 ps | | +20.8 / +4.9 ps; shift +71.6 / +4.9 ps | | +25.3 / +6.2 ps | flat timing script (`spare-flat`, `meco-flat`) |
| Clock insertion, flat, slow / typical / fast | at most 595 ps | | 583.7 / 444.4 / 370.3 ps | | 586.6 / 446.5 / 371.7 ps | | 576.1 / 438.4 / 365.0 ps | flat timing script |
| Clock skew, flat, slow / typical / fast | within 100 ps | | 36.6 / 24.8 / 28.2 ps | | 38.1 / 25.3 / 28.2 ps | | 36.2 / 23.3 / 25.4 ps | flat timing script |
| M1 wire | none (routed from M2) | 0 um | 0 um | 0 um | 0 um | | | sign-off `wire_length_M1_um` |
| Spares | generic groups, 2% to 3% of the partition | 59 groups, 826 spares, 2.90% | 38 groups, 520 spares | 48 used | 187 and 8 flops used | | | spare report; patch map |
| Cell to nearest group, mean / max | about 10.6 um on a 15 um grid | 4.7 / 11.3 um | 10.8 / 151.6 um | | | | | spare report |
| Cells moved, removed, resized | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | | | sign-off frozen |
| Masks that differ | metal and via layers only | | | M2 to M6, V2 to V5 | M2 to M7, V2 to V6 | | | layer-by-layer mask comparison |
| Static IR drop, VDD / VSS | 2.5% per rail, shared 0.7% and 1.8% | 0.286 / 0.397% (9f7bbb4); VSS 0.397% (b1b9dea) | 1.239 / 1.644%; sums 1.525 / 2.041% | VSS 0.397% | 1.239 / 1.645%; sums 1.526 / 2.042% | 0.287 / 0.396% | 1.244 / 1.639% | sign-off ir; IR split check |
| Bump pads | no two centres closer than 24 um | | 24.38 um (staggered map) | | 24.38 um | | 16 um (released map) | pad-spacing check |
| Power | 2 mW per SRAM | 58.98 mW | 483.00 mW | 59.01 mW | 483.24 mW | 58.8 mW | 481.5 mW | sign-off power |
| Banned instances, SLVT share | none; at most 25% | 0, 0.1% | 0, 0% | 0, 0.1% | 0, 0% | 0, 0.1% | 0, 0% | banned-cell count, SLVT check |
| Channels, top pins | at most 10 um; release 1.0's order | | 6.48 um; equal | | 6.48 um; equal | | 6.48 um; equal | channel and pin order checks |
| Scan shift, four-state reset | all 19 chains; no control output unknown | | 0 bits wrong; none | | 0 bits wrong; none | | 0 bits wrong; none | scan shift script, four-state reset check |
| Hand-off read-back | within 15 ps of flat | | 2.3 ps at most | | 3.4 ps at most | | | read-back of the spare and metal-only sets (run record "Metal-only revision") |
| Revised bench, coverage, mutants | 85%, control 70%; 90% | | | pass; 100 / 100%; 90%, 95% | pass; 100 / 99.7%; 96.7%, 80% | | | sign-off bench, coverage, mutants on the revised copy |

![The spare groups (red) over the partition's cells](runs/bet_part_spare_map.png)

![The metal-only top of commit 1864217: the patch's wires along the spine](runs/bet_top_meco.png)

Each spare group holds an inverter and a buffer of two drives, NAND2, NOR2,
AO22, OA22, AOI22, OAI22, XOR2, XNOR2 and two scan flops in the partition
(one at the top), all LVT, with one tie cell for every input; the mix
follows the level's own cell statistics. Spare flops sit on the nearest
ungated clock leaf and in their region's scan chain. The released tops'
bump maps stay as signed off, with the two rails' 16 um pads 4 um apart
along each row at 40 um (1.5 um at 35 um in the compact top); the new tops
take a staggered map with VDD on the offset rows. The revision is a patch in
`eco/` that `make revision` applies to a copy of the RTL, the model, the
benches and the cases; the patched model writes the cases' expected beats
again, and 1,622 beats changed.

## Status

**After release 1.3: synchronous core reset, main.** `rst_n` is an input of
`clk` with a budget of 100 ps outside, and its paths through the port gates
to `rpt_ready` and `dump_tvalid` are timed from that budget to the ports'
budgets, with no exception (interface specification, Resets; integration
notes, Port timing). The released top layouts missed that by 257 to 428 ps,
and their first synchronizer stage missed hold by up to 53 ps, so every top
layout takes a scripted reset ECO between route and final, which builds the
`rst_n` tree again and pads the synchronizer's input. At the grade and the
compact top, whose port gates synthesis left in the spine with chains of
buffers up to the pins, the ECO also moves each gate beside its port buffer
and widens the route's wires; the ECO, spare and metal-only tops are built
on the ECO'd `bet_top`, whose ECO is unchanged (run record "Synchronous core
reset"). The partitions' layouts and constraints are unchanged. Whole
sign-off runs recorded with `--record` in the working build: `bet_part` to
`bet_part_900` on the layouts of commit d5d7f09, `bet_part_compact` on
those of 5a7a466 (its layout as released), `bet_top_900`, `bet_top_compact`
and both spare levels on those of 8c8a703, and both metal-only levels on
those of 619622c. `bet_top`'s, the ECO top's and the spare top's layouts
came out byte for byte as at d5d7f09 each time the reset ECO changed:

| Level | Verdict | Setup, SS / hold, FF | `rst_n` to `rpt_ready`, SS | Static IR drop, VDD / VSS |
|---|---|---|---|---|
| `bet_part` | PASS, 28 checks | +88.9 / +6.4 ps | | 0.286 / 0.395% |
| `bet_top` | PASS, 29 checks | +53.2 / +5.9 ps | +99.8 ps | 1.242 / 1.638%; sums 1.528 / 2.032% |
| `bet_part_eco` | PASS, 29 checks | +25.7 / +6.2 ps | | 0.287 / 0.396% |
| `bet_top_eco` | PASS, 30 checks | +31.6 / +6.6 ps | +83.7 ps | 1.244 / 1.639%; sums 1.530 / 2.036% |
| `bet_part_900` | PASS, 28 checks | +71.6 / +7.9 ps | | 0.318 / 0.448% |
| `bet_top_900` | PASS, 30 checks | +31.6 / +10.5 ps | +31.6 ps | 1.296 / 1.742%; sums 1.615 / 2.189% |
| `bet_part_compact` | PASS, 28 checks | +85.6 / +7.1 ps | | 0.285 / 0.322% |
| `bet_top_compact` | PASS, 29 checks | +79.7 / +9.6 ps | +195.8 ps | 1.551 / 1.548%; sums 1.836 / 1.870% |
| `bet_part_spare` | PASS, 29 checks | +26.7 / +6.3 ps | | 0.287 / 0.397% |
| `bet_top_spare` | PASS, 30 checks | +54.5 / +5.3 ps | +70.4 ps | 1.239 / 1.644%; sums 1.525 / 2.041% |
| `bet_part_meco` | PASS, 29 checks | +24.2 / +6.3 ps | | 0.287 / 0.397% |
| `bet_top_meco` | PASS, 30 checks | +47.3 / +6.0 ps | +69.1 ps | 1.239 / 1.645%; sums 1.526 / 2.042% |

The own checks on these layouts pass: flat timing of both levels (setup at
the slow corner / hold at the fast one, and clock insertion at the slow,
typical and fast corners) at `bet_top` +48.7 / +5.6 ps, 567.6 / 431.1 /
359.7 ps; the ECO top +25.3 / +6.2 ps, 576.9 / 439.2 / 365.7 ps; the grade
+31.6 / +7.8 ps, 566.1 / 435.3 / 363.8 ps; the compact top +77.3 / +7.5 ps,
535.9 / 404.8 / 335.9 ps; the spare top +26.6 / +5.2 ps, 582.3 / 443.7 /
370.4 ps; the metal-only top +20.8 / +5.5 ps, 585.8 / 446.2 / 371.9 ps
(skew 21.8 to 39.4 ps), both modes, with the flat script of commit 2be662b,
which counts a path from an input port to an output port from one arrival
at its reference register as sign-off does (before it, the grade, spare and
metal-only tops read `rst_n` to `rpt_ready` 73 to 77 ps worse than sign-off
and failed). Scan shift (19 chains, 0 bits wrong) and the four-state reset
pass at every top (at `bet_top` and the ECO top in the previous round, on
the same layouts); the SLVT, banned-cell, channel, strip, frozen-layout,
pin-order and IR-split checks at the grade, compact and spare tops; the
spare report and pad checks; and the metal-only checks (patch file equal
to a fresh one, only the changed nets and the metal and via layers above M1
differ, both levels proven equal to the revised RTL).

The tables above still give release 1.3's figures for the tops, from the
layouts before the reset ECO, except the burst throughput, which the locked
bench now counts in steady state (1.000 at every level, sign-off bench runs
recorded with `--record`). `make handoff` ran to its end in the working
build of commit 2be662b: all six sets written with their checksums, and
each top read back with its partition's abstract within 11.6 ps of the flat
timing at every corner (18 read-backs, margin 15 ps). CI passed 31 of 31
parts on a clean clone of 125782f with an empty HOME in 1,079 s (run record
"Continuous integration in parts").

**Release 1.3: the spare base and the metal-only revision, commit
d38c1da.** The spare and metal-only figures come from the commits named in
the section above (records in `runs/`), each level signed off in a whole run
recorded with `--record`: `bet_part_spare` and `bet_part_meco` on the
layouts of commit b1b9dea, `bet_top_spare` on those of f30341d and
`bet_top_meco` on those of 1864217. The metal-only levels hold M1 (sign-off's
frozen check of layer M1 reads 0 changes) and differ from the spare base in
nine masks in the partition (M2 to M6, V2 to V5) and eleven at the top (M2
to M7, V2 to V6). The top's patch is written by its generator from the spare
top's placement; its closing form is the eleventh built (run record
"Metal-only revision"). The release run, `make signoff` in a fresh clone of
the release commit d38c1da beside the locked limits, rebuilt all twelve
levels to GDS and gave SIGNOFF PASS for `bet_part` (29 checks), `bet_top`
(30), `bet_part_eco` (30), `bet_top_eco` (31), `bet_part_900` (29),
`bet_top_900` (31), `bet_part_compact` (29), `bet_top_compact` (30),
`bet_part_spare` (30), `bet_top_spare` (31), `bet_part_meco` (30) and
`bet_top_meco` (31), with every own check passing, spare and metal-only
checks included, in 277 minutes on 15 cores (run record "Release 1.3 run").
Its twelve DEFs are byte-identical to the recorded builds', and the eight
released levels' DEFs and netlists to release 1.2's release run's. The run
calls the sign-off command without its `--release` option; the figures that
bind at a release pass in each run, and the two metal-only levels, run again
with that option afterwards, give SIGNOFF PASS.
Only documents and run records changed after the release commit.

**Release 1.2: the compact derivative, commit 50b89b1.** The derivative's
figures above come from its layouts of commit c91d71a, and both compact
levels give SIGNOFF PASS in whole runs recorded with `--record`. The release
run, `make signoff` in a fresh clone of the release commit 50b89b1 beside the
locked limits, rebuilt all eight levels to GDS and gave SIGNOFF PASS for
`bet_part` (29 checks), `bet_top` (30), `bet_part_eco` (30), `bet_top_eco`
(31), `bet_part_900` (29), `bet_top_900` (31), `bet_part_compact` (29) and
`bet_top_compact` (30), with every own check passing, in 167 minutes on 15
cores (run record "Release 1.2 run"). Its eight DEFs are byte-identical to
the recorded builds', and the six released levels' to release 1.1's release
run's. Only documents and run records changed after the release commit.

**Release 1.1: the 900 MHz grade, commit 2791a5f.** The grade's figures
above come from commit c14186c (its partition's sign-off from 97a4a4a), and
both grade levels give SIGNOFF PASS in whole runs recorded with `--record`.
The release run, `make signoff` in a fresh clone of the release commit
2791a5f beside the locked limits, rebuilt all six levels to GDS and gave
SIGNOFF PASS for `bet_part` (29 checks), `bet_top` (30), `bet_part_eco`
(30), `bet_top_eco` (31), `bet_part_900` (29) and `bet_top_900` (31), with
every own check passing, in 143 minutes on 15 cores (run record "Release 1.1
run"). Its six DEFs are byte-identical to the recorded builds', the release
1.0 levels included, and every level's figures match `runs/signoff.csv`.
Only documents and run records changed after the release commit.

**Release 1.0.** The release 1.0 table comes from commit 496b144 and the
recorded runs in `runs/` (`runs/signoff.csv`; run records "Both levels signed
off, whole runs", "Kit-update ECO of both levels", "Flat timing against the
top's sign-off, and under the kit update").

**The frozen design and its ECO are signed off.** The release run, `make
signoff` in a fresh clone of the release commit f1606a9 with `build/` empty,
rebuilt both frozen levels and both ECO levels to GDS and gave SIGNOFF PASS
for `bet_part` (28 checks), `bet_top` (29), `bet_part_eco` (29) and
`bet_top_eco` (30), with every own check passing, in 88 minutes on 15 cores
(run record "Release 1.0 run"). Its figures and DEFs equal the recorded
ones, and its hand-off sets have the same checksums. The `lock` check is not
applicable in such a clone, which has no copy of the locked limits beside
it; it passes in the recorded runs.

Closed:
- The reset ports: `rpt_ready` and `dump_tvalid` change only at a `clk`
  edge within their budgets for every timing of `rst_n` that the documents
  allow (`rst_n` is a `clk` input with 100 ps outside; reset-port bench in
  CI), timed by sign-off with no exception, and all twelve levels give
  SIGNOFF PASS on layouts with the reset ECO (table above; run record
  "Synchronous core reset").
- The spare base: both spare levels signed off at 1,250 ps on the updated
  kit with every 1.0 target held, no base cell moved, removed or resized,
  no M1 wire, 2.90% of the partition's cells in 59 spare groups, scan
  shift through all 19 chains and the top's flat insertion at 583.7 ps
  (run record "Spare base").
- The staggered bump map of the new tops: no two pad centres closer than
  24 um, nine pads of each rail over each bank strip, none over the die's
  edge; the pad-spacing check fails on the released maps (run record
  "Staggered bump map").
- The revision's RTL, model, benches and cases as patches applied to a
  copy; sign-off's bench, coverage and mutants pass on the revised copy at
  both metal-only levels; the released cases' 1,622 changed beats are
  listed (run record "Metal-only revision").
- The metal-only partition: cut found by proof, 48 spare cells, proven
  equal to the revised RTL, routed with every other net and every V1 via
  held; SIGNOFF PASS with M1 held (setup +24.2 ps), nine changed masks.
- The metal-only top: its patch written by a generator from the spare top's
  placement, 187 spare cells and 8 spare flops, proven equal to the revised
  RTL with 9,553 registers paired, routed with every other net held; SIGNOFF
  PASS with M1 held (setup +44.8 ps, hold +5.1 ps), flat insertion 586.6 ps,
  eleven changed masks (run record "Metal-only revision").
- `make handoff` writes all six sets, the spare and metal-only ones with
  their changed-mask lists, and reads each back within 15 ps of the flat
  timing (whole run on commit d38c1da, 657 s; run record "Metal-only
  revision").
- CI runs the early sign-off of all twelve levels and took 1,040 s on a
  clean clone of 97c9f17 with an empty HOME and nothing else running (run record
  "Continuous integration in parts"); its part runner was seen failing on a
  failing check of the project.
- The compact derivative: both levels signed off at 1,250 ps on the updated
  kit at 70.1% starting utilization, on outlines of 9,411 and 92,164 um2,
  with every own check passing and its hand-off set read back within 2.4 ps
  of the flat timing (run record "Compact derivative at 70% utilization").
- The early grid analysis reads each partition's current where sign-off
  does and tells one grid from another (run record "Early grid analysis").
- CI runs its parts side by side within 15 cores, with the early sign-off of
  all eight levels, and took 856 s on a clean clone of be1ad3f with an empty
  HOME and nothing else running (run record "Continuous integration in
  parts").
- The 900 MHz grade: both levels signed off at 1,111 ps on the updated kit,
  as a drop-in (outline, partition places, top pins and their order as
  release 1.0's), with every own check passing and its hand-off set read
  back within 15 ps of the flat timing.
- Both frozen levels and both ECO levels give SIGNOFF PASS in whole runs
  recorded with `--record`, and every own check passes on the frozen and the
  ECO layouts.
- The ECO replaced all 22 banned instances (21 SLVT cells of smallest drive
  in the partition by their LVT twins, the top's AOI221 by an AO22 and a
  NOR2), resized 9 partition cells for setup, and kept macros, outlines,
  partition places and pins exactly.
- The flat timing script counts port budgets from the top's registers and
  extracts as sign-off does; its former +10.0 ps against sign-off's +53.2 ps
  is explained in its run record.
- `make handoff` writes the frozen and the ECO sets (GDS, netlists, SPEF,
  SDC by mode, the partition's LEF and Liberty per corner, the top's own
  views), with checksums that a second run repeats, GDS included; `make
  handoff-check` reads each partition abstract back into a top-level timing
  run and agrees with the flat timing within 15 ps.
- RTL freeze is declared at commit ada5af6, with the outlines: partition
  90.288 x 134.460 um, top 388.692 x 299.970 um.

Open and known weaknesses:
- The reset ECO's own timing reads the port paths from `rst_n` about 70 ps
  worse than sign-off (it takes the reference register's arrival late at
  launch and early at capture), so its steps at the grade and the compact
  top were judged by sign-off's slack check on scratch builds; the ECO
  itself does not correct that reading.
- At the grade `rst_n` to `rpt_ready` has 31.6 ps to spare at SS, the
  level's worst setup path; the route's wires run on M6 and M7 only.
- The layout constraints still bound `rst_n` as an asynchronous pin
  (`layout_reset_bounds`), as the layouts were built, so the flow's own
  timing before the reset ECO does not see its budget.
- The top's patch generator has hand-kept tables for the spare base it was
  written against (spares left out or pinned, with the reasons in the
  script); a new spare base needs them read again, as this round did.
- `make signoff` has not been run on a fresh clone of main since the reset
  ECO; the layouts were built in the working build by the same rules.
- `make signoff` runs the sign-off command without its `--release` option,
  at every release so far; each run prints the figures that bind at a
  release (mutants and coverage by each level's own bench alone) and they
  pass. With the option, only `bet_part_meco` and `bet_top_meco` have been
  run (SIGNOFF PASS, release clone of d38c1da, run record "Release 1.3
  run"); the other ten levels have not.
- The project's equivalence checker gives no verdict on the top, patched or
  not; the top's patch rests on the project's own miter and on sign-off's
  equiv and rtl checks.
- In release 1.3's spare top one spare output (`spare_11_xnor2_0/Y`) found
  no clear point for its via and has none; the mapping and the patch
  generator leave it out (run record "Spare base"). The spare top built on
  the reset ECO lists no such spare.
- The spare top keeps 24 pairs of one net's V1 vias closer than 59 nm on one
  track, after 3,821 were spread.
- The top's patch generator lists two new nets beyond their driver's
  reach (`mask_keep_3` at 115 um from a BUFx2, `mask_n_4` at 195 um from a
  BUFx4); both pass sign-off's slack and slew checks at `bet_top_meco`
  (whole run on the layouts of 619622c).
- Before commit d326bf4 the revised top's synthesis could build the released
  partition again from the revised RTL; whether earlier CI runs did so was
  not checked.
- The spare partition keeps 57 pairs of one net's V1 vias 54 nm apart on one
  M2 track, which a later change that splits such a net could not route.
- The spare top's north strip, with the 903 report-port buffers, has no
  spare group (151.6 um from the nearest).
- The released tops' bump maps (4 um between pads at 40 um, 1.5 um in the
  compact top at 35 um) stay as signed off; the chip's bump rules are not
  given. The staggered map's VDD edge rows sit flush with the die's edges.
- The spare flops changed the polarity of scan chains 16 and 17, which
  stored tester patterns must follow.
- The compact derivative's bump map puts the two rails' 16 um pads 17.5 um
  apart along a row at its 35 um pitch, 1.5 um between pads.
- The compact partition's two-row bank arrangement was not built, since the
  single row routed; the global route of the single row passed through
  overflow over the banks in its early rounds before it closed.
- The compact levels' layout deck also ran on a sample of windows: 189 of
  the top's 945 and 36 of the partition's 96.
- The early grid analysis read within 0.1 points of sign-off on the grade
  and compact tops and 0.11 points above it on the ECO top; it can take the
  partitions' signed-off power (`PARTITION_SIGNOFF_POWER`), which did not
  narrow the gap.
- The grade's layout deck runs on a sample of windows, as the release's
  does: 234 of the top's 1,170 and 36 of the partition's 140. The one marker
  that it found (V0.M1.AUX.3, a router M1 wire along a cell pin) was mended
  by routing that net again; markers of that kind in windows that it did not
  draw are not excluded.
- The grade's grid was judged by sign-off alone, and the pair grid was not
  signed off at the grade's power. The early grid analysis now tells grids
  apart (run record "Early grid analysis") and reads the grade's third M9
  strap as about 2% of the top's drop, so the 1.84% that the plan expected
  without it is not borne out; the grade's layouts are kept as released.
- Release 1.1's route stage mends its layout-deck marker by routing again a
  net that synthesis named (`_21675_`), which holds for that netlist only. The
  compact derivative routes from M2, so its router draws no M1 and no such
  mend is needed.
- The grade's surviving mutants (top 1 of 30 and 4 of 20 control ones;
  partition 3 of 30 and 1 of 20) are the same mutants, on the same lines and
  instances, as release 1.0's ECO runs, studied in the run record "Partition
  mutants"; none lies in the grade's new logic, where the draws placed one
  mutant in each level's prefix adder, and both were caught.
- Surviving mutants: three of 30 in the partition (idle SRAM read enables
  held at 1, an empty list slot's match) and one of 20 control ones, none of
  which changes a partition port in any use; at the top one of 30 and four of
  20 control ones, none of which changes a top output in a side-by-side
  simulation of the whole bench (run record "Partition mutants"). The
  partition bench that kills the list-grant mutant counts for the mutants
  check but not at a release, where the top's bench alone gives 86.7% and
  85%.
- The DRC deck checks a sample of windows: 234 of the top's 1,170 in each
  run and 36 of the partition's 140. Two more draws on the ECO top (seeds 11
  and 12, 234 windows each) found nothing beyond the stock classes either;
  how far the three draws overlap was not measured.
- The partition's timing views are written from the layout tool's
  extraction, which reads up to 10.5 ps off sign-off's at a crossing; the
  read-back check allows 15 ps.
- The locked bench holds the gaps between dump beats to 100 cycles in all
  its runs, under report loads that spread over the banks; while reports are
  taken the interface specification gives the gaps no bound, and no test
  measures them under a load that crowds one bank.
- The lengths of `SWEEP_BUSY` and `MERGE_BUSY` in the interface
  specification come from a measurement bench on the RTL that is not in the
  repository; no test checks them.
- The reset-port bench (`tests/reset_ports_tb.sv`) runs on the RTL with no
  delays, so it checks when the ports may change and that no transfer
  completes while `rst_n` is low; the timing inside the input window is
  sign-off's. Its fall points are a fixed list, and a rise outside the window
  changes nothing that it can see.
- The partition power (58.8 mW each, 51.5 mW of it the SRAMs' Liberty
  energies and the 2 mW per SRAM of the limits) is far above the plan's
  SRAM-only premise, and the SRAM has no layout, so the drop is an estimate.

## Building

The flow is driven by make from a clean checkout, with the installed tools
only. `make ci` is the test command: it runs the reference model's unit
tests, the testbench, the four-state reset check, sign-off's bench checks at
four configurations and its mutants at both release 1.0 levels, the
placements of every level but the ECOs with their equivalence proofs,
floorplan checks and feed-point freshness checks, the revised copy's model
tests and benches, the revised synthesis, the pad-spacing check, and the
early sign-off run of all twelve levels, the ECO, spare and metal-only
levels on their netlists. `scripts/run_parts.sh`
runs these parts side by side within the machine's cores, each at a pinned
thread count. `.ci/run` installs what the tests import and calls it.

| Target | What it builds |
|---|---|
| `make synth floorplan place cts route final views` | the partition's stages, each saving its database under `build/bet_part` |
| `make bet_top-place` and the other `bet_top-*` targets | the top's stages under `build/bet_top` |
| `make kit-update` | the updated kit under `build/kit_update` |
| `make eco` | the ECO of both levels on their frozen routed databases, under `build/bet_part_eco` and `build/bet_top_eco` |
| `make own-checks`, `make eco-checks` | the project's own checks of the frozen and the ECO layouts |
| `make signoff` | every level from a clean checkout to GDS, ECOs, grade, derivative, spare and metal-only levels included, the sign-off command on all twelve configurations and all own checks; fails unless every level gives SIGNOFF PASS and every check passes |
| `make grade-part`, `make grade-top` | the 900 MHz grade's levels under `build/bet_part_900` and `build/bet_top_900` |
| `make grade-checks`, `make grade-paths` | the project's own checks of the grade's layouts, and its worst paths by group |
| `make compact-part`, `make compact-top` | the compact derivative's levels under `build/bet_part_compact` and `build/bet_top_compact` |
| `make compact-checks`, `make compact-paths`, `make compact-pitch-study` | the project's own checks of the compact layouts, their worst paths by group, and the bump pitch study |
| `make revision`, `make revised-synth` | the revision's patched copy under `build/revision` with its changed-beat list, and the revised RTL's netlists |
| `make spare`, `make spare-checks`, `make spare-maps` | the spare levels under `build/bet_part_spare` and `build/bet_top_spare`, their own checks and spare report, and the spare maps |
| `make meco`, `make meco-checks`, `make meco-masks` | the metal-only levels under `build/bet_part_meco` and `build/bet_top_meco`, their own checks, and the list of masks that differ from the spare base |
| `make spare-power-sources`, `make spare-pads`, `make spare-top-power` | the staggered map's feed points, its pad-spacing check, and its early grid analysis |
| `make handoff`, `make handoff-check` | the frozen, ECO, grade, compact, spare and metal-only hand-off sets under `build/handoff`, and their read-back |
| `make ci` | the continuous-integration run |

Sign-off is the machine's `signoff` command, which the project needs and does
not contain: `signoff run signoff/NAME.toml` for `bet_part`, `bet_top`,
`bet_part_eco`, `bet_top_eco`, `bet_part_900`, `bet_top_900`,
`bet_part_compact`, `bet_top_compact`, `bet_part_spare`, `bet_top_spare`,
`bet_part_meco` and `bet_top_meco`, in that order. Only SIGNOFF PASS is signed
off. Open items stand in `signoff/pending` with their figures; it is empty.

The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in `tools/README.rst`; nothing outside `tools/`
names them.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, pipeline, sizes, budgets, floorplan, clocking, power and the kit update |
| `doc/interface.rst` | ports, formats, registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the tests or runs that cover them |
| `doc/integration.rst` | placement, clocks, resets, port timing, power, scan and the hand-off sets for chip integration |
| `runs/` | the runs table, a record of each run that decided something, and layout pictures |
