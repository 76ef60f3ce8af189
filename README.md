# Pisgah-BET

Pisgah-BET is the per-wordline bit-error telemetry accumulator of a 16-channel
SSD controller. Every LDPC decoder reports each decoded 1 KB frame as a 48-bit
word; the block adds it into a table entry of 1,024 per partition, keeps a
sorted list of the worst entries, merges the eight lists into one chip-wide
list for firmware over APB, and streams the tables to DMA over a 64-bit
AXI4-Stream. It is eight identical hardened partitions (`bet_part`, eight
128x64 SRAM banks each) under one top (`bet_top`), built on ASAP7 for an
800 MHz core clock.

![The routed top: eight partitions in two rows around the spine](runs/bet_top_route.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given under
Status. The SRAM has a typical timing view only and no layout, so figures on
its paths, its power and the drop are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS (28 checks, 6 not applicable) | PASS (29 checks, 5 not applicable) | `signoff run` whole, each level |
| Clock | 800 MHz (1,250 ps) at SS 0.63 V 100 C, 5% OCV | setup +88.9 ps, hold +6.4 ps | setup +53.2 ps, hold +5.9 ps (partitions by their views); flat setup +10.0 ps, hold +6.5 ps | sign-off slack; flat timing script |
| Throughput in a burst | 1.0 report a cycle per partition | 1.022 | 1.022 | bench `+test=workload` |
| Report-to-write latency | at most 7 cycles | 6 (asserted) | | bench, every run |
| Clock insertion, flat | at most 595 ps | 192 ps inside | 559.4 ps slow, 423.2 typical, 352.7 fast | flat timing script |
| Clock skew, flat | within 100 ps | 18.9 ps inside | 38.3 ps slow, 23.3 typical, 24.8 fast | flat timing script |
| SLVT share | at most 25% per level | 0.2% | 0% | SLVT check |
| Utilization at floorplan | 54% | 53.9% | | utilization check |
| Channels between partitions | at most 10 um | | 6.48 um | channel check |
| Static IR drop | 2.5% per rail, shared 0.7% and 1.8% | 0.286% VDD, 0.395% VSS | 1.242% VDD, 1.638% VSS; sums 1.528% and 2.032% | sign-off ir; IR split check |
| Mutants caught | 85%, control 70% | 86.7%, 85% | 96.7%, 80% | sign-off mutants |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | sign-off coverage |
| Cells as placed | 24,000 and 14,000 planned | 27,204 | 35,069 | runs table |
| Router DRC | none | 0 | 0 | sign-off routing |

## Status

The figures above come from commit 9949c6b and the runs recorded in `runs/`
(run record "Both levels signed off, whole runs").

**The design is signed off.** `make signoff` from a clean checkout of commit
9949c6b rebuilt both levels to GDS, gave SIGNOFF PASS for `bet_part` (28
checks passed, 6 not applicable) and for `bet_top` (29 passed, 5 not
applicable), and every own check passed, in 40 minutes on 15 cores. Its
figures equal the recorded ones, and its DEFs are identical to those of the
recorded runs. The `lock` check is not applicable in such a checkout, which
has no copy of the locked limits beside it; it passes in the recorded runs.

Closed:
- RTL freeze is declared at commit ada5af6 (RTL unchanged since the tracker
  restructuring), with the outlines: partition 90.288 x 134.460 um, top
  388.692 x 299.970 um. Later RTL changes need a reason from a report, a
  review or a failing test.
- All RTL is in at full size, with `TRACKER_DEPTH` set to 64 (the nearest
  accepted depth to the planned size; the specification's planned sizes are
  corrected).
- The testbench passes all ten runs in the Verilator build and prints
  `FIGURE partition_burst_rate 1.022`.
- Scan shift passes through all 19 chains, and the four-state reset check
  from all X passes on the RTL and on the final netlists of both levels.
- `make handoff` collects each level's GDS, LEF, Liberty per corner,
  netlist, SPEF and constraints.

Open and known weaknesses:
- The kit update is built by script (`make kit-update`: 139 banned cells,
  scaled capacitances), and the frozen layouts hold 21 banned instances in
  each partition and one at the top (`make banned-cells`). The ECO at both
  levels has not started.
- Surviving mutants: four in the partition (idle SRAM read enables held at
  1, an empty list slot's match, a grant in the same cycle as the list
  request, which the top never sends) and one of 30 plus four of 20 control
  ones at the top. They are described in the run record.
- The top's DRC deck checks a sample of windows (234 of 1,170 in the
  recorded run).
- The bench's bound on the gap between dump beats holds only while reports
  do not all address one bank, and no test runs such a burst during a dump.
- The partition power (58.75 mW each, 51.5 mW of it the SRAMs' Liberty
  energies and the 2 mW per SRAM of the limits) is far above the plan's
  SRAM-only premise, and the SRAM has no layout, so the drop is an estimate.
- The tracker restructuring rests on co-simulation at depths 16, 32 and 64,
  a k-induction proof at depth 16 only, the bench, and the equivalence proofs
  of the netlists against the RTL.

## Building

The flow is driven by make from a clean checkout, with the installed tools
only. `make ci` is the test command: it runs the reference model's unit
tests, the testbench, the sign-off command's function checks at both levels,
the partition's flow through global placement with its equivalence proof, the
early sign-off runs of both levels and the floorplan check. `.ci/run` installs
what the tests import and calls it.

| Target | What it builds |
|---|---|
| `make synth floorplan place cts route final views` | the partition's stages, each saving its database under `build/bet_part` |
| `make bet_top-place` and the other `bet_top-*` targets | the top's stages under `build/bet_top` |
| `make part-checks` | the project's own checks of the partition (SLVT share, utilization, hold buffers at the SRAM inputs, SRAM clock slew) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level and all own checks; fails unless every level gives SIGNOFF PASS and every check passes |
| `make handoff` | the hand-off views of both levels under `build/handoff` |
| `make kit-update`, `make banned-cells` | the updated kit under `build/kit_update`, and the count of its banned cells in both levels' layouts |
| `make ci` | the continuous-integration run |

Sign-off is the machine's `signoff` command, which the project needs and does
not contain: `signoff run signoff/bet_part.toml`, then
`signoff run signoff/bet_top.toml`. Only SIGNOFF PASS is signed off. Open
items stand in `signoff/pending` with their figures.

The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in `tools/README.rst`; nothing outside `tools/`
names them.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, pipeline, sizes, budgets, floorplan, clocking and power |
| `doc/interface.rst` | ports, formats, registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the tests or runs that cover them |
| `doc/integration.rst` | placement, clocks, resets, port timing, power and scan for chip integration |
| `runs/` | the runs table, a record of each run that decided something, and layout pictures |
