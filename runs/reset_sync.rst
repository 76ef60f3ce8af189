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

At the grade the ECO's own timing had read the path met (+129.3 ps at
``rpt_ready[14]``), and sign-off reads it 221.7 ps short. There the port
gates are NOR2x1 cells by the ready registers in the spine (``_31154_`` at
349.8, 160.1 um), 140 um below the north strip where the route runs, so the
tap runs down to each gate and its chain of three buffers, laid out before
the ECO, runs back up to the pin; the flat timing shows 115 ps in the gate
and 142 ps in its chain. The ECO rebuilds only the ``rst_n`` side,
so the grade needs the gates moved to the pins or driven stronger, and the
ECO's own timing needs to agree with sign-off's before it is trusted.

Own checks on the new layouts: flat timing of ``bet_top`` (setup +24.2 ps
slow, hold +5.6 ps fast, against +48.7 / +5.6 ps before) and of the ECO top
(+7.1 / +6.2 ps, against +25.3 / +6.2 ps; the worst path at both is the APB
crossing's bound from ``held_address`` to ``held_rdata``, and why it lost
some 20 ps was not traced), scan shift through
19 chains, the four-state reset on both netlists, the SLVT, channel and
IR-split checks, and the ECO's banned-cell, frozen-layout and change counts
pass.

The first whole run of ``bet_top`` in this round failed only its levels
check (``bet_part: no run of its own has judged this GDS``), since the
partition had not been signed off in the working build; every other check
passed, slack 36 of 36. The partitions were then run whole first.
