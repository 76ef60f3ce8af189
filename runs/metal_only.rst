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
generator that was not yet part of the project at that commit, so their
gate files are not committed (its later form is ``scripts/top_patch_gates.py``,
below). The lowest-set-bit term became a prefix, the mask's zero test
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
before and after). At that commit the top's spare base and metal-only
route did not yet take the same steps, and the spare top had been signed
off on the partition before this change; both took them from commit f30341d
on (below).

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

At that commit, not run: whole sign-off of the top, DRC and LVS of the
metal-only top, the hand-off read-back, and the top's own checks (all run
on the closing form below).

The top's patch from its generator
----------------------------------

The top's gate file is written by ``scripts/top_patch_gates.py`` from the
spare top's placement (its DEF) and committed as ``eco/bet_top.gates``;
``make top-gates`` writes it again and fails if the committed file differs.
Every form below was proven equal to the revised RTL by the project's miter
on the spare top's netlist patched with ``scripts/patch_netlist.py`` before
it was built (9,553 registers paired, about 40 s each), and built with
``make meco-top`` at six threads (about 7 minutes). The spare top is that
of commit f30341d (run record "Spare base").

The top's metal-only route now takes the partition's steps: every touched
pin keeps its base V1 via, V1 is blocked elsewhere at the pin, and the
route must end with every base via in place. Four faults of the top's route
were found and mended, in this order:

- The router's global route passes over a net that already has wiring, so
  with the base vias laid into the changed nets first, only 39 of some 270
  nets were routed globally and the detailed route ran the rest into one
  another: 1,835 markers, most at one point near x 285 um. The global route
  now comes before the vias are laid.
- A base net whose loads all moved to the patch keeps only its driver; the
  router routes no net of one pin and dropped the driver's via (11 to 12
  nets). Each such via is now drawn with an M2 patch of the minimum area
  before the route, as the spare base draws each spare output's, and again
  after it where the router dropped it; the router's check reads the patch,
  and one at a marker goes to the other side.
- The flow puts a spare buffer on any base net that four new cells read.
  With the mask flops' outputs read by up to five cells, it buffered all
  eight on the nearest free buffer, up to 390 um away (-1,307 ps). Every
  reader but the copy buffer and the next-value gate now takes the copy.
- Held as special nets, the clock trunk's wires on M6 and M7 keep only the
  layer's own spacing, and patch wires on the next track along the spine
  slowed each trunk stage by about 3 ps: flat insertion 600.1 ps at the slow
  corner, against 583.7 ps on the spare base and the 595 ps limit. Kept to
  M2 to M5 the patch met insertion (586.6 ps) but missed setup by 152 ps in
  the flow. The route now finds the changed nets with a piece on the track
  next to a clock wire on M6 or M7, blocks those pieces of track and routes
  those nets again, twice (about 80 nets, then about 40).

The forms of the patch, slow corner:

.. list-table::
   :header-rows: 1

   * - Form (commit)
     - Architecture
     - Flow setup
     - Sign-off
     - Cause of the miss
   * - sixth (f30341d)
     - mask flops at the select clusters, next value formed in the west
     - -174.3 ps
     - not run
     - the hold loop of bit 7 crossed the spine twice through INVx1 repeaters
   * - seventh (13e53c5)
     - next value formed beside each flop, write enable and hold term run
       along the spine
     - +23.0 ps
     - whole: FAIL, electrical only; setup +46.6 ps, hold +5.2 ps; 15 pins
       over the slew limit, worst 505 ps; flat insertion 600.1 ps
     - repeaters too weak for their runs; trunk coupling
   * - eighth (5f352cb)
     - as seventh; clock tracks kept clear
     - +23.6 ps
     - electrical FAIL, 22 pins, worst 616 ps; slack pass; flat pass
       (insertion 587.7 ps)
     - the spine's drivers between x 113 and 297 um used up, so runs took
       distant repeaters
   * - ninth (not committed)
     - mask register in the west beside the register block, only the mask
       bits run east
     - -205.5 ps; -171.9 ps with runs by reach
     - not run
     - the mask bits' run into the one-cycle dump loop
   * - tenth to seventeenth (not committed)
     - as eighth, runs placed by reach with XOR2, XNOR2 and OA22 spares as
       repeaters
     - +5.4 to +23.9 ps
     - ``--only slack,electrical``: slack pass (+26.6 to +48.2 ps); 7, 1, 3,
       2 and 2 pins over the slew limit, worst 485 to 324 ps
     - INVx1 and INVx2 repeaters over 81 and 124 um, an OA22 repeater's two
       input pins, and spares that the route rejected, which the flow mapped
       again elsewhere
   * - closing (1864217)
     - as eighth; a repeater's reach 130 um (BUFx4), 95 um (INVx2), 80 um
       (BUFx2, XOR2, XNOR2, OA22, the last at 0.85 of it) and 50 um (INVx1),
       1.3 times that only where no driver is nearer; group 15's gates only
       as repeaters; the spares that the route always rejected left out; a
       scoring sign fixed that had preferred weak drivers
     - +22.4 ps
     - ``--only slack,electrical``: PASS, +44.8 / +5.1 ps; flat PASS at
       every corner, insertion 586.6 ps
     -

