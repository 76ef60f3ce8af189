Spare base
==========

The spare levels are the kit-update ECO layouts with generic spare groups
added in free sites and every signal net routed again from M2. They were
built by ``make spare`` at commit 9f7bbb4 (2 min 40 s at six threads; a
second build gave byte-identical DEFs) and signed off whole with
``--record`` on those layouts. At commit b1b9dea the partition's spare
outputs gained a V1 via each and close via pairs were spread (run record
"Metal-only revision", section "Holding M1 in the partition"); that
partition was built again at six threads and signed off again. At commit
f30341d the top took the same steps and was built again on that partition
(``make spare-top``, six threads) and signed off again; the figures below
are those of f30341d where they name the top.

Mix and grid
------------

``scripts/spare_mix.py`` takes each level's most used allowed drives from
its own final DEF. A group holds one each of INVx1, INVx2, BUFx2, BUFx4,
NAND2x1, NOR2x1, AO22x2, OA22x2, AOI22x1, OAI22x1, XOR2x2 and XNOR2x2, and two
SDFHx1 in the partition (flops are 31% of its cells), all LVT, with one
TIELOx1 driving every input of the group. The top's groups take a second
BUFx2 and one flop. Outputs are open.

The partition is cut into 6 by 6 tiles of 14.7 x 16.2 um, and the 23 tiles
that hold 80% of the update pipeline's and the tracker's registers take two
groups each. The top has a group about every 20 um along the spine and the
west strip, with five denser tiles at the register block and the dump
sequence. Twelve west-strip groups have no flop, because no chain flop on an
ungated leaf stands within 20 um of them. A first try that chained them
130 um away broke the slew limit.

.. list-table:: ``make spare-report``
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Share of cells
     - Flops
     - Nearest group, mean / 95% / max
   * - partition
     - 59
     - 826 and 59 ties
     - 2.90%
     - 118
     - 4.7 / 7.9 / 11.3 um
   * - top
     - 38
     - 520 and 38 ties
     - 1.21%
     - 26
     - 10.8 / 14.3 / 151.6 um

The top's maximum is the 903 report-port buffers in the north strip, which
has no group. The maps are ``runs/bet_part_spare_map.png`` and
``runs/bet_top_spare_map.png`` (``make spare-maps``).

Spare flops and scan
--------------------

A spare flop is clocked from the nearest leaf net of the ungated tree, its D
sits on the group's tie-low (its reset value), and it is stitched into its
region's chain directly ahead of the next register's SI pin. Two faults were
found and mended on the way:

- Spares on ungated leaves placed ahead of registers on the gated tree
  missed fast hold by 6.6 ps at tracker snapshot registers. A spare now
  joins a chain only between two flops of its own ungated leaf.
- Sign-off's equivalence check failed on 163 registers, because the
  stitching had moved a repeater that also drove logic. The spare now goes
  directly in front of the SI pin.

Scan shift passes through all 19 chains (``make spare-scan``): the
partition's chains hold 2,921 and 2,920 flops with their polarity kept,
and chains 16 and 17 hold 4,741 and 4,742 flops and changed polarity, which
stored tester patterns must follow.

Reroute from M2
---------------

Every signal net was routed again in one pass with M2 as the lowest layer,
with no router marker. Clock nets kept their wires except the 69 leaves
(partition) and 25 leaves (top) that took a spare flop, and 197 top clock
nets that had wire on M1. Sign-off reads ``wire_length_M1_um`` 0.0 at both
levels.

.. list-table:: Flow timing before (kit-update layout) and after (spare layout), setup / hold in ps
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
   * - partition before
     - +12.9 / +25.7
     - +230.9 / +13.6
     - +282.4 / +6.6
   * - partition after
     - +12.8 / +25.8
     - +226.3 / +13.7
     - +278.7 / +6.6
   * - top before
     - +8.0 / +35.1
     - +216.9 / +20.9
     - +312.5 / +11.2
   * - top after (9f7bbb4)
     - +31.6 / +31.7
     - +195.6 / +18.6
     - +281.7 / +9.1
   * - top after (f30341d)
     - +25.3 / +31.0
     - +224.0 / +18.3
     - +310.1 / +8.7

No repair ran and no cell was added besides the spares.

At f30341d the top's route gave each of its 494 spare outputs a V1 via and
M2 patch on a net of its own and held all 1,596 spare pins at their chosen
points while the router worked. It found 3,821 pairs of close vias of one
net on one M2 track, moved one pin of each to another track over three
rounds (782 and 73 pairs left after the first two, 24 at the end), released
16 moved pins at router markers, and drew 41 lost output vias again; one,
``spare_11_xnor2_0/Y``, had no point clear of the routed metal and was left
without a via. It is listed in ``build/bet_top_spare/spares_without_via.txt``,
which the metal-only mapping and the top's patch generator read, so no
change uses that spare. The route ended with no router marker, no antenna
violation and no M1 wire.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bet_part_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bet_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

At commit b1b9dea the partition again gave SIGNOFF PASS (29 checks): setup
+26.7 ps, hold +6.3 ps, IR 0.397%, 58.98 mW, M1 wire 0.0 um, 885 cells
added and none moved, removed or resized; its own checks (utilization,
banned cells, die, rows, macros and pins, SLVT, bank hold buffers and clock
slew) passed again. ``runs/signoff.csv`` holds this run's figures.

