Metal-only revision
===================

Release 1.3's revision halves the peak syndrome weight with each sweep and
adds ``DUMP_MASK`` at 0x01C (the interface specification, section "Revision
in release 1.3"). It is made in metal only on the spare base (run record
"Spare base"). The records below come from commits 155c34b (partition cut
and patch), 71d353a (top patch) and 70ade05 (layouts).

Revised sources and cases
-------------------------

``make revision`` copies the RTL, the model, the benches and the cases into
``build/revision`` and applies ``eco/rtl.patch`` and
``eco/verification.patch``. The RTL patch changes one line of the update
stage and adds the mask register and the sequence's start, advance and
stop terms. Synthesized as release 1.0's, the revised partition has 23,461
cells (released 23,484) and the revised top 30,422 (30,315), with 8 more
registers.

The patched model writes every case's expected beats again, and
``scripts/changed_beats.py`` lists them: 1,622 beats changed (evict_halve
572, halve_drain 544, sweep_age 506, clear_refill, forward_saturate,
list_tail and merge_mix none). Beat 8 of sweep_age goes from a peak of
0x9DFE to 0x4EFF. Two new cases (``revision/peak_decay``,
``revision/dump_mask``) and two new top tests (``+test=peak``,
``+test=mask``) cover the peak halved in forwarding, in the walker's
write-back and in the dump read, a clear and a sweep in flight, masks of one
partition, of partition 7 only, of non-adjacent partitions, of all eight and
of zero, a mask write during a dump and in the cycles around its end,
``dump_tlast``'s place, ``DUMP_BUSY`` and ``STATUS`` timing, and reset in
mid-dump.

.. list-table:: Sign-off's function checks on the revised copy
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines / branches
     - Mutants, all / control
   * - top
     - pass, 12 runs
     - 100% / 320 of 321
     - 29 of 30, 16 of 20
   * - partition
     - pass
     - 100% / 100%
     - 27 of 30, 19 of 20

