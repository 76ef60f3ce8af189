Synchronous core reset
======================

``rpt_ready`` and ``dump_tvalid`` were gated by the ``rst_n`` pin itself,
and the constraints bounded ``rst_n`` as an asynchronous pin, with two
exceptions from it to these ports and no hold check. A fall of ``rst_n``
therefore reached the ports at a point of the ``clk`` cycle that nothing
timed.

Gating the ports with the synchronizer's second stage instead was tried on
the RTL first. The locked testbench then failed its reset runs (``rpt_ready
9675 at clk edge 1 after rst_n fell``): it requires both ports low at the
first rising edge after ``rst_n`` falls, wherever in the cycle it falls,
which only a path from the pin can give. The RTL was therefore kept, and
``rst_n`` became an input of the ``clk`` domain with a budget of 100 ps
outside (0 ps at least), so that ``rst_n`` to ``rpt_ready`` and
``dump_tvalid`` is timed from that budget to theirs, with no exception. The
interface specification's Resets section, the integration notes' tables and
sign-off's port and crossing entries say so, and the bench
``tests/reset_ports_tb.sv`` checks the rule in the RTL.

As built
--------

The released layouts were built with the old bounds, under which the
router had no reason to make the path short. Sign-off's slack check on them
(``--only slack``, layouts rebuilt from the release flows in this round):

.. list-table::
   :header-rows: 1

   * - Level
     - ``rst_n`` to ``rpt_ready``, SS
     - ``rst_n`` to the first synchronizer stage, hold
   * - ``bet_top``
     - -256.9 ps (``rpt_ready[15]``)
     - -4.9 ps SS, -7.5 ps FF
   * - ``bet_top_900``
     - -428.5 ps (``rpt_ready[14]``)
     - -53.1 ps SS, -33.1 ps FF
   * - ``bet_top_compact``
     - -342.4 ps (``rpt_ready[15]``)
     - -5.6 ps FF

The ECO, spare and metal-only tops were not measured as built.

The path runs from the die's south-west corner, where ``rst_n`` enters, to
``rpt_ready[15]`` at the north-east one, about 670 um.

Rejected
--------

- New layouts under the new budget, with the flow seeing it: ``bet_top``
  met it (+60 ps at a 250 ps budget), but the grade read -217 ps through a
  chain of thirteen short repeater stages, and its scan-input paths moved
  from met to -53 ps.
- A fixed repeater route at placement: 406 ps from pin to pin at ``bet_top``
  against the router's own 341 ps, 401 ps at the grade.
- Both change the spare base under the metal-only top, whose gate patch
  names the spare top's nets, so neither can carry the metal-only level.

The ECO
-------

``flow/bet_top/reset_eco.tcl`` runs on each top's routed database, between
route and final, under sign-off's functional constraints. It removes the
buffers and inverter pairs that synthesis and repair put on ``rst_n``, and
builds the tree again with BUFx16f repeaters every 150 um up the west strip
and along the north strip, held on M6 and M7, from the port buffer or from
the one inverter through which synthesis handed the port gates the inverted
reset (the grade). The synchronizer takes a branch of its own, after the
first repeater where the route carries ``rst_n`` itself, and its first stage
takes RVT delay buffers until its hold slack reaches the flow's 5 ps margin.
Everything else keeps its place and wires; the ECO, spare and metal-only
tops are built on ``bet_top`` with it. The metal-only top's patch was written
again by its generator from the new spare base, and 22 of its lines moved to
other spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added, removed, resized, moved
     - Delay buffers
     - Router markers
   * - ``bet_top``
     - 7, 12, 1, 1
     - 1
     - 0
   * - ``bet_top_900``
     - 6, 8, 2, 2
     - 1
     - 0
   * - ``bet_top_compact``
     - 6, 10, 1, 1
     - 1
     - 0

Repair of the hold miss by the layout tool's own hold repair was tried first
at the grade: it padded and resized some sixty cells for that one endpoint,
and the router left 1,201 markers.

Metal-only top
--------------

On the spare base built on the ECO'd top, the metal-only route left router
markers after each of the flow's three mappings (2, 17 and 3), each mapping
leaving out the spares at which the one before had markers. A trial with
more mappings left 2 after the fourth, both V1 cuts of spare group 17's tie
net against an obstruction at (312.9, 141.5), which no spare of the patch
owns, so the flow had nothing more to leave out. The metal-only top is
therefore not built from main, and ``make meco``, ``make layouts``, ``make
signoff`` and ``make handoff`` stop there.

Sign-off
--------

