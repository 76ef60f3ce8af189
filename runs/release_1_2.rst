Release 1.2 run
===============

The release run was ``make signoff SIGNOFF_JOBS=14`` in a fresh clone of
commit 50b89b1, the release commit, placed beside the project's locked
limits, with ``build/`` a link to an empty folder and an empty environment
but for ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and a new ``HOME``. It built
the frozen levels, their kit-update ECO, the 900 MHz grade and the compact
derivative to GDS, ran the sign-off command on all eight levels in turn, and
then every own check of the frozen, ECO, grade and compact layouts. It ended
with ``make signoff: all eight levels and the own checks pass`` (exit 0)
after 10,030 s (167 minutes) on 15 cores, with nothing else running.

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

The lock check ran and passed at every level, and the record check passed at
every level: each level's figures matched its row in ``runs/signoff.csv``.
The DEFs of all eight levels and the six synthesized netlists are
byte-identical to the working build's, from which the recorded runs came,
and the six released levels' DEFs and netlists are byte-identical to release
1.1's release run's.

Own checks of the compact derivative::

   utilization 70.1%: cells 4051.8 um2 and macros 2247.2 um2 over a core of 8988.0 um2 (plan 70.0%)
   floorplan check: 0 faults
   SLVT 0.1% of 28261 cells (L 6079, R 22165, SL 17)
   total 0 banned of 94641 instances
   hold buffers: 1453 on 639 of 640 bank inputs, at most 4 on one
   SLVT 0.0% of 44765 cells (L 4811, R 39954)
   total 0 banned of 219299 instances
   widest channel 6.030 um (at most 10.0)
   strip: 74 registers on 67 ports, 0 outside x <= 8.064 um, y 58.048 to 146.864 um
   pin order: 0 edges differ
   ir VDD: bet_part_compact 0.285% + bet_top_compact 1.551% = 1.836% (at most 2.5%) ok
   ir VSS: bet_part_compact 0.322% + bet_top_compact 1.548% = 1.870% (at most 2.5%) ok
   flat: slow corner, setup WNS 77.3 ps TNS 0.0 ps, hold WNS 23.6 ps TNS 0.0 ps
   flat: insertion 535.9 ps (limit 595), skew 39.4 ps (limit 100)
   flat: fast corner, setup WNS 349.2 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
   flat: shift mode, slow corner, setup WNS 194.1 ps TNS 0.0 ps, hold WNS 23.6 ps TNS 0.0 ps
   SCAN PASS: 19 chains
   reset_x: PASS

The own checks of the frozen, ECO and grade layouts passed with release
1.1's figures. The hand-off sets were not built in this run; ``make handoff``
in the working build wrote the compact set and read it back within 2.4 ps
of the flat timing (run record "Compact derivative at 70% utilization").

After the release commit only documents and run records changed.
