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
| Clock | 800 MHz (1,250 ps) at SS 0.63 V 100 C, 5% OCV | setup +88.9 ps, hold +6.4 ps | setup +53 ps, hold +5.9 ps (partitions by their views); flat setup +10.0 ps, hold +6.5 ps | partition sign-off; top sign-off `--only timing,layout` |
| Throughput in a burst | 1.0 report a cycle per partition | 1.022 | 1.022 | bench `+test=workload` |
| Report-to-write latency | at most 7 cycles | 6 (asserted) | | bench, every run |
| Clock insertion, flat | at most 595 ps | 192 ps inside | 559.4 ps slow, 423.2 typical, 352.7 fast | flat timing script |
| Clock skew, flat | within 100 ps | 18.9 ps inside | 38.3 ps slow, 23.3 typical, 24.8 fast | flat timing script |
| SLVT share | at most 25% | 0.2% | 0% | own check; placement report |
| Utilization at floorplan | 54% | 53.9% | | own check |
| Channels between partitions | at most 10 um | | 6.3 um | top floorplan |
| Static IR drop | 0.7% partition, 1.8% top | 0.395% | 1.24% VDD, 1.64% VSS | sign-off ir |
| Cells as placed | 24,000 and 14,000 planned | 27,204 | 35,069 | runs table |
| Router DRC | none | 0 | 0 | sign-off routing |

## Status

The figures above come from commit 08a341d and the runs recorded in `runs/`.
The design is **not signed off**: no level has a SIGNOFF PASS yet.

Closed:
- All RTL is in at full size, with `TRACKER_DEPTH` set to 64 (the nearest
  accepted depth to the planned size; the specification's planned sizes are
  corrected).
- The testbench passes all ten runs in the Verilator build and prints
  `FIGURE partition_burst_rate 1.022`. Nine of them also passed in the
  four-state simulator; the tenth, `+test=lists`, has not been run there.
- The partition reaches GDS. Its whole sign-off run passes 27 checks, with
  five not applicable, and leaves `mutants` open (24 of 30 caught, 80%
  against 85%). Its figures are recorded in `runs/signoff.csv`.
- The top reaches GDS with its clock trunk and the partitions' layouts merged
  in, and its sign-off timing and layout groups pass. Flat timing across both
  levels meets the insertion and skew limits at every corner, and the scan
  shift simulation passes through all 19 chains.
- The four-state reset check from all X passes on the RTL and on the final
  netlists of both levels: no control output is unknown after reset.
- Mutants at the top: 29 of 30 (96.7%) and 16 of 20 in control logic (80%).

Open (each stands in `signoff/pending` or below):
- The partition's mutants: two more of 30 to catch.
- The top's whole sign-off run (function, logic, decks and levels groups) has
  not run yet.
- RTL freeze is not declared, and the kit update and its ECO have not
  started.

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