The top's whole run at f30341d, on the partition of b1b9dea, recorded
with ``--record``:

.. code-block:: text

   SIGNOFF PASS bet_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bet_part_spare (9f7bbb4)
     - bet_top_spare (9f7bbb4; f30341d)
     - ECO levels (release 1.0 kit update)
   * - setup / hold slack
     - +25.5 / +6.2 ps
     - +63.0 / +4.9 ps; +52.0 / +5.0 ps
     - +25.7 / +6.2 and +31.6 / +6.9 ps
   * - static IR, VDD / VSS
     - 0.286 / 0.397%
     - 1.239 / 1.644%
     - 
   * - power
     - 58.98 mW
     - 482.96 mW; 483.00 mW
     - 
   * - cells added, moved, removed, resized
     - 885, 0, 0, 0
     - 558, 0, 0, 0
     - 
   * - M1 wire
     - 0.0 um
     - 0.0 um
     - 

The top's drop is with the staggered bump map (``runs/bump_map.rst``).

Own checks
----------

``make spare-checks`` passed at 9f7bbb4 and again at f30341d on the rebuilt
top (flat figures of f30341d in the second table): starting utilization
53.9%, no banned cell,
die, rows, macros and pins as the kit-update layouts have them, the top's
pins in release 1.0's order, SLVT 0.1% and 0.0%, 1,543 hold buffers on 639
of 640 bank inputs, bank clock slew 23.8 ps typical, channels 6.48 um, drop
sums 1.525% (VDD) and 2.041% (VSS), pad spacing, scan shift, and the
four-state reset. Flat timing at 1,250 ps passed in both modes at every
corner:

.. list-table:: ``make spare-flat``
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew
   * - slow
     - +25.4 ps
     - +25.4 ps
     - 582.3 ps
     - 36.7 ps
   * - typical
     - +240.5 ps
     - +13.2 ps
     - 443.2 ps
     - 24.5 ps
   * - fast
     - +320.6 ps
     - +4.7 ps
     - 369.2 ps
     - 28.0 ps

Insertion is 582.3 ps against the 595 ps limit (576.1 ps on the kit-update
layouts), so the spare flops took 6.2 ps of the 18.9 ps margin.

.. list-table:: ``make spare-flat`` on the top of f30341d
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew
   * - slow
     - +26.6 ps
     - +25.4 ps
     - 583.7 ps
     - 36.6 ps
   * - typical
     - +237.5 ps
     - +13.4 ps
     - 444.4 ps
     - 24.8 ps
   * - fast
     - +315.4 ps
     - +5.0 ps
     - 370.3 ps
     - 28.2 ps
   * - shift, slow / typical / fast
     - +109.6 / +449.7 / +635.1 ps
     - +25.4 / +13.4 / +5.0 ps
     - as func
     - as func

Scan shift passed through all 19 chains with 0 bits wrong, the four-state
reset passed, and the drop sums read 1.525% (VDD) and 2.041% (VSS).

Hand-off
--------

``make handoff`` writes the spare set (GDS, netlists, SPEF from the flat
runs' extraction, SDC by mode, the partition's LEF and Liberty per corner
and the top's own views, ``VIEW_LEVEL=spare`` of the ECO views script). Its
read-back was run by hand with the same commands on the layouts above. The
top's abstract timing alone read 63.0 ps of setup at the slow corner against
25.4 ps flat and failed, since the flat worst path lies inside the
partition, which an abstract hides. The read-back now takes the partition's
own worst slack of the corner from its sign-off report beside the top's
(``PART_REPORT``, for the spare set), and fails on a report without the
figure:

.. code-block:: text

   readback: setup 25.5 ps with the abstract, 25.4 ps flat, +0.1 ps apart (margin 15)
   readback: hold 25.3 ps with the abstract, 25.4 ps flat, -0.1 ps apart (margin 15)
   readback: PASS at the slow corner
   readback: setup 240.8 ps with the abstract, 240.5 ps flat, +0.3 ps apart (margin 15)
   readback: PASS at the typical corner
   readback: setup 323.3 ps with the abstract, 320.6 ps flat, +2.7 ps apart (margin 15)
   readback: hold 4.9 ps with the abstract, 4.7 ps flat, +0.2 ps apart (margin 15)
   readback: PASS at the fast corner

The released sets' read-back keeps the abstract alone, as released.

The spare set of the rebuilt top (f30341d) was written and read back again
with the same commands (the whole ``make handoff``, run later on commit
d38c1da, gave the same figures; run record "Metal-only revision"):

.. code-block:: text

   readback: setup 26.7 ps with the abstract, 26.6 ps flat, +0.1 ps apart (margin 15)
   readback: hold 25.3 ps with the abstract, 25.4 ps flat, -0.1 ps apart (margin 15)
   readback: PASS at the slow corner
   readback: setup 239.5 ps with the abstract, 237.5 ps flat, +2.0 ps apart (margin 15)
   readback: PASS at the typical corner
   readback: setup 317.7 ps with the abstract, 315.4 ps flat, +2.3 ps apart (margin 15)
   readback: hold 5.0 ps with the abstract, 5.0 ps flat, -0.0 ps apart (margin 15)
   readback: PASS at the fast corner