Whole runs with ``--record``, in the working build of commit d5d7f09, one at
a time on 15 cores:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold
     - ``rst_n`` to ``rpt_ready``, SS
     - Exceptions, excepted endpoints
   * - ``bet_part``
     - PASS, 28 checks
     - +88.9 / +6.4 ps
     - 
     - as released
   * - ``bet_top``
     - PASS, 29 checks
     - +53.2 / +5.9 ps
     - +99.8 ps (``rpt_ready[2]``)
     - 11 and 1,004, from 15 and 6,252
   * - ``bet_part_eco``
     - PASS, 29 checks
     - +25.7 / +6.2 ps
     - 
     - as released
   * - ``bet_top_eco``
     - PASS, 30 checks
     - +31.6 / +6.6 ps
     - +83.7 ps (``rpt_ready[2]``)
     - 
   * - ``bet_part_900``
     - PASS, 28 checks
     - 
     - 
     - as released
   * - ``bet_top_900``
     - FAIL, slack (run stopped after it)
     - 
     - -221.7 ps (``rpt_ready[13]``)
     - 

At the grade the ECO's own timing read the path -230.2 ps
(``rpt_ready[13]``, in its log of that build) and sign-off 221.7 ps short;
an earlier reading of +129.3 ps given here did not come from that log and
was wrong. There the port
gates are NOR2x1 cells by the ready registers in the spine (``_31154_`` at
349.8, 160.1 um), 140 um below the north strip where the route runs, so the
tap runs down to each gate and its chain of three buffers, laid out before
the ECO, runs back up to the pin; the flat timing shows 115 ps in the gate
and 142 ps in its chain. The ECO rebuilds only the ``rst_n`` side,
so the grade needed the gates moved to the pins or driven stronger (next
section).

Own checks on the new layouts: flat timing of ``bet_top`` (setup +24.2 ps
slow, hold +5.6 ps fast, against +48.7 / +5.6 ps before) and of the ECO top
(+7.1 / +6.2 ps, against +25.3 / +6.2 ps; the loss was on ``rst_n`` to
``rpt_ready``, read with the reference spread described below, not on the
APB crossing as first written here: with the corrected flat script both
read +48.7 and +25.3 ps again), scan shift through
19 chains, the four-state reset on both netlists, the SLVT, channel and
IR-split checks, and the ECO's banned-cell, frozen-layout and change counts
pass.

The first whole run of ``bet_top`` in this round failed only its levels
check (``bet_part: no run of its own has judged this GDS``), since the
partition had not been signed off in the working build; every other check
passed, slack 36 of 36. The partitions were then run whole first.

Port gates beside their pins
----------------------------

The grade's port gates, and the compact top's, sit by the ready registers
in the spine with their chains of buffers up to the pins, so the reset
reaches each pin through the chain. For those two levels
(``reset_gates_to_pins`` in their setup) the reset ECO now moves each port
gate beside the last buffer of its chain, which stays the port's buffer,
lets the rest of the chain carry the gate's data input instead, and feeds
the gate from the segment of the route that passes it; the route is cut
into equal segments of 150 um or less with the port buffer (or the inverter
that synthesis gave the reset) driving the first, and its wires are twice
as wide and as far apart on M6 and M7. Where synthesis had inverted the
reset for the gates (the grade), the port buffer itself becomes that
inverter and the synchronizer's tap an inverter, which saves a stage.
``bet_top`` keeps its ECO as signed off: with the setting off its layout,
and so the ECO top's and the spare top's, came out byte for byte as before
(checksums of the DEFs and GDS compared after each rebuild).

Steps, each judged on a scratch build of the routed layout by sign-off's
slack check (``--only``, own output folder):

.. list-table::
   :header-rows: 1

   * - Step
     - Grade, ``rst_n`` to ``rpt_ready``, SS
     - Compact top
   * - as after the first ECO (layouts of d5d7f09)
     - -221.7 ps
     - -64.1 ps in the ECO's own timing
   * - gates beside the pins, nearest node, inverter kept
     - -8.5 ps
     - 
   * - port buffer as the inverter, equal segments, gates on their segment
     - +3.3 ps
     - +167.9 ps in the ECO's own timing
   * - the same; the whole run of ``bet_top_compact``
     - 
     - FAIL electrical: 17 ports driven by a gate, no buffer
   * - gates beside the port buffers, wide wires on the route (8c8a703)
     - +31.6 ps (``rpt_ready[14]``); electrical passes
     - +195.8 ps; electrical passes

With the wide wires each stage of the route fell from about 74 ps to 46 ps
at the grade; the stages had been slowed by the slew (80 to 92 ps) that
122 um of the narrow wire left at each repeater.

