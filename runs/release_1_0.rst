Release 1.0 run
===============

The release run was ``make signoff`` in a fresh clone of commit f1606a9, the
release commit, with ``build/`` an empty folder. It synthesized and laid out
both frozen levels to GDS, applied the kit-update ECO to both, ran the
sign-off command on ``bet_part``, ``bet_top``, ``bet_part_eco`` and
``bet_top_eco`` in that order (``-j 10``), and then every own check of the
frozen and the ECO layouts. It ended with
``make signoff: all four levels and the own checks pass`` (exit 0) after
5,284 s (88 minutes) on 15 cores.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Setup SS, hold FF (ps)
   * - ``bet_part``
     - SIGNOFF PASS
     - 28
     - lock, frozen, antenna, rebuilt, levels, faults
     - +88.9, +6.4
   * - ``bet_top``
     - SIGNOFF PASS
     - 29
     - lock, frozen, antenna, rebuilt, faults
     - +53.2, +5.9
   * - ``bet_part_eco``
     - SIGNOFF PASS
     - 29
     - lock, antenna, rebuilt, levels, faults
     - +25.7, +6.2
   * - ``bet_top_eco``
     - SIGNOFF PASS
     - 30
     - lock, antenna, rebuilt, faults
     - +31.6, +6.9

The lock check is not applicable in such a clone, which has no copy of the
locked limits beside it; it passed in the recorded runs. The record check
passed at every level: each level's figures matched its row in
``runs/signoff.csv``.

Own checks, frozen then ECO::

   utilization 53.9%: cells 4041.3 um2 and macros 2247.2 um2 over a core of 11659.3 um2 (plan 54.0%)
   ir VDD: bet_part 0.286% + bet_top 1.242% = 1.528% (at most 2.5%) ok
   ir VSS: bet_part 0.395% + bet_top 1.638% = 2.032% (at most 2.5%) ok
   flat: slow corner, setup WNS 48.7 ps TNS 0.0 ps, hold WNS 25.6 ps TNS 0.0 ps
   flat: insertion 566.9 ps (limit 595), skew 36.6 ps (limit 100)
   flat: fast corner, setup WNS 339.9 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   SCAN PASS: 19 chains
   netlist: RESET X PASS: 4800 clk and 600 apb_pclk edges checked, 384 reports, 1580 dump beats, 19 APB reads
   total 0 banned of 173002 instances
   changed: 9 of 28447 standard cells, 0.03% (limit 5%)
   total 0 banned of 277070 instances
   changed: 0 of 43033 standard cells, 0.00% (limit 5%)
   ir VDD: bet_part_eco 0.287% + bet_top_eco 1.244% = 1.530% (at most 2.5%) ok
   ir VSS: bet_part_eco 0.396% + bet_top_eco 1.639% = 2.036% (at most 2.5%) ok
   flat: slow corner, setup WNS 25.3 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   flat: insertion 576.1 ps (limit 595), skew 36.2 ps (limit 100)
   flat: fast corner, setup WNS 325.9 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps

Every other own check passed as well: SLVT shares, bank hold buffers and
clock slew, channels, macros, rows, outline and pins of both ECO levels, scan
shift and the four-state reset check on the ECO netlists.

Against the README
------------------

Every figure of the four sign-off reports that the README quotes equals the
working build's (slack, IR drop, mutants, coverage, cells, area and power),
and so does every own check's figure. The DEFs of all four levels and both
synthesized netlists are byte-identical to the working build's. So are the
GDS files, except the frozen top's copy in the working build, which had been
streamed before the stream script wrote its dates as zero; its geometry was
shown equal by XOR. ``make handoff`` in the clone wrote both sets with the
same 48 checksums as in the working build. No difference was found.

Commits after f1606a9 change documents, run records, the partition bench
(one directed step that loads scores of 1, sweeps and reads the list) and
the flat timing script, which now times the shift mode as well. The bench
was run with both seeds and with the mutants check afterwards (27 of 30 and
19 of 20), and the flat script on both sets of layouts; neither was part of
this run. CI was run on the landing commit, not in this run.
