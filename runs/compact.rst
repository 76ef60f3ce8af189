Compact derivative at 70% utilization
=====================================

The derivative rebuilds both levels from synthesis on the updated kit at
1,250 ps, from release 1.0's RTL, with the settings ``DERIVATIVE=compact``
(``make compact-part``, ``make compact-top``). Slack below is at the slow
corner for setup and the fast corner for hold. Placed figures come from the
flow with ideal clocks, routed flow figures from the layout tool's own
extraction, and the rest from sign-off and the flat timing script. Every
compact run below was made on commits c91d71a to c970499, at 6 threads for
the partition and 4 for the top.

Outline
-------

The first synthesis on the updated kit gave 4,051.5 um2 of cells (flops at
their scan twins' size) and 2,247.2 um2 of SRAM. The floorplan derived from
it is 77.058 by 116.640 um of core in an outline of 79.218 by 118.800 um
(9,411.1 um2, 1:1.4997), and the utilization check read::

    utilization 70.1%: cells 4051.8 um2 and macros 2247.2 um2 over a core of 8988.0 um2 (plan 70.0%)

The first floorplan failed its supply check. With the pairs of banks only
0.05 to 0.15 um apart, no core M5 strap passed between them, and the M6
straps over the bank row, the banks' own M5 straps and the banks formed an
island::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 8 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

A VDD and VSS pair down each pin channel joined VDD, but the VSS strap landed
in a bank's 1 um halo and was dropped. One strap a channel, VDD and VSS in
turn, joined both rails, and the floorplan then passed. Channels came out at
2.424 to 2.472 um.

Bank arrangement
----------------

The single north row was judged at the route stage's global route, taken
after the trial clock tree and hold repair at every corner (the flow's clock
stage, which put 1,440 hold buffers on 639 of the 640 bank input nets, at
most four on one). The same global route on the placed layout, before any
tree, is given beside it (``scripts/global_route_reading.tcl``). Overflow is
in tracks, by round of the router's extra iterations, split between the
channel mouths, the bank row with its channels, and the rest of the core.

.. list-table::
   :header-rows: 1

   * - Global route of the single row
     - Placed, no tree
     - After the tree and hold repair
   * - First routes
     - 3,767 tracks on 1,900 edges
     - 3,946 tracks on 1,724 edges
   * - Extra round 1: mouths / bank row / core
     - 0 / 235 / 7
     - 0 / 211 / 7
   * - Extra round 2
     - 0 / 48 / 0
     - 0 / 42 / 1
   * - Extra round 3
     - 0 / 4 / 0
     - 0 / 3 / 0
   * - Final
     - 0
     - 0
   * - Tightest gcell
     - 122% of what detailed routing can fill, 2.7% of the die over 100%
     - 121%, 3.5% of the die over 100%

The route closed with no overflow, and release 1.0's partition read 117% and
2.1% at the same point. The overflow of the early rounds lies over the
banks, on the horizontal edges where the M6 straps leave no track, not at the
mouths (``runs/compact_part_congestion.png``, the first extra round after the
tree: banks grey, mouths blue, overflow orange to red). Detailed routing then
ended with no marker after its first call (38 s), so the two-row arrangement
was not needed and was not built.

.. image:: compact_part_congestion.png

Router layers
-------------

The grade top's V0.M1.AUX.3 marker came from a two-via M1 jog of its own:
net ``_21675_`` dropped from M2 to M1, ran 36 nm across the A1 pin stub of
``_45448_`` and climbed back to M2, so the M1 over the cell's V0 stood 18 to
20 nm past it on both sides. The deck wants the M1 over each V0 flush with it
on two opposite sides. The cells' V0 shapes are not in the LEF, so the router
cannot see the rule. A scratch reroute of the grade top from its clock tree
stage reproduced the released route exactly, with 12,404 M1 wire pieces, 38
places where a net's M1 ran past both long edges of a pin, and one of them
over a V0. The same route with every detailed-route call at M2 and above had
no M1 wire, routed in 34 s against 81 s for the first call, and read +63.5 /
+6.7 ps against +60.6 / +13.1 ps (the stock route's hold repair had padded
1,261 endpoints after 8 slew misses). The derivative routes both levels from
M2 (``route_bottom_layer``), and its partition routed with no marker as
before. Release 1.1's mend by net name is left as released: it holds for the
grade's netlist only.

Placement and paths
-------------------

``make compact-paths`` read the placed layouts::

    paths: bank write data         109.3 ps  from u_update.add_forward[0][0] to g_bank[0].u_bank.write_data[40]
    paths: update write stage      177.4 ps  from u_update.add_forward[0][0] to u_update.write_value[0][51]
    paths: tracker                  93.7 ps  from u_tracker.flight_clear to u_tracker.flight_keep[43]
    paths: outputs                 218.5 ps  from u_dump_rd.dmp_data[21] to dmp_data[21]
    ports: dump_tdata*    458.9 ps from u_dump.out_data[61]
    ports: dump_tready    212.2 ps to u_dump.occupancy[3]

The loop keeps over 100 ps at 1,250 ps, so the grade's prefix adders were not
taken. The partition placed at 71.8% with +93.7 ps, the top at +104.3 ps.

Bump pitch
----------

The early grid analysis was first made to tell grids apart (run record
"Early grid analysis"). On the compact top, placed at each pitch in a folder
of its own (``make compact-pitch-study``), with 51.7 mW a partition (35.7 mW
of cells and eight register files at 2 mW):

.. list-table::
   :header-rows: 1

   * - Bump pitch per rail
     - Bumps
     - VDD
     - VSS
   * - 30 um
     - 207
     - 1.486%
     - 1.452%
   * - 35 um
     - 160
     - 1.448%
     - 1.439%
   * - 40 um
     - 119
     - 1.468%
     - 1.296%
   * - 45 um
     - 112
     - 1.315%
     - 1.554%

The drop follows where each partition's centre line falls against the
nearest bump column of a rail more than the pitch, since the worst nodes are
the partitions' pin middles, and most of it lies in M8, M7 and the
partitions' M6 straps. At 30 um the two rails' strap groups stand 1 um apart
and the grid generator leaves some straps out, so that grid reads worse than
35 um. The 35 um pitch gives the lowest worst rail and was taken, with three
M9 straps a column. The analysis read 0.04 to 0.06 points above sign-off on
the grade top.

Top
---

The top came out at 343.062 by 268.650 um (92,164 um2) with channels of
6.03 um and the 27 um spine, whose standard cells (about 5,930 um2) fill about
64% of it. Its global route closed from 15,307 tracks of first-route
overflow in five rounds (tightest gcell 110%, 0.7% of the die over 100%), and
detailed routing ended with no marker. Flow slack: placed +104.3 / +55.8 ps,
after the tree +58.0 / +10.6 ps, routed +81.0 / +11.4 ps.

Flat timing of both levels (``make compact-flat``), from sign-off's
extraction of each level:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func / shift
     - Hold
     - Insertion (595 ps)
     - Skew (100 ps)
   * - Slow
     - +77.3 / +194.1 ps
     - +23.6 ps
     - 535.9 ps
     - 39.4 ps
   * - Typical
     - +254.0 / +508.7 ps
     - +14.4 ps
     - 404.8 ps
     - 24.4 ps
   * - Fast
     - +349.2 / +665.0 ps
     - +7.5 ps
     - 335.9 ps
     - 21.8 ps

The insertion keeps 59.1 ps under the cap at the slow corner. Scan shift
passed through all 19 chains with no bit wrong, and the four-state reset
check passed.

Sign-off
--------

Whole runs, recorded with ``--record``, on the layouts of commit c91d71a
(partition with ``-j 6``, top with ``-j 8``)::

    SIGNOFF PASS bet_part_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 906 s
            drop/VDD 0.28514 % (at most 0.7), 2 mV at g_bank[0].u_bank.u_sram.u_regfile (5.324, 100.776)
            drop/VSS 0.322 % (at most 0.7), 2.25 mV at g_bank[0].u_bank.u_sram.u_regfile_rclk_driver (9.882, 82.62)
    PASS  drc          3 of 3 items passed, 988 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others
    SIGNOFF PASS bet_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  power        4 of 4 items passed, 518 s
            note: each bet_part counts with the 58.79 mW of its own run
    PASS  drc          3 of 3 items passed, 1646 s
            note: the deck ran on 189 of the die's 945 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, SS / hold, FF
     - +85.6 / +7.1 ps
     - +79.6 / +9.6 ps
   * - Static drop, VDD / VSS
     - 0.285 / 0.322%
     - 1.551 / 1.548%
   * - Power
     - 58.8 mW
     - 481.3 mW
   * - Die area
     - 9,411.1 um2
     - 92,163.6 um2
   * - Mutants caught, all / control
     - 86.7% / 85%
     - 96.7% / 80%
   * - M1 wire
     - 0 um
     - 0 um

The drops add to 1.836% on VDD and 1.870% on VSS (IR split check). At the top
sign-off read 1.55% where the early grid analysis read 1.45%; the analysis
took 51.7 mW a partition from the flow against sign-off's 58.79 mW, and at
equal power it would read about 1.65%, 0.1 points above sign-off as on the
grade top. The surviving mutants are release 1.0's, by number and line
(partition 7, 21, 26 and control 106; top 20 and control 95, 99, 102, 106),
studied in the run record "Partition mutants".

``make handoff`` wrote the compact set from sign-off's extraction, and its
read-back agreed with the flat timing within 2.4 ps at every corner (slow
+79.6 / +26.0 ps against +77.3 / +23.6 ps flat).

Not checked
-----------

The two-row arrangement was not built, since the single row routed. The
bump map puts the two rails' 16 um pads 17.5 um apart along a row at 35 um,
1.5 um between pads; the chip's bump rules are not given here, and a
staggered map was not analysed.