The uncovered branch is the SWEEP_DROPPED saturation. The survivors lie in
released logic (bank read enables held at 1, the write-data select, the
grant after the last partition, the tracker's empty-slot match). Each new
check was seen to fail on the released RTL and on one-line variants of the
revised RTL (mask write taken while busy, pending dump not counted as busy,
``dump_tlast`` on partition 7 only, zero mask not gating ``DUMP``, mask
reset 0x7F, forwarded or written-back peak not halved, busy falling early).
The merge-under-mask and ``apb_presetn`` checks reuse released checks and
were not seen failing on a variant.

Cut and patch
-------------

``scripts/find_cut.py`` pairs registers by name and proves by simulation
signatures and SAT which base nets equal an RTL point or its complement.
In the partition each of the 32 converted peak bits has one net, and the
select term is built from copies of ``stale`` and ``pending_zero`` with over
140 ps of slack, so the epoch compare on the worst path (+26.4 ps) takes no
new load. With the revised RTL as reference the script fails, since no base
net equals a revised point.

.. list-table::
   :header-rows: 1

   * - Level
     - Patch cells
     - Moved pins
     - Own proof against the revised RTL
   * - partition
     - 48: 16 AO22, 16 OA22, 8 buffers, 4 inverters, 2 NOR2, 2 NAND2
     - 77
     - equivalent, 5,714 registers paired (unpatched: 160 points differ)
   * - top
     - 101 and 8 spare flops: 22 AO22, 17 buffers, 12 NAND2, 12 OAI22,
       11 OA22, 8 inverters, 7 NOR2, 5 XNOR2, 4 AOI22, 3 XOR2
     - 36
     - equivalent, 9,553 registers paired (unpatched: 28 next-state
       functions refuted)

The project's equivalence checker proved the patched partition in about
7 s with hints from the revised synthesis. It reached no verdict on the
top, patched or not ("no relation between the registers was found"), so
the top rests on the own miter and on sign-off's equiv and rtl checks,
which pass at ``bet_top_meco``.

Layouts
-------

``make meco`` maps each patch cell onto the nearest free spare of its kind,
the least slack first, hangs a new load on a net under 60 ps behind a spare
buffer, routes only the changed nets with every other net held as fixed
metal in a scratch session, and splices their wiring into the patched DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Distance to pins' centroid, median / max
     - Changed nets, wire
     - Held nets unchanged
     - Masks that differ
   * - partition
     - 17.7 / 39.9 um
     - 103, 2,968 um
     - 29,223 of 29,223
     - M2 to M6, V1 to V5
   * - top
     - 19.8 / 120.8 um
     - 208, 10,850 um
     - 44,722 of 44,722
     - M2 to M7, V1 to V6

``scripts/compare_nets.py`` failed on a copy with one held net moved, on the
kit-update DEF against the spare DEF, and on a copy with an M1 wire added.
``scripts/compare_gds_layers.py`` failed on the kit-update GDS against the
spare GDS, where GCut, Active, LIG, LISD, V0, M1, SDT and the threshold
layers differ.

.. list-table:: Sign-off, func mode, setup / hold in ps (spare base to metal-only)
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - partition
     - +25.5 / +25.3 to +19.1 / +25.3
     - +278.3 / +13.2 to +276.3 / +13.2
     - +331.4 / +6.2 to +330.8 / +6.2
   * - top
     - +63.0 / +28.0 to -359.6 / +28.1
     - +240.8 / +13.9 to +150.3 / +14.2
     - +323.3 / +4.9 to +321.5 / +5.5

``signoff run --only logic,timing,layout`` passed 19 checks at the
partition, equivalence with the revised synthesis included, and failed only
``frozen``. At the top it failed ``frozen``, ``slack`` and ``electrical``
(61 pins over the 320 ps slew limit, the worst 618 ps at a spare OAI22).

What failed
-----------

Top timing. The first three mappings of the first gate file read -2,018,
-710 and -415 ps; the committed gate file reads -360 ps. The worst path
runs from a ``u_dump.select`` register through the patch's serial chain of
next-set-bit terms (AO22x1 stages of 85 to 155 ps each) back to
``u_dump.select[0]``. The mask flops stand at x 4 to 113 um and the dump
registers at x 160 to 364 um, so the one-cycle loop spans the spine. The
gate file needs a parallel form of that chain, computed where the select
and mask bits meet, with buffered wires out. The flat insertion also read
595.4 ps against the 595 ps limit.

Holding M1. Sign-off's frozen check with M1 held counts a V1 via onto an M1
pin as an M1 change, by its place and not its net (a via moved from one net
to another at the same place passed). The spare outputs had no via in the
base, so every used spare output adds one, and some moved pins are reached
at another access point than their old via's. The partition has 101 such
changes and the top 201; the M1 mask itself compares equal.

Whole sign-off of the partition
-------------------------------

A whole run of ``bet_part_meco`` (without ``--record``) on the layout of
commit 70ade05 passed 28 checks, DRC, LVS, the gate-level simulation with
the revised bench, coverage and mutants among them, and failed two:

.. code-block:: text

   FAIL  frozen       layer/M1: 101 changes
   ERROR record       runs/signoff.csv has no row for bet_part_meco
   figures: setup_slack_ns=0.019063 hold_slack_ns=0.006196 power_mw=59.003 ir_drop_pct 0.397
   SIGNOFF FAIL bet_part_meco (not signed off): 28 passed; failed: frozen, record

Second form of the top's patch
------------------------------

The second gate file puts each mask flop beside its partition's select
registers, computes the next-partition and last terms as a three-level
prefix at each select cluster with two buffered wires across the spine per
hop, and forms the mask's next value in the west, buffered east to the
flop. It has 124 spare cells and 8 spare flops, and a cell line may name
its spare (``at=SPARE``). It was proven equal to the revised RTL (9,553
registers paired), and a control with one wrong input failed.

.. list-table:: Top, slow corner
   :header-rows: 1

   * - Form
     - Router setup
     - Sign-off setup
     - Pins over the slew limit
     - Worst path
   * - first (commit 71d353a)
     - -378.1 ps
     - -359.6 ps
     - 61, worst 618 ps
     - ``u_apb_cdc.held_address[2]`` to ``u_regs.dump_mask[7]``
   * - second (commit after 70ade05)
     - -275.6 ps
     - -278.5 ps
     - 29, worst 473 ps
     - ``u_regs.dump_mask[1]`` to ``u_dump.pending``

The second form's misses come from the lowest-set-bit term, which is still
a serial chain of seven ANDs zigzagging across seven groups and feeds the
mask's zero test back to ``u_dump.pending`` at x 39 um, from the write
enable's fanout of eight on a NOR2x1, and from long D-side wires to mask
bits 6 and 7. Shift mode also misses 3 ps from ``rst_n`` to
``u_regs.dump_mask[7]``.

Three more forms of the top's patch were built from a placement-aware
generator that is not yet part of the project, so their gate files are not
committed. The lowest-set-bit term became a prefix, the mask's zero test
was formed in the west from the read-back wires, the write enable was
buffered into two branches, and the long wires took BUFx4 drivers and
repeaters. Each was proven equal to the revised RTL by the own miter (the
fifth on its routed netlist too), and a control with one wrong input
failed. They were built on the metal-only partition of commit 70ade05.

.. list-table:: Top, slow corner, sign-off ``--only slack,electrical``
   :header-rows: 1

   * - Form
     - Setup, func
     - Endpoints missing
     - Shift mode
     - Pins over the slew limit
   * - second (committed)
     - -278.5 ps
     - 11 (-1,052 ps)
     - -3.0 ps
     - 29, worst 473 ps
   * - third
     - -35.5 ps
     - 1
     - met
     - 20, worst 546 ps
   * - fourth
     - -38.3 ps
     - 6
     - met
     - 12, worst 453 ps
   * - fifth
     - -6.0 ps
     - 3 (-9.0 ps)
     - met
     - 9, worst 426 ps

The fifth form's worst path is the next-partition scan from ``select[0]``
through four groups to ``select_last`` and ``_43997_`` into ``select[3]``;
the mapping moved one of its cells off its named spare to the next group,
which costs part of the 6 ps. The worst slew is the bit 7 read-back, a BUFx2
driving about 230 um. Hold is +4.6 ps.

Holding M1 in the partition
---------------------------

The spare base now gives every spare output a net of its own with a V1 via
and the router's M2 patch at its preferred access point; 20 of the 708
output vias that the router dropped in its main pass are drawn again at a
clear point and the router runs again. Base nets whose two pins had their
vias 54 nm apart on one M2 track (5,019 pairs) are spread over other tracks,
since a patch that puts those pins on different nets cannot meet the M2
spacing there; 57 pairs remain. The metal-only route draws each touched
pin's base via into its new net and blocks V1 at the pin elsewhere. The
spare route now takes about 6.5 minutes instead of 0.5.

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - spare vias at their chosen point
     - outputs without a via
     - 2,360 of 2,360
   * - base vias held on changed nets
     - 101 frozen M1 changes
     - 721 of 721, frozen M1 0 changes
   * - metal-only router markers
     - 0
     - 0
   * - flow setup / hold, slow, spare base
     - +12.8 / +25.8 ps
     - +15.0 / +26.0 ps
   * - flow setup / hold, slow, metal-only
     - +7.7 / +25.8 ps
     - +5.8 / +26.0 ps

``signoff run --only frozen,routing`` passed on the new metal-only
partition: base layers, pins, pin order, outline and layer M1 with 0
changes, 149 nets rerouted, no open, short or rule violation. The held-net
comparison passed (29,885 of 29,885 nets unchanged, M1 via count 116,129
before and after). The top's spare base and metal-only route do not yet
take the same steps, and the spare top was signed off on the partition
before this change.

A whole run of ``bet_part_meco`` with ``--record`` on the layouts of
commit b1b9dea (spare partition signed off again first) then passed:

.. code-block:: text

   SIGNOFF PASS bet_part_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup +24.2 ps, hold +6.3 ps, IR 0.397%, 59.01 mW, M1 wire 0.0 um
   cells added, moved, removed, resized: 0, 0, 0, 0; nets rerouted: 149

``make meco-part-checks`` passed (no banned cell, die, rows, macros and pins
as the spare base, SLVT 0.1%, bank hold buffers and clock slew), and the
mask comparison against the spare partition's GDS lists nine masks: M2 to
M6 and V2 to V5. V1 no longer differs.

On the same commit the metal-only top, with the second gate file, no longer
routes: the router finds no access point for a group-15 spare buffer's
output (DRT-0073), the group that the later forms of the patch avoid. The
build of the top was left failed.

Not run: whole sign-off of the top, DRC and LVS of the metal-only top, the
hand-off read-back, and the top's own checks.