One more variant of the eighth form, with mask flops 0 to 3 in the west
groups, read -38.1 ps in the flow on the select scan itself and was not
signed off.

The closing form has 187 spare cells (ao22 20, aoi22 16, buffer 50,
inverter 17, nand2 16, nor2 19, oa22 15, oai22 13, xnor2 9, xor2 12) and 8
spare flops, 36 moved pins; the route's first mapping left one marker at
``spare_12_buffer_2`` and the second routed clean. The generator lists
every new net whose spread exceeds what its driver can drive; it lists none
of the kinds that broke the slew limit.

Whole sign-off of the top, its checks and the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run of ``bet_top_meco`` with ``--record`` on the layouts of commit
1864217 (metal-only partition of b1b9dea) passed:

.. code-block:: text

   SIGNOFF PASS bet_top_meco: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup +44.8 ps, hold +5.1 ps, IR 1.239 / 1.645%, 483.2 mW
   frozen: base layers, pins, pin order, outline and layer M1, 0 changes
   routing: 0 of 45,321 signal nets open, 0 shorts, 0 rule violations; drc deck 258 rules, 0 markers
   equiv and rtl: 9,571 registers' next states proved equal; mutants 29 of 30 (control 16 of 20);
   coverage lines 100%, branches 99.7% (bet_regs.sv line 156 of the revised copy)

The metal-only checks passed on the same layouts: ``make top-gates`` (the
committed gate file equals a fresh one), ``meco-part-checks``,
``meco-top-checks`` (no banned cell; die, rows, macros and pins as the
spare top; SLVT 0.0%; channels 6.48 um; drop sums 1.526% VDD and 2.042%
VSS), ``meco-nets`` (45,025 of 45,025 unchanged nets keep their wiring, M1
holds no signal wire), ``meco-masks`` (M2 to M7 and V2 to V6 differ at the
top, M2 to M6 and V2 to V5 in the partition), ``meco-prove`` (9,553
registers paired at the top, 18 unused spare flops held constant),
``meco-scan`` (19 chains, 0 bits wrong) and ``reset-x-meco``. Flat timing
at 1,250 ps (``meco-flat``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew
   * - slow
     - +20.8 ps
     - +25.4 ps
     - 586.6 ps
     - 38.1 ps
   * - typical
     - +236.0 ps
     - +13.4 ps
     - 446.5 ps
     - 25.3 ps
   * - fast
     - +314.4 ps
     - +4.9 ps
     - 371.7 ps
     - 28.2 ps
   * - shift, slow
     - +71.6 ps
     - +25.4 ps
     - 586.6 ps
     - 38.1 ps

The hand-off's metal-only set (``build/handoff/meco``: GDS, netlists, the
flat runs' SPEF, SDC by mode, both levels' LEF and Liberty per corner, one
corner a session, and each level's changed-mask list) and the spare set of
the rebuilt top were written with the commands of ``make handoff`` and read
back with the partition's own worst slack from its sign-off report beside
the abstract's; the whole ``make handoff`` was not run. Both sets passed
at every corner, the metal-only set within 3.4 ps:

.. code-block:: text

   meco slow:    setup 24.2 ps with the abstract, 20.8 ps flat, +3.4 ps apart; hold 25.3 / 25.4 ps
   meco typical: setup 238.0 ps with the abstract, 236.0 ps flat, +2.0 ps apart; hold 13.4 / 13.4 ps
   meco fast:    setup 317.0 ps with the abstract, 314.4 ps flat, +2.6 ps apart; hold 5.1 / 4.9 ps
   spare:        at most 2.3 ps apart (run record "Spare base")

The whole ``make handoff`` was then run on the build of commit d38c1da
(session of 2026-12-27, run 54): it wrote all six sets (frozen, ECO, grade,
compact, spare and metal-only, with their checksums) and read each back at
every corner, 18 read-backs, all passing, in 657 s (exit 0). The spare and
metal-only sets read back with the same figures as above; the largest gap of
any set was the grade's slow hold, 28.3 ps with the abstract against 16.0 ps
flat (+12.3 ps, margin 15), as in its own record.

A dry run of ``make layouts`` showed that the revised synthesis, run by a
sub-make with the revised RTL folder, would have built the released
partition again from the revised RTL to bring its views up to date (its
synthesis is older than the revised copy). The revised top's synthesis now
takes the released views as they stand (``make -o``); a dry run then lists
only the two revised syntheses, which gave byte-identical netlists, and the
released partition's DEF is unchanged. Whether CI runs before this change
rebuilt the placed partition in the same way was not checked.