The ECO's own timing and the flat timing read these port paths about 70 ps
worse than sign-off: they take the reference register's clock arrival late
at launch and early at capture (553.8 and 480.4 ps at the grade's), where
sign-off reads one arrival for both (553.8 ps, a different register of the same
mean). On the grade's final
layout the flat timing read ``rst_n`` to ``rpt_ready[15]`` -41.7 ps at the
slow corner, 73.4 ps below sign-off's +31.6 ps on the same path, and the
spare and metal-only tops' flat runs failed the same way (-7.0 and -6.4 ps).
The flat script (commit 2be662b) now gives a path from an input port to an
output port the spread between its reference register's late and early
arrival back: it reads +31.6 ps at the grade, as sign-off does, and on the
grade rebuilt with the reset ECO of d5d7f09 in a scratch folder -221.7 ps,
as sign-off did there, and fails. The ECO's own timing is not corrected.

Metal-only top on the new spare base
------------------------------------

- The two V1 cuts of spare group 17's tie-low net against an obstruction
  were the flow's own V1 blockage: the tie cell's pin has two base vias,
  and the blockage written for each via alone covered the other. The
  metal-only routes now leave a hole at every base via of a pin
  (``block_pin_access``), and at the top a second base via that the router
  drops is drawn again at the end of the net's own M2 along its track (an
  own M2 patch read as a dead end on M1).
- The router found ``spare_16_buffer_0``'s output walled in by held wires;
  the generator leaves it out. With it gone, mask copy 5 took a BUFx2 and
  its run took the repeaters that run 7 needs (the generator stopped:
  no buffer within reach of 234.7 um); taking group 15's own buffer for the
  copy left 6 and then 4 markers there when the nets beside the clock were
  routed again. Each mask copy is now a strong buffer, so copy 5 takes
  ``spare_17_buffer_0``; that moved ``clear_below_4``'s repeater to group 19,
  and the flat timing read the path from the mask flops to the select
  registers -49.5 ps (253.8 ps in that repeater's stage), so the repeater is
  pinned to ``spare_18_buffer_0`` as before.

Sign-off of every level
-----------------------

Whole runs with ``--record``, one at a time, in the working build.
``bet_top``'s, ``bet_top_eco``'s and the spare top's layouts were built
again with each change of the reset ECO and came out byte for byte as at
d5d7f09 (checksums compared); the metal-only partition was built again
with the route's new blockage and was not compared:

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts of
     - Verdict
     - Setup / hold
     - ``rst_n`` to ``rpt_ready``, SS
   * - ``bet_part_compact``
     - 5a7a466
     - PASS, 28 checks
     - +85.6 / +7.1 ps
     - 
   * - ``bet_top_900``
     - 8c8a703
     - PASS, 30 checks
     - +31.6 / +10.5 ps
     - +31.6 ps (``rpt_ready[14]``)
   * - ``bet_top_compact``
     - 8c8a703
     - PASS, 29 checks
     - +79.7 / +9.6 ps
     - +195.8 ps
   * - ``bet_part_spare``
     - 8c8a703
     - PASS, 29 checks
     - +26.7 / +6.3 ps
     - 
   * - ``bet_top_spare``
     - 8c8a703
     - PASS, 30 checks
     - +54.5 / +5.3 ps
     - +70.4 ps (``rpt_ready[1]``)
   * - ``bet_part_meco``
     - 619622c
     - PASS, 29 checks
     - +24.2 / +6.3 ps
     - 
   * - ``bet_top_meco``
     - 619622c
     - PASS, 30 checks
     - +47.3 / +6.0 ps
     - +69.1 ps (``rpt_ready[1]``)

With the runs of d5d7f09 above, all twelve levels give SIGNOFF PASS on the
current layouts. The first whole run of ``bet_top_compact`` on the layouts
of f95b944, with the gates driving the pins, failed electrical (17 ports
met logic with no buffer between), which led to the gates going beside the
port buffers. Own checks on these layouts, with the flat script of 2be662b:
flat timing passes at every top in both modes (slow setup / fast hold: grade
+31.6 / +7.8 ps, compact +77.3 / +7.5 ps, spare +26.6 / +5.2 ps, metal-only
+20.8 / +5.5 ps; insertion at most 585.8 ps); scan shift through 19 chains
and the four-state reset pass at every top; the grade's, compact's and
spare's top checks and the metal-only checks pass; ``make handoff`` writes
all six sets and reads each top back within 11.6 ps of the flat timing.
``make signoff`` was not run on a fresh clone.
