Pisgah-BET integration notes
============================

Pisgah-BET is delivered as one hardened top, ``bet_top``, that contains eight
copies of the hardened partition ``bet_part``. These notes give what the chip
needs to place, clock, power and test it. Ports, registers and behaviour are
specified in the Pisgah-BET interface specification.

Placement
---------

The block is a rectangle of 388.692 by 299.970 um. The report ports lie on the
north edge in channel order, channel 0 at the west end, with the bits of each
channel together. APB, the dump stream, the scan ports and ``rst_n`` lie on
the west edge, from top to bottom in that order. ``clk`` enters at the
southwest corner and should be driven from the clock generator beside that
corner. Signal routing inside the block uses M1 to M7. M8 and M9 carry power
only and may be continued over the block by the chip's grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 800 MHz in functional mode, 100 MHz in scan shift. The block's insertion
       delay from the pin to its flops and SRAMs is at most 595 ps at the slow
       corner.
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Driven from a ``clk`` register, within the input delay below, and
       sampled by a two-stage synchronizer on ``clk``, which must run. Hold it
       low for at least four ``apb_pclk`` cycles and four ``clk`` cycles.
   * - ``apb_presetn``
     - Sampled by a two-stage synchronizer on ``apb_pclk``, which must run.
       Hold it low for at least three ``apb_pclk`` cycles. It must also reset
       the APB master, because it holds ``apb_pready`` and ``apb_pslverr`` low
       directly.

Both resets are synchronized inside the block. After ``rst_n`` rises the block
initialises its tables with ``rpt_ready`` low, and takes its first report at
the 136th rising edge of ``clk``.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's port
registers, so the chip does not need to allow for the block's insertion delay
on these paths.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``rpt_valid``, ``rpt_data``
     - input delay 560 ps (max), 0 ps (min)
   * - ``rpt_ready``
     - output delay 560 ps (max), 0 ps (min)
   * - ``rst_n``
     - input delay 100 ps (max), 0 ps (min)
   * - ``dump_tvalid``, ``dump_tdata``, ``dump_tlast``
     - output delay 500 ps (max), 0 ps (min)
   * - ``dump_tready``
     - input delay 500 ps (max), 0 ps (min)
   * - ``apb_*``
     - 5 ns each way against ``apb_pclk``

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. Feed it
from the chip's micro-bumps on the M9 straps. The block's static drop share is
1.8% at the top and 0.7% inside each partition, with 2 mW counted for each of
the 64 SRAMs.

Scan
----

The block has nineteen scan chains. Chains 0 to 15 are the partitions' (chain
``c`` is partition ``c/2``'s chain ``c%2``), chains 16 and 17 the top's
``clk`` registers and chain 18 its ``apb_pclk`` registers. Hold ``scan_en``
and ``test_mode`` at 0 in functional mode. In shift mode both are 1 and both
clocks run at 100 MHz. The chains invert, since the kit's scan flops have
inverted outputs only.

Hand-off views
--------------

The 800 MHz block is delivered twice, and its 900 MHz grade once more (see
below). The frozen set is the design as signed off on the installed kit. The
ECO set is the same design re-closed on the updated
kit, whose rules ban the smallest-drive SLVT cells and the AOI and OAI gates
of more than four inputs, and raise wire capacitance by 10% on M1 to M4 and
6% on M5 to M7. A chip built with the updated kit takes the ECO set. The
frozen set serves a chip that stays on the installed kit.

``make handoff`` builds every level and writes each set under
``build/handoff/frozen``, ``build/handoff/eco`` and ``build/handoff/grade``,
one folder a level, with a SHA256SUMS list for each set. A second ``make handoff`` on the same
databases gives the same lists, GDS included, since neither the layout
writer nor the extractor stamps the time.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Made by
   * - ``LEVEL.gds``
     - both
     - every corner
     - the final stage (``make final``, ``make bet_top-gds``; ``make eco``
       for the ECO set); the top's holds the partitions' layouts, and the
       SRAMs stay empty cells, since the kit has no layout of them
   * - ``LEVEL.lef``
     - both
     - every corner
     - the slow timing-view session; pins, and every used layer blocked
       over the outline
   * - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - both
     - SS, TT and FF
     - one view-writing session a corner (``make views``,
       ``make bet_top-own-views``; the ECO views with the updated Liberty),
       from constraints without a driving cell, with the clock's insertion
       delay in every arc
   * - ``LEVEL.v``
     - both
     - every corner
     - the final stage, without taps and fill
   * - ``LEVEL.spef``
     - both
     - SS, TT and FF
     - the open extractor on the final DEF with the kit's cut resistances,
       as sign-off extracts it (``make bet_top-flat``, ``make eco-flat``);
       the kit has one set of extraction rules, so one file serves every
       corner, and the ECO set's is extracted with the scaled rules
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - both
     - functional and scan shift
     - the sign-off constraints of each mode and the files that they read;
       the ECO set's are the same files

The top's views time the paths inside the partitions by the partitions' own
views. The constraints read the sign-off command's helper for port budgets
counted from the mean clock arrival (``/opt/signoff/sdc.tcl``), which chip
integration must replace by its own latencies. Paths into the SRAMs, the
block's power and its IR drop rest on the SRAM's typical-only timing view
and on 2 mW for each SRAM, and are estimates in both sets.

