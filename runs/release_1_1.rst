Release 1.1 run
===============

The release run was ``make signoff`` in a fresh clone of commit 2791a5f, the
release commit, placed beside the project's locked limits, with ``build/`` a
link to an empty folder. It built the frozen levels, their kit-update ECO and
the 900 MHz grade to GDS, ran the sign-off command on ``bet_part``,
``bet_top``, ``bet_part_eco``, ``bet_top_eco``, ``bet_part_900`` and
``bet_top_900`` in that order (``-j 10``), and then every own check of the
frozen, ECO and grade layouts. It ended with
``make signoff: all six levels and the own checks pass`` (exit 0) after
8,608 s (143 minutes) on 15 cores, with a CI trial running beside it for
its first 29 minutes.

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

The lock check ran and passed at every level, since the clone stood beside
the locked limits, and the record check passed at every level: each level's
figures matched its row in ``runs/signoff.csv``. The DEFs of all six levels
and the four synthesized netlists are byte-identical to the working build's
from which the recorded runs came, and the frozen top's DEF equals release
1.0's release run's.

Own checks of the grade::

   utilization 54.5%: cells 4112.4 um2 and macros 2247.2 um2 over a core of 11659.3 um2 (plan 54.0%)
   SLVT 1.5% of 29730 cells (L 6875, R 22419, SL 436)
   total 0 banned of 172997 instances
   bank clock slew func typical: 21.4 ps at g_bank[3].u_bank.u_sram.u_regfile/wclk of 16 pins (limit 60.0 ps)
   SLVT 0.0% of 43404 cells (L 6096, R 37308)
   total 0 banned of 278051 instances
   widest channel 6.480 um (at most 10.0)
   strip: 74 registers on 67 ports, 0 outside x <= 8.064 um, y 65.920 to 162.464 um
   pins: 992 of 992 unchanged, 0 added
   ir VDD: bet_part_900 0.318% + bet_top_900 1.296% = 1.615% (at most 2.5%) ok
   ir VSS: bet_part_900 0.448% + bet_top_900 1.742% = 2.189% (at most 2.5%) ok
   flat: slow corner, setup WNS 64.0 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
   flat: insertion 566.1 ps (limit 595), skew 27.8 ps (limit 100)
   flat: fast corner, setup WNS 279.3 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
   flat: shift mode, slow corner, setup WNS 257.1 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
   SCAN PASS: 19 chains
   reset_x: PASS

The own checks of the frozen and ECO layouts gave release 1.0's figures
(flat slow setup +48.7 and +25.3 ps, drop sums 1.528 / 2.032% and 1.530 /
2.036%, 9 and 0 cells changed by the ECO). The hand-off sets were not built
in this run; ``make handoff`` in the working build wrote the grade's set,
and the release's sets there kept release 1.0's checksums but for
``bet_top.common.sdc`` (run record "Speed grade at 900 MHz").

After the release commit only documents and run records changed.
