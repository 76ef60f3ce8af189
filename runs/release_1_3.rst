Release 1.3 run
===============

The release run was ``make signoff SIGNOFF_JOBS=14`` in a fresh clone of
commit d38c1da, the release commit, placed beside the project's locked
limits, with ``build/`` a link to an empty folder and an empty environment
but for ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and a new ``HOME``. It built
all twelve levels to GDS (the frozen levels, their kit-update ECO, the 900
MHz grade, the compact derivative, the spare base and the metal-only
revision, with the revision's patched copy and revised synthesis), ran the
sign-off command on the twelve levels in turn, and then every own check of
the frozen, ECO, grade, compact, spare and metal-only layouts. It ended with
``make signoff: all twelve levels and the own checks pass`` (exit 0) after
16,593 s (277 minutes) on 15 cores. The whole ``make handoff`` ran
in the working build beside it for its first 11 minutes (run 54 in the runs
table); no other run was made.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Setup SS, hold FF (ps)
   * - ``bet_part``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - +88.9, +6.4
   * - ``bet_top``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults
     - +53.2, +5.9
   * - ``bet_part_eco``
     - SIGNOFF PASS
     - 30
     - antenna, rebuilt, levels, faults
     - +25.7, +6.2
   * - ``bet_top_eco``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - +31.6, +6.9
   * - ``bet_part_900``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - +71.6, +7.9
   * - ``bet_top_900``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - +63.9, +10.8
   * - ``bet_part_compact``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - +85.6, +7.1
   * - ``bet_top_compact``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults
     - +79.6, +9.6
   * - ``bet_part_spare``
     - SIGNOFF PASS
     - 30
     - antenna, rebuilt, levels, faults
     - +26.7, +6.3
   * - ``bet_top_spare``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - +52.0, +5.0
   * - ``bet_part_meco``
     - SIGNOFF PASS
     - 30
     - antenna, rebuilt, levels, faults
     - +24.2, +6.3
   * - ``bet_top_meco``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - +44.8, +5.1

The lock check ran and passed at every level, and the record check passed at
every level: each level's figures matched its rows in ``runs/signoff.csv``,
written by that level's recorded whole run. The spare and
metal-only levels pass one check more than in their recorded runs, the
record check, which is not applicable in a run that records.

The DEFs of all twelve levels and the eight synthesized netlists (six of the
released levels, the revised partition and the revised top) are
byte-identical to the working build's, from which the recorded runs came.
The eight released levels' DEFs and their six netlists are byte-identical to
release 1.2's release run's, so releases 1.0, 1.1 and 1.2 keep building
exactly as released.

The stages of all twelve levels took about 35 minutes; sign-off took 11 to
17 minutes for each partition and 21 to 23 minutes for each top (from the
times of its logs); the own checks took the last 32 minutes.

Own checks of the spare layouts (excerpt of ``build/logs/spare-checks.log``)::

   bet_part: 59 groups, 826 spare cells and 59 tie cells beside 28447 cells (2.90%, 3.11% with the ties)
   bet_part: cell to nearest group 4.7 um mean, 7.9 um for 95% of the cells, 11.3 um max
   bet_top: 38 groups, 520 spare cells and 38 tie cells beside 43034 cells (1.21%, 1.30% with the ties)
   bet_top: cell to nearest group 10.8 um mean, 14.3 um for 95% of the cells, 151.6 um max
   total 0 banned of 169558 instances
   SLVT 0.1% of 29332 cells (L 7043, R 22262, SL 27)
   total 0 banned of 275379 instances
   pin order: 0 edges differ
   SLVT 0.0% of 43592 cells (L 5182, R 38410)
   widest channel 6.480 um (at most 10.0)
   ir VDD: bet_part_spare 0.287% + bet_top_spare 1.239% = 1.525% (at most 2.5%) ok
   ir VSS: bet_part_spare 0.397% + bet_top_spare 1.644% = 2.041% (at most 2.5%) ok
   pads over the die's edge: 0
   closest centres: VDD (30.000, 8.000) and VSS (10.000, 21.942), 24.380 um apart, 4.000 um between the square pads
   flat: slow corner, setup WNS 26.6 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   flat: insertion 583.7 ps (limit 595), skew 36.6 ps (limit 100)
   flat: fast corner, setup WNS 315.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   flat: shift mode, slow corner, setup WNS 109.6 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   SCAN PASS: 19 chains
   reset_x: PASS

and of the metal-only layouts (excerpt of ``build/logs/meco-checks.log``)::

   top patch: 187 cells, 180 pinned to spares, 36 moved pins, 8 flops; ao22 20, aoi22 16, buffer 50, inverter 17, nand2 16, nor2 19, oa22 15, oai22 13, xnor2 9, xor2 12
   span: 2 new nets beyond their driver's reach
   total 0 banned of 275379 instances
   SLVT 0.0% of 43592 cells (L 5182, R 38410)
   ir VDD: bet_part_meco 0.287% + bet_top_meco 1.239% = 1.526% (at most 2.5%) ok
   ir VSS: bet_part_meco 0.397% + bet_top_meco 1.645% = 2.042% (at most 2.5%) ok
   PASS: only the 149 changed nets differ, and M1 holds no signal wire
   PASS: only the 483 changed nets differ, and M1 holds no signal wire
   changed masks: M2 M3 M4 M5 M6 V2 V3 V4 V5
   changed masks: M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6
   PASS: build/bet_part_meco/6_final.v equals the RTL of build/revision/rtl, 5714 registers paired
   PASS: build/bet_top_meco/6_final.v equals the RTL of build/revision/rtl, 9553 registers paired
   flat: slow corner, setup WNS 20.8 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   flat: insertion 586.6 ps (limit 595), skew 38.1 ps (limit 100)
   flat: fast corner, setup WNS 314.4 ps TNS 0.0 ps, hold WNS 4.9 ps TNS 0.0 ps
   flat: shift mode, slow corner, setup WNS 71.6 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   SCAN PASS: 19 chains
   reset_x: PASS

The own checks of the frozen, ECO, grade and compact layouts passed with
release 1.2's figures. The hand-off sets were not built in this run; the
whole ``make handoff`` in the working build of d38c1da wrote all six sets
and read each back within 15 ps of the flat timing (run 54, run record
"Metal-only revision").

``make signoff`` calls the sign-off command without its ``--release``
option. Each run prints the figures that bind at a release (mutants and
coverage by each level's own bench alone) and they pass, the sign-off
pending list is empty and no fault is marked for releases only.

Runs with the release option
----------------------------

After the release run, the sign-off command was run with ``--release`` on
the two metal-only levels of the release clone, one at a time, each with a
folder of its own (``-j 14``). The other ten levels were not run with the
option.

.. code-block:: text

   SIGNOFF PASS bet_part_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bet_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

Both runs had the same checks and items as the level's run in the release
run, each passing. The partition's mutants, judged by its own bench alone,
left four of 30 and three of 20 control ones (86.7% and 85%); the top's left
one of 30 and four of 20 control ones.

After the release commit only documents and run records changed.
