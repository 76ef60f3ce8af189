Staggered bump map
==================

The released tops alternate the two rails along each pad row, half a pitch
apart, which leaves 4 um between 16 um pads at 40 um (1.5 um in the compact
top). Those maps stay as signed off. The spare and metal-only tops keep the
kit-update layout's M9 straps and take a staggered map on them, written by
``make spare-power-sources`` (``scripts/power_sources.py --map staggered
--offset-rail VDD``) into ``signoff/bet_top_spare.power.toml``.

Map
---

Both rails keep their 40 um column pitch (VSS at x 10 to 370 um, VDD at 30
to 350 um). VSS keeps the released rows, 8 rows of 10 pads, with its south
row moved up from 17.892 to 21.942 um and still over the bank strip. VDD,
the rail with the margin, takes the offset rows: the middle of every VSS
step and one row flush with each die edge, 9 rows of 9 pads, at most 37.2 um
apart. The east VDD column gets no pad, since it would overhang the die by
5.3 um. Each rail has 9 pads over each bank strip.

A first version that moved VDD's rows north by half a step kept 8 rows and
read 1.793% on VDD in the grid analysis, because the south partitions lost
a row; the edge rows replaced it.

Pad spacing
-----------

``scripts/check_pad_spacing.py`` finds the pads from the feed points and
fails on two centres closer than 24 um, a pad over the die's edge, or a rail
with no pad over a bank strip (``make spare-pads``).

.. list-table::
   :header-rows: 1

   * - Map
     - Closest centres
     - Pairs under 24 um
     - Pads over the edge
     - Result
   * - released (``bet_top.power.toml``)
     - 16.000 um
     - 152
     - 8
     - fails
   * - grade
     - 14.0 um
     - 152
     - 8
     - fails
   * - compact
     - 14.5 um
     - 152
     - 8
     - fails
   * - staggered
     - 24.380 um
     - 0
     - 0
     - passes

The closest pair in the new map is 20 um apart in x and 13.94 um in y, so
the square pads' edges are still 4.0 um apart in x, as in the released map,
with the pads 2.06 um apart in y.

Grid analysis
-------------

The early grid analysis (``make spare-top-power``) ran on the kit-update
top's layout with each partition at its signed-off power, 58.82 mW from the
ECO partition's sign-off report (``PARTITION_SIGNOFF_POWER``); it fails on
a missing report or figure and on a feed point off its rail's strap, and
each of those was tried.

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - sign-off of the kit-update top, released map
     - 1.244%
     - 1.639%
   * - analysis, released map
     - 1.358%
     - 1.746%
   * - analysis, released map, the flow's partition power (58.3 mW)
     - 1.346%
     - 1.730%
   * - analysis, staggered map
     - 1.312%
     - 1.746%
   * - sign-off of ``bet_top_spare``, staggered map
     - 1.239%
     - 1.644%

The analysis reads about 0.11 points above sign-off, with its worst nodes
where sign-off has them. Taking the signed-off partition power moved it
slightly further from sign-off, so the gap is in the grid model, not the
power figure. The analysis reads the top's cells with the installed kit at
the typical corner, not the updated kit.

Open
----

The VDD edge rows sit flush with the die's north and south edges. If the
chip's bump rules want a margin at the edge, those rows move inwards, and
beyond 0.67 um the north VSS row must move as well. The north pad runs
0.47 um past the end of its strap, though its feed points stay on it.
