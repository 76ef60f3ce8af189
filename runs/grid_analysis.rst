Early grid analysis
===================

The early grid analysis (``flow/bet_top/power.tcl``, ``make bet_top-power``)
judges the top's static drop on a placed layout, with the planned bumps as
sources. In release 1.1 it read the same drop with two M9 straps per bump
column and with three (6.90 mV on VDD, 8.15 mV on VSS on the grade's placed
top), while sign-off read 1.296% and 1.742% on the routed grade top, so it
could not judge a grid.

Cause
-----

Two things hid the grid from it. The layout tool spread each partition's
power over about 6,875 equal loads along the partition's 25 and 25 M6 supply
pin straps, while sign-off draws a partition's current from one point at the
middle of each pin strap, whence it runs along the thin M6 strap to the
nearest M7 strap and up a narrow column. The largest M6 to M7 via current was
0.17 mA in the analysis against 6.0 mA in sign-off's reports, and the
analysis read the partitions at 1.5 to 1.8 mV against sign-off's 3 to 12 mV.
Its worst nodes were instead the top's two clock gates, which on a placed
layout drive their whole gated nets and drew 96 uW each (0.31 uW at
sign-off). No change in M8 or M9 could move that local drop.

M8 and M9 were priced at 0.336 and 0.356 ohm per square, close to sign-off's
0.401, and the source squares were not the cause: one 16 um square a column
and 2 um squares along each strap read the same.

Change
------

The analysis now gives M8 and M9 sign-off's 0.401 ohm per square, lays a load
cell on each partition with a pin at the middle of each supply pin shape and
moves the partition's power onto it, keeps only the internal and leakage
power of each clock gate, and feeds each bump through 2 um squares along its
straps, as sign-off's feed points do. It fails on an empty partition power
figure, no partition, no M9 strap or no voltage read, and prints each rail's
worst node.

Readings
--------

The grade's placed top with its three M9 straps a column, and scratch copies
of it with the middle strap of every column removed (9 straps and 450 vias on
VDD, 10 and 500 on VSS) and with the straps redrawn at a 30 um pitch, at
63.4 mW a partition:

.. list-table::
   :header-rows: 1

   * - Grid
     - Before, VDD / VSS
     - After, VDD / VSS
   * - Three straps, 40 um
     - 6.90 / 8.15 mV (0.99 / 1.16%)
     - 9.50 / 12.47 mV (1.357 / 1.781%)
   * - Two straps, 40 um
     - 6.96 / 8.25 mV (0.99 / 1.18%)
     - 9.65 / 12.61 mV (1.379 / 1.801%)
   * - Three straps, 30 um
     - 6.72 / 7.54 mV (0.96 / 1.08%)
     - 7.59 / 10.18 mV (1.085 / 1.455%)

Sign-off read 1.296 / 1.742% on the routed three-strap grade top, so the
analysis now reads 0.06 and 0.04 points high: it counts 63.4 mW a partition
from the flow against sign-off's 66.06 mW (which alone would make it read
lower), shares each partition's current equally among its pin middles where
sign-off joins them to one node, and reads the placed top. OpenROAD's own
drop solver, given the same placed DEF, loads and sources, read 9.15 / 12.67
mV and 9.39 / 12.95 mV for the two strap counts.

Taking each layer as ideal in turn on the three-strap grid moved the worst
nodes from 9.50 / 12.47 mV to 8.72 / 11.59 mV for M9, 5.64 / 8.81 for M8,
7.00 / 10.42 for M7, and 1.08 / 1.07 mV for the partitions' M6 pins. The
third M9 strap buys about 0.15 mV at the worst node and 1 mV at the
partitions whose centre lies under it, so the grade's three straps lower its
top's drop by about 2% of itself; the grade's run record took them for the
drop on the old analysis, which could not tell.

Not checked
-----------

The two-strap and 30 um grids were not routed or signed off, and the
scratch scripts that made them were not kept in the project. Release 1.0's
placed top reads 1.346 / 1.730% with the new analysis against sign-off's
1.242 / 1.638%.