``make handoff-check`` reads each set back: it times the set's top netlist
and parasitics with the partition's abstract and timing view of the same set,
at every corner, and compares the worst setup and hold slack with the flat
timing of both levels' netlists. They must agree within 15 ps, which covers
the views' own extraction (up to 10.5 ps off sign-off's at a crossing) and the
timers' credit on port paths. Only the functional mode is compared, and only
the worst slack, not every endpoint.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Banned cells replaced
     - Other cells changed
   * - partition
     - 21 SLVT cells (13 FAx1, 4 AO32x1, 2 AND5x1, AO221x1, OR3x1) by their
       LVT twins of the same footprint
     - 9 resized for setup at the slow corner (0.03% of 28,447)
   * - top
     - one AOI221x1 by an AO22x1 into a NOR2x1
     - none

A cell is of smallest drive when no SLVT cell of the same function, read
from the master name without its drive suffix and flavour, has a smaller
drive. Macros, outlines, pins and the partitions' places in the top are those
of the frozen set.

The 900 MHz grade
~~~~~~~~~~~~~~~~~

The grade is a third set, ``build/handoff/grade``, for a chip on the updated
kit that runs the core clock at 900 MHz (1,111 ps). It drops into the place
of the 800 MHz block: the same module and port names, pins in the same places
and order, the same outline, modes and clock names. Its partitions are new
layouts with the same outline and pins on the same edge, and its top has the
partitions in the same places. Nothing else in the block's use changes
except the following.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz sets
     - Grade
   * - ``clk`` period in ``func``
     - 1,250 ps
     - 1,111 ps; ``shift`` stays at 10 ns
   * - Constraints of the functional mode and the views
     - ``LEVEL.func.sdc``, ``LEVEL.views.sdc``
     - ``LEVEL_900.func.sdc``, ``LEVEL_900.views.sdc``, beside the same
       ``LEVEL.shift.sdc``
   * - Bounds of one core period (apb crossing, reset pins)
     - 1,250 ps
     - 1,111 ps
   * - Power at the workload, SRAMs at their estimate (sign-off power of
       ``bet_top_eco`` and ``bet_top_900``)
     - 481.5 mW (2 mW an SRAM)
     - 540.3 mW (2.25 mW an SRAM)
   * - ``AGE_INTERVAL`` of 2^24 cycles
     - 20.97 ms
     - 18.64 ms
   * - Partition views
     - the layout tool's extraction
     - sign-off's extraction

All grade views are written from sign-off's extraction. The grade's M9 has
three straps of each rail under every bump column where the 800 MHz sets
have two, on the same bumps, so the chip's bump array is unchanged.
``make handoff-check`` reads the grade's set back as it does the others.


The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The compact derivative is a fourth set, ``build/handoff/compact``, for a
cost-reduced chip on the updated kit at 800 MHz. Module, port, mode and clock
names, the ports' edges and their order along each edge, and the timing at
the ports are those of the 800 MHz sets, and the same constraint files serve
it. It does not drop into their place, since its die and bump map are its
own.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz sets
     - Compact derivative
   * - Die
     - 388.692 by 299.970 um
     - 343.062 by 268.650 um
   * - Partition outline
     - 90.288 by 134.460 um
     - 79.218 by 118.800 um
   * - Bump pitch per rail, M9 straps under each bump column
     - 40 um, two
     - 35 um, three
   * - Partition views
     - the layout tool's extraction
     - sign-off's extraction

The report ports lie along the north edge over the width of each column's
partitions, and the west edge holds the APB, dump, scan, reset and clock
pins in release 1.0's order between the heights that the smaller die gives
them. ``make handoff-check`` reads the compact set back as it does the
others.

The spare base
~~~~~~~~~~~~~~

The spare set, ``build/handoff/spare``, is the ECO design with spare cells
in free sites and every signal net routed again from M2. It drops into the
place of the ECO set: die, partition places, pins, their order, constraints
and port timing are the same. Three things differ for the chip:

- The bump map is staggered. VSS keeps the released rows and VDD takes the
  rows between them and one row at each die edge, so that no two pad
  centres are closer than 24 um. The east VDD column has no pad. The chip's
  bump rules should be checked against the edge rows, which sit flush with
  the die's north and south edges.
- The spare flops are in the scan chains. Each partition chain holds 2,921
  or 2,920 flops with its polarity kept, and the top's chains 16 and 17
  hold 4,741 and 4,742 flops and changed polarity, so stored tester
  patterns must be generated again.
- Spare cells are named ``spare_<group>_<kind>_<n>``, with their inputs on
  the group's tie cell and their outputs open, and are not part of the
  function.

``make handoff-check`` reads the spare set back with the partition's own
worst slack, from its sign-off report, beside the abstract's.

The metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's revision (the interface specification, section "Revision in
release 1.3") is built on the spare base in metal and via layers only. The
metal-only set, ``build/handoff/meco``, drops into the place of the spare
set: die, partition places, pins, their order, bump map, constraints, port
timing and scan chains are the same, and only metal and via masks above M1
change. Each level's ``changed_masks.txt`` lists them: M2 to M6 and V2 to V5
in the partition, M2 to M7 and V2 to V6 at the top. The eight spare flops
that hold ``DUMP_MASK`` keep their places in the top's scan chains under the
registers' names ``u_regs.dump_mask[0..7]``. Firmware tells the revision by
reading 0x01C, which reads 0 on releases 1.0 to 1.2 and 0xFF after reset on
release 1.3.
