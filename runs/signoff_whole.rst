Both levels signed off, whole runs
==================================

The partition and then the top ran the whole sign-off command with
``--record``, on the layouts of run records "Partition through clock tree,
routing and sign-off" and "Top through clock trunk, routing and sign-off",
the bench of commit ada5af6 and the constraints and configuration of commit
1a5a47c. Both give SIGNOFF PASS.

A first whole run of the top (before commit ada5af6) failed two checks.
``structure`` found three inputs that no logic reads: ``apb_paddr[1:0]``,
since registers are word addressed, and ``apb_penable``, since the slave takes
a transfer in its setup phase and answers in its access phase. They are now
listed with that reason. ``levels`` found no passing run of the partition,
whose mutants were then at 24 of 30. The bench now bounds the gap between
dump beats, runs a directed case at the full list's tail and merges right
after ``rst_n`` with full lists, and catches 26 of 30.

Partition (``signoff run signoff/bet_part.toml -j 12 --record``, 15 minutes):

::

   PASS  mutants      2 of 2 items passed  (26 of 30, control 17 of 20)
   PASS  coverage     lines 100 %, branches 100 %
   PASS  slack        36 of 36   setup +88.9 ps (func, SS), hold +6.4 ps (FF)
   PASS  ir           0.286 % VDD, 0.395 % VSS (at most 0.7)
   PASS  drc, lvs, routing, clocks, equiv, rtl, gatesim ...
   SIGNOFF PASS bet_part: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Top (``signoff run signoff/bet_top.toml -j 8 --record``, 32 minutes, run
beside another sign-off run):

::

   PASS  levels       bet_part: build/signoff/bet_part/report.json says PASS
   PASS  mutants      29 of 30, control 16 of 20
   PASS  coverage     lines 100 %, branches 99.685 % (316 of 317)
   PASS  slack        setup +53.2 ps (func, SS), hold +5.9 ps (FF)
   PASS  clocks       9,553 clock pins, slew 28.0 ps, port skew 12.1 ps
   PASS  ir           1.242 % VDD, 1.638 % VSS (at most 1.8)
   PASS  drc          258 rules on 234 of 1,170 windows, 0 markers beyond
                      the 18 stock classes (520,512 markers there)
   PASS  lvs, equiv, rtl (9,545 registers), crossings, gatesim ...
   SIGNOFF PASS bet_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   all_levels_cells 218079   power_mw 480.88

The project's own checks (``make -k own-checks``) then passed on the same
layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Partition utilization at floorplan
     - 53.9%
     - 54%
   * - SLVT share
     - 0.2% partition, 0% top
     - 25% per level
   * - Hold buffers at the SRAM inputs
     - 1,543 on 639 of 640 inputs, at most 4 on one
     - counted
   * - SRAM clock pin slew, typical
     - 23.6 ps (33.2 slow, 18.8 fast)
     - 60 ps
   * - Channels between partitions
     - 6.48 um
     - 10 um
   * - IR split, VDD and VSS
     - 0.286 + 1.242 = 1.528%, 0.395 + 1.638 = 2.032%
     - 2.5% per rail
   * - Flat insertion, slow, typical, fast
     - 559.4, 423.2, 352.7 ps
     - 595 ps
   * - Flat skew, slow, typical, fast
     - 38.3, 23.3, 24.8 ps
     - 100 ps
   * - Scan shift, 19 chains
     - 0 bits wrong
     - 0
   * - Four-state reset, final netlists
     - no control output unknown
     - none

Four of the partition's 30 mutants survive. Two hold an SRAM read enable at
1, which only adds reads whose data is never used. One lets an empty list
slot match the index being inserted, which changes only slots that hold
nothing. One ignores a grant that arrives with the list request, which the
top's merge never sends. A scratch simulation of the partition alone found no
port difference from the third in 8 million random cycles, while it found the
fourth; the bench drives only the top's ports.

The top's DRC deck runs on a sample of windows (234 of the die's 1,170 in
this run), and the rest of the die was not checked by it. The top's
survivors are one tracker term in a partition copy and four control terms
(an SRAM read enable, a dump grant bit, a bank's data load and a list index
reset); they are listed in the top's report.

The SRAM has a typical timing view and no layout, so its paths, its power and
the drop remain estimates.

``make signoff`` from a clean checkout of commit 9949c6b then rebuilt both
levels and repeated both runs and the own checks in 40 minutes: SIGNOFF PASS
at both levels, every own check passing, the same figures and identical DEFs.
The top's GDS differs byte-wise between the two builds, since its stream
writes time stamps.

``make handoff`` then wrote the 24 hand-off files of both levels (292 MB,
with SHA256SUMS) from the same layouts: GDS, LEF, slow, typical and fast
Liberty, netlist and SPEF of each level, and the sign-off constraints.
