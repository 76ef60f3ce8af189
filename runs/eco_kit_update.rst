Kit-update ECO of both levels
=============================

The kit update bans every smallest-drive SLVT cell and every AOI or OAI gate
with more than four inputs, and raises wire capacitance by 10% on M1 to M4
and 6% on M5 to M7. The ECO started from the frozen routed databases of
commit 9949c6b's layouts (``make eco``, flow scripts ``flow/bet_part/eco.tcl``
and ``flow/bet_top/eco.tcl``). The flow's own figures below come from the
layout tool's extraction with the scaled rules, which reads about 8% more
wire capacitance than sign-off's, so they lie below sign-off's.

Partition
---------

Read with the updated Liberty and the scaled extraction, the frozen partition
kept slow setup at +71.0 ps and fast hold at +6.6 ps. Its 21 banned cells
were all SLVT cells of smallest drive: 13 FAx1, 4 AO32x1, 2 AND5x1, one
AO221x1 and one OR3x1. Each took its LVT twin, which has the same footprint
and pins. The thirteen full adders form the carry chain of the update
pipeline's saturating add, and in LVT each adds about 6 ps, so slow setup
fell to -12.0 ps (TNS -16.9 ps, 5 endpoints, worst
``g_bank[6].u_bank.write_data[17]``)::

     1    2.1   76.9   46.4  582.6 ^ _25908_/CON (FAx1_ASAP7_75t_L)
     1    1.9   55.3   37.7  620.3 v _25913_/CON (FAx1_ASAP7_75t_L)
   ...
     1    1.3   47.2   35.1 1067.7 v _26068_/CON (FAx1_ASAP7_75t_L)
     1    0.8   24.6   42.6 1386.9 ^ _27100_/Y (AO32x1_ASAP7_75t_R)
                              12.9   slack (MET)

The setup repair at the flow's 10 ps margin resized 9 cells on those paths
(3 up, 2 down, 4 to a faster flavour) and reached +12.6 ps. A first round
also ran the hold repair, which found no hold miss but padded 273 endpoints
that met hold narrowly, with 154 buffers and 94 resized cells. Hold was
already above the 5 ps margin at every corner, so the hold repair now runs
only on a miss, and that round was not kept. The kept round rerouted 17 nets
with no router marker and left every other cell locked in place.

Top
---

With the ECO partition's views, the updated Liberty and the scaled
extraction, the frozen top kept slow setup at +7.9 ps and fast hold at
+11.2 ps in the flow's timing, with no slew, capacitance or fanout miss. Its
one banned cell, ``remap12655`` (AOI221x1 in RVT), has a function that no
allowed cell has, so it became ``eco_banned_remap12655_ao22`` (AO22x1) into
``eco_banned_remap12655_nor2`` (NOR2x1) with the C input. Nothing missed
afterwards, so nothing was repaired, and 7 nets were rerouted with no marker.

A first round repaired on global-route estimates after the split. The design
repair then buffered 426 nets (568 buffers) for margins that no limit asks,
and the setup repair read -289 ps on its own estimates and resized 1,082
cells, 1,595 changed cells (3.7%) in all, with no miss to mend under the
extracted wires. That round was not kept. The ECO now keeps the frozen
parasitics on every net that it leaves alone and repairs only a miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, frozen
     - Partition, ECO
     - Top, frozen
     - Top, ECO
   * - Banned instances
     - 21
     - 0
     - 1
     - 0
   * - Changed cells besides replacements
     -
     - 9 of 28,447 (0.03%)
     -
     - 0 of 43,033
   * - Flow setup, slow (ps)
     - +79.4
     - +12.9
     - +40.3
     - +8.0
   * - Flow hold, fast (ps)
     - +6.7
     - +6.6
     - +12.5
     - +11.2
   * - Sign-off setup, SS (ps)
     - +88.9
     - +25.7
     - +53.2
     - +31.6
   * - Sign-off hold, FF (ps)
     - +6.4
     - +6.2
     - +5.9
     - +6.9
   * - Flat setup, slow (ps)
     -
     -
     - +48.7
     - +25.3
   * - Flat hold, fast (ps)
     -
     -
     - +5.6
     - +6.2
   * - Flat insertion, slow, typical, fast (ps)
     -
     -
     - 566.9, 430.4, 359.1
     - 576.1, 438.4, 365.0
   * - Flat skew, slow, typical, fast (ps)
     -
     -
     - 36.6, 22.6, 24.8
     - 36.2, 23.3, 25.4

The frozen columns' flow figures are those of the frozen final stage with the
installed kit, and the flat ones are those of the flat script
as changed in the record "Flat timing against the top's sign-off". TNS is 0
everywhere after the ECO. Insertion under the scaled rules keeps 18.9 ps to
the 595 ps limit at the slow corner, so the trunk buffers were not resized.

Both ECO levels were then signed off in whole runs recorded with
``--record``. ``bet_part_eco`` passed 29 checks (frozen pins, pin order and
outline kept; IR 0.287% and 0.396%; mutants 86.7% and 85% by the top's
bench alone). ``bet_top_eco`` passed 30, levels among them on the partition
ECO's run (IR 1.244% and 1.639%, which with the partition's add to 1.530%
and 2.036% against 2.5%; mutants 96.7% and 80%; DRC 0 beyond the stock
classes on 234 of the 1,170 windows). ``make eco-checks`` passed on both
ECO levels: no banned instance, macros, rows, outline and pins equal, the
change counts above, SLVT 0.1% and 0%, 1,543 hold buffers at the bank
inputs, bank clock slew 23.7 ps typical, channels 6.48 um, scan shift
through all 19 chains and the four-state reset check.

The ECO top's DRC deck ran on two more draws of 234 of its 1,170 windows
(``--only drc --seed 11`` and ``--seed 12``), after the release run; both
passed with no marker beyond the stock classes. How far the draws overlap
was not measured.

``make handoff`` wrote both sets twice with equal checksum lists. For the
second, the ECO partition's views and both ECO levels' extracted parasitics
were deleted, so that make wrote the partition's views again and, from them,
the top's ECO route, final stage, views and parasitics; every file of both
sets, GDS included, had the same checksum as before.

In the shift mode the flat run of the ECO levels reads slow setup +143.0 ps
and fast hold +6.2 ps (frozen +162.9 ps and +5.6 ps), run after the release
run with the flat script of commit d01aaa4.

Not checked: the ECO's effect on power beyond what
sign-off's power check reports.
