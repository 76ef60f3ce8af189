Pisgah-BET specification
========================

Pisgah-BET accumulates bit-error telemetry for every wordline that the
sixteen channels of an SSD controller read. Each channel's LDPC decoder
reports every decoded 1 KB frame as one 48-bit word. The block adds the word
into a table entry chosen by the word's index, keeps a sorted list of the
worst entries, lets firmware read the lists over APB and streams the tables to
DMA. It is built on ASAP7 for an 800 MHz core clock, as eight identical
hardened partitions under one top.

What is seen at the ports and registers, with every format and the outcome
wherever requests meet, is specified in the Pisgah-BET interface
specification. This document gives the structure, the timing, the floorplan,
the clocking and the power plan, and derives their sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Partition
     - ``bet_part``
     - 8 (``u_part0`` to ``u_part7``)
     - 27,300 each (24,000 in the first plan)
     - 8 ``fakeregfile_128x64``
   * - Top
     - ``bet_top``
     - 1
     - 35,100 of its own (14,000 in the first plan)
     - 8 ``bet_part``

The partition is hardened once and placed eight times with no parameter
override. Its one sizing parameter, ``TRACKER_DEPTH``, stands in a header that
both levels include, so the merged list follows it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 1,250 ps (800 MHz)
     - 10 ns
     - partitions, distribution, register file, merge, dump
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and its side of the crossing

Setup uncertainty is 38 ps and hold uncertainty 8 ps on both clocks. Timing is
signed off at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at
FF. The SRAM has a typical view only, so its arcs carry a 10% derate.

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Each pin is sampled by a two-stage synchronizer in its own domain, and
every register behind it has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Assertion is therefore synchronous too: with an
asynchronously cleared synchronizer the raw pin would reach every register
through the clear-to-output arc of the second stage, outside any synchronizer
structure. The interface
specification gives what each reset does, its minimum length and the first
cycle after it.

``rst_n`` also holds ``rpt_ready`` and ``dump_tvalid`` low through a gate at
each port, so it is an input of ``clk`` with 100 ps outside. Its path from
the south-west corner to ``rpt_ready[15]`` at the north-east one is about
670 um, and the 1,250 ps period leaves it 552 ps inside after the port
budgets and the uncertainty (413 ps at the grade's 1,111 ps). The top's
``rst_n`` tree is therefore built after routing, by a reset ECO, with
BUFx16f repeaters every 150 um or less up the west strip and along the north
strip on M6 and M7. Where synthesis left the port gates by the ready
registers in the spine, with chains of buffers up to the pins (the grade and
the compact top), the ECO moves each gate beside its pin, lets the chain
carry the gate's data input instead, and feeds the gate from the segment of
the route that passes it; where synthesis inverted the reset for the gates
(the grade), the port buffer becomes the inverter. The synchronizer's first
stage sits in the west strip, where its clock leaf is later than the mean
arrival that the budget counts from, so its input takes delay buffers until
its hold slack reaches 5 ps.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``bet_ingress``
     - counts announced reports per channel and grants one a cycle
   * - Update pipeline
     - ``bet_update``
     - report lane and background lane, forwarding, saturating arithmetic
   * - Banks
     - ``bet_bank``, ``bet_sram_128x64``
     - read and write port registers around each SRAM
   * - Aging
     - ``bet_aging``
     - init, epoch, sweep and clear walker, background rate limit
   * - Tracker
     - ``bet_tracker``
     - sorted worst-page list, snapshot and stream
   * - Dump reader
     - ``bet_dump_rd``
     - table stream for the top's dump

Ingress
~~~~~~~

Every partition input is registered at its edge, so the partition sees a
channel's valid one cycle late and its ready reaches the top one cycle late.
A ready granted on a valid that was seen would be granted on stale
information: a channel whose only report has just been taken still shows
valid, and the cycle granted to it is lost. The slices in the top therefore
announce every report that enters them, and the ingress counts the announced
reports of each channel less the ones it has taken. It grants the registered
ready, round robin, only to a channel whose count is not zero, so every grant
takes a report and the partition takes one report every cycle while either
channel has one waiting. The announcement loop (slice, two registers, count,
ready, slice) is three cycles, so each slice holds four reports.

Update pipeline
~~~~~~~~~~~~~~~

A report taken at the partition port in cycle 0 is registered at the edge and
passes through these stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - issue
     - select the granted channel, decode bank ``i[2:0]`` and word ``i[9:3]``
   * - 2
     - read
     - word address at the SRAM pins, captured at the end of the cycle
   * - 3
     - mux
     - 8:1 read data mux by bank, index compares for forwarding
   * - 4
     - add
     - forward select, epoch conversion, saturating add, maximum, increment
   * - 5
     - write
     - result at the SRAM write pins, written at the end of the cycle

The table holds the report after six cycles, within the limit of seven.

Forwarding depth
  An operation issued in cycle ``s`` reads at the end of cycle ``s+1`` and
  writes at the end of cycle ``s+4``. A later operation issued ``d`` slots
  after it reads at the end of cycle ``s+1+d``. For ``d`` of 4 or more the read
  follows the write. For ``d`` = 3 they fall on one edge, which is treated as
  unordered, and for ``d`` of 1 and 2 the read comes first. The add stage
  therefore takes the result of any of the three previous operations on the
  same entry, youngest first, from the write-stage register and two hold
  registers. The index comparisons are made in the mux stage against the
  operations then in add, write and the first hold stage, so the one-cycle loop
  holds only the registered select and the arithmetic. A register in front of
  the SRAM write pins would move the write one edge later and make the depth
  four. It is not used.

Two lanes
  The report lane carries reports. The background lane, with the same stage
  timing, carries the walker's read-modify-writes and the dump reads. It issues
  only to a bank that the report lane does not read in that cycle, so the two
  lanes also write different banks, and each lane compares against both lanes'
  operations in flight. While any report has been taken in the last sixteen
  cycles the background lane issues at most once in sixteen cycles, and
  otherwise every cycle. Reports are never stalled.

Aging, clear and init
~~~~~~~~~~~~~~~~~~~~~

A sweep or a clear toggles a one-bit epoch and records the pending operation.
The epoch is kept in bit 63 of each entry, which leaves three bits of age.
Every value that carries a score, in the pipeline, in forwarding and towards
the tracker, carries its tag. Any operation that reads an entry on the old
epoch applies the pending operation first. The walker keeps one word counter
per bank and issues to any unfinished bank that the report lane leaves free,
so a hot bank does not hold it up. It writes back every entry still on the old
epoch. A sweep ends only after the walker's last write has committed and left
the forwarding window, so no tag outlives one toggle.

A sweep under a sustained burst takes 1,024 background slots at one in sixteen,
16,384 cycles plus the pipeline, and about 1,030 cycles on an idle partition.

After reset the partition writes zero to all eight banks at once for 128
cycles, then raises ``sts_ready``. It takes no report before that.

Tracker
~~~~~~~

The tracker keeps ``TRACKER_DEPTH`` (index, score) pairs in order and takes
one report-lane result a cycle. Each slot compares the new score and index in
parallel, and a per-slot select keeps, shifts or loads. The list registers run
one insertion behind: an insertion is compared in the cycle it arrives,
against each slot's register and against the insertion still in flight, and
is written at the next edge. The list that the snapshot copies is the
register contents with the insertion in flight applied, so every insertion is
visible in the same cycle as with a plain one-cycle loop, while the loop
itself holds only the compares, a one-bit pick per slot, a log-depth prefix of
the matched slot and the keep decision. The sweep halves the list in the
cycle that the epoch toggles, after that cycle's insertion; a halving in
flight is applied by doubling the compare threshold once, since floor(x/2)
is at least s exactly when x is at least 2s. A copy of the list is taken into a snapshot
register in one cycle on request and streamed from there, largest first,
while the live list goes on. Empty slots carry score 0, and a score of 0 is
never listed, so the stream has a fixed length and an end that the merge can
always see.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Report distribution
     - ``bet_dist``
     - a four-entry slice for each channel in the spine, channel ``c`` to
       partition ``c/2`` input ``c%2``
   * - APB slave
     - ``bet_apb``
     - APB protocol in the ``apb_pclk`` domain
   * - Crossing
     - ``bet_apb_cdc``
     - four-phase request and acknowledge through two-flop synchronizers
   * - Register file
     - ``bet_regs``
     - control, status, aging timer, sweep and clear sequencing, merged list
   * - Merge
     - ``bet_merge``
     - eight-way merge of the snapshot streams
   * - Dump
     - ``bet_dump``
     - partition streams onto the 64-bit AXI4-Stream port
   * - Wrappers
     - ``bet_sync``, ``bet_reset_sync``, ``bet_clock_gate``
     - synchronizers, reset synchronizers, ICG cells

Sweeps and clears are decided at the top, so every partition is halved the
same number of times. The top keeps a busy flag that is set when it sends
``age_start`` or ``clr_start`` and cleared only after it has seen every
partition's ``sts_sweep`` rise and fall again. The registered status takes
about three cycles to rise after a start, and without the flag a second start
sent in that window would toggle the epoch twice and cancel the first.

The crossing holds address and data in registers that are not reset, and
samples them only behind the synchronized request or acknowledge. A flag from
the core domain, low while it is in reset, lets the APB side end accesses at
once with an error during a core reset. After a core reset the core side waits
for the request to fall before it takes a new one, so a request left over from
before the reset is never executed.

Size
----

Cell counts are taken as placed: standard cells after placement and its
repair, before the clock tree, without taps, fill or decap. The tracker depth
moves the partition's size most, so the partition was synthesized and placed
at three depths (run record "Partition size against tracker depth").

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Cells at synthesis
     - Registers
     - Cells as placed
   * - 16
     - 11,096
     - 2,682
     - 12,296
   * - 32
     - 15,740
     - 3,643
     - 17,287
   * - 64
     - 25,693
     - 5,564
     - 27,268

No depth in the accepted range reaches the planned 24,000 cells exactly. Depth
64 comes nearest and is chosen, so the planned size of the partition is
corrected to about 27,300 cells as placed. The tracker is about 60% of it.
After the tracker's insert was restructured for timing (run record "Tracker
insert restructured") the partition synthesizes to 23,476 cells and places
at 27,204, so the correction stands.

The top's own logic came to about 25,800 cells at synthesis and 35,100 as
placed with its scan flops, against 14,000 planned. Most of it is the sixteen four-entry slices
(3,072 data registers), and the merge, whose list of 64 entries is built in a
staging copy so that the readable list stays stable while a merge runs. The
planned size of the top is corrected to about 35,100 cells, and the block to
about 253,000 cells and 64 SRAMs as placed.

Timing budgets
--------------

Every partition input and output is registered at the partition edge, except
``clk``, ``scan_en`` and ``test_mode``, which are buffered only, and the scan
chain ends. A boundary path is one register, at most about 40 um of wire and
one register. The partition's port budget is 60% of the period each way, 750
ps of input and output delay counted from the mean clock arrival, so the top
has 750 ps between its register and the partition pin and the partition 500 ps
between the pin and its edge register.

At the top the report inputs have 560 ps of input delay and the dump outputs
500 ps of output delay, both counted from the mean clock arrival at the port
registers. The clock's insertion delay therefore enters neither side. The
report inputs travel about 130 um from the north edge to their slice
registers in the spine on M7, within the 652 ps that remain after the input
delay and the setup uncertainty.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn with its interface edge at the south. All pins lie on
that edge, with ``clk`` at its midpoint. The eight banks stand in one row
along the north edge, 8.36 um wide and 33.6 um tall, mirrored in pairs so that
each pin channel serves two banks. Their pins are on one long edge, on M4, and
their clock pins lie 1.8 um from one end of it, so the banks are flipped to
put that end at the south, facing the logic. A row of four pairs with four
channels of 3.5 um is 4 x (2 x 8.36 + 3.5) = 80.9 um wide. Ingress lies at the
interface edge, the update pipeline and tracker in the middle, and the read
multiplexer and bank registers at the bank channels. Rows at each channel
mouth are kept for the hold buffers into the SRAM inputs.

The core is sized for 54% utilization, counted as standard-cell and macro
area of the scan-inserted netlist over core area, at a width-to-height ratio
of 1:1.5. At 24,000 cells this gives a core of about 81 by 122 um. At the
chosen tracker depth the scan-inserted netlist holds 3,978 um2 of cells and
2,247 um2 of SRAM. Snapped to the row and track grids, the partition outline
is 90.288 by 134.460 um, wide enough for the single row of banks.

Top
~~~

The top is a rectangle. From north to south it holds a strip of about 4 um for
the report port buffers, the north row of four partitions, a spine of about
18 um and the south row. A west strip of about 8 um holds the west ports and
the clock entry. Channels between partitions are 6 um, within the 10 um limit.
The north row is placed as drawn and the south row mirrored about the x axis,
so every interface edge faces the spine. With a partition outline of about
82.5 by 124 um this gives a die of about 356 by 270 um. With the outline of
90.288 by 134.460 um at the chosen depth, and the top's own 9,545 registers,
the spine had to grow to 27 um, so the die is 388.692 by 299.970 um with
channels of 6.48 um. Soft blockages keep the top's logic out of the west and north
strips. Report wires run on M7
over the north row into the spine, and each distribution slice stands in the
spine below its partition, since the channel order along the north edge
matches the partition order.

Routing uses M1 to M6 in the partition and M1 to M7 at the top. M8 and M9
carry power only.

Clocking
--------

The clock enters at the southwest corner, runs up the west strip to the spine
and along it to the spine's centre, and branches as a balanced H-tree to the
eight partition clock pins, with large buffers on M6 and M7. The spine's own
registers hang on leaves whose latency matches a partition's pin latency plus
its internal latency.

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner
     - Value
   * - Corner pin to partition pin
     - 350 ps
   * - Partition pin to flop or SRAM clock pin
     - 200 ps
   * - Margin to the 595 ps limit
     - 45 ps

Skew is counted over every register and SRAM clock pin of ``clk``, flat across
both levels, and must stay within 100 ps. It is shared as 30 ps inside a
partition with its SRAM pins, 30 ps among the top's registers, 30 ps for
matching the two levels at the slow and fast corners, and 10 ps of margin.
Each of the 16 SRAM clock pins of a partition gets its own leaf driver at its
channel mouth, sized for the pin's 25 fF and balanced against the bank
registers. The top's gated leaves are balanced with the rest, and the spine's
leaf latency is matched to the routed partition's views.

Power
-----

The partition has M1 and M2 rails, M5 and M6 straps and its supply pins on
M6. The top adds M7 straps that land on the partition pins, and M8 and M9
straps about 1.6 um wide. The static drop limit of 2.5% per rail is shared as
0.7% inside a partition and 1.8% at the top, since the drops add. Each SRAM
counts 2 mW.

The top is fed through sources that stand for the chip's micro-bumps, each a
16 um pad on the M9 straps. The 64 SRAMs alone give 128 mW over a die of
0.096 mm2, 1.33 W/mm2, and about 5.9 W/mm2 in the bank strips. At 1.6 W/mm2 a
grid fed by bumps 50 um apart on each rail dropped 1.3% with the pad modelled
as points under it. The drop under a bump array scales roughly with the square
of the pitch, so a pitch of 40 um per rail gives about 0.85% at that density,
with rows placed over the bank strips where the current is densest. An early
grid analysis on the top floorplan checks this before routing.

The partitions' own sign-off runs count 58.75 mW each, 51.5 mW of it in the
SRAMs (their Liberty energies plus the 2 mW that the limits add), so the
block draws about 481 mW, well above the SRAM-only premise above. At that
power a grid with M7 straps at 10.8 um and single M9 straps read 2.09% at
the top. The grid was therefore made denser: M7 straps at a 5.4 um pitch, M8
straps 2.0 um wide at 6 um, and pairs of 2.0 um M9 straps under each bump
column, with each 16 um pad modelled as points along both straps under it.
The top's sign-off drop is then 1.24% on VDD and 1.64% on VSS, within its
1.8% share.

Scan and test
-------------

All flops except the reset synchronizers' are scan flops, stitched by location
after the first global placement, in chains of one clock domain each. Each
partition has two chains. The top has two ``clk`` chains and one ``apb_pclk``
chain and brings the sixteen partition chains to its own ports, nineteen in
all. ``scan_en`` and ``test_mode`` are buffered only, never registered, since a
registered enable would sit in a chain and drive its own scan enable. Clock
gates are ICG cells behind a wrapper, with their test enable driven by
``test_mode``. In test mode the reset synchronizers pass the raw reset.

RTL freeze
----------

The RTL is frozen at commit ada5af6, whose RTL is that of the tracker
restructuring (commit 9e92e30). Both levels then reached GDS and a whole
sign-off run, coverage stood at 100% of lines and branches in the partition
and above 99% at the top, and no run called for another RTL change. A later
RTL change needs a reason from a report, a review or a failing test, and
changes after sign-off go in as an ECO. The outlines are frozen with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placement
   * - ``bet_part``
     - 90.288 x 134.460
     - pins on the south edge, ``clk`` at its midpoint
   * - ``bet_top``
     - 388.692 x 299.970
     - partitions in two rows of four, channels of 6.48 um, spine of 27 um

Kit update
----------

The frozen design uses the installed kit as it is. After sign-off a script
builds the updated kit in the build folder from the installed one: every
smallest-drive SLVT cell and every AOI or OAI gate with more than four inputs
becomes dont-use, and wire capacitance per unit length is scaled by 1.10 on M1
to M4 and 1.06 on M5 to M7, in the router's RC settings and in the extraction
rules that sign-off reads. The ECO replaces every banned instance on the
routed database of each level, repairs timing and routes the changed nets
again. Macros, outlines and pins stay where they are, and at most 5% of the
standard-cell instances change besides the replaced ones.

``make kit-update`` builds the updated kit under ``build/kit_update`` and
checks its own output. A cell is of smallest drive when no SLVT cell of the
same function has a smaller drive. The function is the master name without
its drive suffix and threshold flavour, so INVxp33 and INVx1 share INV. The
kit's Liberty gives no drive strength, and area and maximum capacitance tie
within some functions, so the drive is read from the suffix as a number, with
p as the decimal point (xp25 is 0.25, x1p5 is 1.5). Every SLVT function loses
its weakest variant, and the 48 functions that have a single SLVT variant lose
SLVT altogether. A gate counts as AOI or OAI when its Liberty function is the
complement of an expression that mixes AND and OR terms, which takes in
A2O1A1O1I beside the cells named AOI and OAI. The rules ban 94 and 66 cells,
139 in all. The extraction rules scale the coupling and fringe capacitance of
each wire by its own layer's factor. The flow's per-layer capacitances take
the same factors, and its average wire capacitance takes 1.0867, the factor
for two thirds of the wire on M1 to M4 and one third on M5 to M7, which is the
split of the routed frozen layouts (63% to 73% on M1 to M4).

``make banned-cells`` counts the banned instances of both levels. The frozen
layouts hold 21 in each partition (FAx1, AO32x1, AND5x1, AO221x1 and OR3x1 in
SLVT) and one at the top (AOI221x1 in RVT).

``make eco`` applies the update to the frozen routed database of each level,
the partition first. Each banned SLVT cell takes its LVT twin, which has the
same footprint and pins, so it moves no wire. No allowed cell has the
function of AOI221, so the top's one becomes an AO22 into a NOR2 with the C
input, both named ``eco_banned_*`` and placed beside the old cell. The ECO
keeps the frozen parasitics on every net that it leaves alone, times the
result with the updated Liberty and the scaled extraction at every corner,
and repairs only what then misses: setup at the slow corner with the flow's
10 ps margin in the partition, and hold only where a corner falls below the
5 ps margin. Every cell that was not changed stays locked while the new and
resized ones are legalized. The nets of new, moved and resized cells are
routed again, and the fill, the netlist, the layout and the partition's
views follow. The ECO levels have their own sign-off configurations,
``bet_part_eco`` and ``bet_top_eco``, with the same locked limits, the
updated Liberty and extraction rules as their corners, and the frozen
layout's pins, pin order and outline as a kept start. ``make eco-checks``
adds the ECO's own targets: no banned instance, macros, rows, outline and
pins equal to the frozen layout's, at most 5% of the frozen standard cells
changed besides the replacements, and the specification's targets again on
the ECO layouts.

Speed grade at 900 MHz
----------------------

The grade serves a 3,600 MT/s NAND interface, whose quarter rate is a 900 MHz
core clock (1,111 ps). It is a new implementation of both levels on the
updated kit, from synthesis on, and drops into the place of release 1.0: the
same function, ports, modes, clock names, outlines, partition placements and
top pins in the same order. The levels are ``bet_part_900`` and
``bet_top_900``. Their RTL is release 1.0's with the define
``BET_GRADE_900``, which takes the prefix adders of the update pipeline and
the faster slice and merge logic below, and which only the grade's
configurations set, so release 1.0 still synthesizes to its released
netlists. ``make grade-part`` and ``make grade-top`` build the grade, with the
grade's settings (``GRADE=900``), into ``build/bet_part_900`` and
``build/bet_top_900``.

Every 1.0 target holds as an absolute figure. Only the ``func`` period and the
SRAM power change: each SRAM counts 2.25 mW, the 2 mW estimate scaled with
the clock. Budgets that follow the period are shares of it: the partition's
ports keep 60% of the period outside (666.6 ps) and the top's chain ends 40%
(444.4 ps).

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner, 1,111 ps
     - Value
   * - Period after the 38 ps setup uncertainty
     - 1,073 ps
   * - Report input pin to its slice register, setup included
     - 513 ps
   * - Dump register's clock to the dump pin
     - 573 ps
   * - ``dump_tready`` pin to its capture registers, setup included
     - 573 ps
   * - Chain-end input to the partition pin, setup included
     - 629 ps
   * - Partition pin to its edge register, setup included
     - 406 ps

The forwarding loop stays one cycle. From the add stage's registers it runs
through the seven-way forward select, the epoch compare and the halving
select, the saturating add, and on to the bank write registers and the write
stage. The corrected-bit sum (20 bits, 14-bit addend) and the iteration sum
(16 bits, 8-bit addend) are Kogge-Stone adders with five and four prefix
levels. The carry out of the top bit is the whole word's group generate, and
it forces the result to all ones, so the saturation adds no level after the
sum. Written as generate, propagate and prefix terms, the adders keep their
depth through synthesis and use no full adder. With the ripple adders the
placed partition read +138.2 ps at the bank write registers at 1,111 ps, and
+211.7 ps with the prefix adders (run record "Speed grade at 900 MHz"). Reports are still written six cycles after
the partition port, and back-to-back updates of one entry still forward.

The registers on the dump pins, and those that take ``dump_tready`` (the 66
stream registers, the read pointer, the occupancy and the active flag, 74 in
all), are fenced in the west
strip between half the south partition's height and the north row, beside
the pins, together with their port buffers. A dump output is then the launch
register's clock to output (about 100 ps), at most 20 um of wire (about
10 ps) and its port buffer (about 45 ps), some 420 ps inside its 573 ps. The
strip check holds every such register to the strip.

The report slices write the first free entry from the report pins whether
the pins are valid or not, since an entry past the count holds nothing that
is read. ``rpt_valid`` then steers only the count and the ready, whose two
outcomes are formed ahead of it, and the 48 data bits pass one multiplexer
between the port buffers and the slice registers. The merge registers the
one-hot result of its pairwise compares and selects the winner's entry in
the next cycle, while ``winner_valid`` is high. The heads cannot change in
that cycle, since every stream that is not exhausted holds a head at a pick
and nothing pops before ``winner_valid``, so the merged list and its timing
are as before.

The top's leaves are aimed 15 ps ahead of the partitions' registers at the
slow corner, which keeps the flat insertion under 595 ps with more margin
than release 1.0's 19 ps under the scaled wire capacitance: the grade's
flat insertion is 566.1 ps at the slow corner (run record "Speed grade at
900 MHz").

With 2.25 mW per SRAM the partitions draw more current through the top's
grid, whose VSS drop release 1.0 left at 1.64%. The feed points follow the
chip's bumps, which stay, so the grid under them is made denser: each bump
column has three M9 straps of its rail, at its centre and 6 um either side,
in place of the pair 8 um apart. ``make grade-power-sources`` writes the feed
points for them, on the same bumps.

``make grade-checks`` repeats the specification's own targets on the grade's
layouts: starting utilization, SLVT share, banned cells, the bank pins' hold
buffers and clock slew, channels, the drop's split, the strip, the top's
pins, outline and partitions against release 1.0's, flat timing in both modes
at every corner, scan shift through all 19 chains, and the four-state reset.

Compact derivative at 70% utilization
-------------------------------------

The compact derivative is the 800 MHz block on a smaller die. It has the
function, ports, modes, clock names and port prefixes of release 1.0, and it
is a new implementation of both levels on the updated kit from synthesis on,
with the banned cells dont-use throughout, at 1,250 ps and from release 1.0's
RTL without the grade's define. The levels are ``bet_part_compact`` and
``bet_top_compact``, built by ``make compact-part`` and ``make compact-top``
with the settings ``DERIVATIVE=compact`` into ``build/bet_part_compact`` and
``build/bet_top_compact``. Every release 1.0 target holds as an absolute
figure, and the locked limits add the outline goals of at most 9,600 um2 for
the partition and 95,000 um2 for the top.

The first synthesis on the updated kit gives 4,051.5 um2 of cells, with the
flops counted at the size of their scan twins, and 2,247.2 um2 of SRAM, so
6,298.7 um2 in all. At 70% this needs a core of 8,998 um2. The outline, not
only the core, is 1:1.5, so with the margins of 1.08 um the outline width
*w* solves (*w* - 2.16)(1.5 *w* - 2.16) = 8,998, which gives *w* = 79.2 um.
On the site and row grids the core is 77.058 by 116.640 um (1,427 sites by
432 rows, 8,988 um2), and the outline 79.218 by 118.800 um (9,411 um2, a ratio
of 1.4997). The utilization check reads 70.1% at the floorplan.

The eight banks keep one row along the north edge. They take 66.88 um of the
core width, which leaves pin channels of 2.42 to 2.47 um between the banks of
a pair, and the pairs stand about 0.1 um apart. The core's M5 straps cannot
pass between the pairs, so one M5 strap runs down the middle of each channel,
VDD and VSS in turn, and joins the straps over the banks to the rest of the
grid. A pair of straps would stand in the banks' halos. The single row was
judged at a global route after a trial clock tree and hold repair at every
corner (run record "Compact derivative at 70% utilization").

The router reaches cell pins by vias from M2 and draws no M1 at either level.
An M1 jog of its own across a cell pin can leave the metal over the cell's V0
wider than the V0, which the layout deck flags and the technology LEF does
not describe.

The top keeps release 1.0's strips, channels and 27 um spine around the
smaller partitions: 343.062 by 268.650 um (92,164 um2), with channels of
6.03 um. The dump port's registers are fenced in the west strip as in the
grade.

The die has its own bump map. Each rail's bumps stand 35 um apart, with three
M9 straps of the rail under every bump column, at its centre and 6 um either
side. The pitch was chosen by the early grid analysis of the placed top at
30, 35, 40 and 45 um. ``make compact-power-sources`` writes the feed points
for sign-off.

``make compact-checks`` holds the compact layouts to the specification's own
targets: starting utilization against 70%, the outline's ratio, SLVT share,
banned cells, the bank pins' hold buffers and clock slew, channels, the
drop's split, the dump registers in the west strip, the top's pins on their
edges in release 1.0's order, flat timing in both modes at every corner,
scan shift through all 19 chains, and the four-state reset. Release 1.0's
outline, partition places and pin positions do not apply to the derivative.

Metal-only revision in release 1.3
----------------------------------

Release 1.3 changes the function of the 800 MHz block in metal only, on the
spare cells of the spare base levels. The metal-only levels ``bet_part_meco``
and ``bet_top_meco`` implement the revision that the interface specification
gives in its section "Revision in release 1.3". The released RTL stays as it
is, so releases 1.0 to 1.2 keep building from it. The revision is a patch in
``eco/`` that ``make revision`` applies to a copy of the RTL, the reference
model, the testbench and the test cases.

The revision has two purposes. The sweeps halved the accumulators and the
read count but kept the peak syndrome weight, so a peak from long ago kept its
entry at the head of firmware's refresh list. A sweep now halves the peak as well. A full dump
is 8,192 beats, and the register ``DUMP_MASK`` lets firmware stream only the
partitions that it needs, 1,024 beats for each.

Peak decay
~~~~~~~~~~

Halving commutes with the maximum, since floor(max(a, b) / 2) equals
max(floor(a / 2), floor(b / 2)). An entry's peak is therefore the largest
weight reported to it, each divided by two for every sweep since its report
and rounded down. Without new reports a peak *P* falls to floor(*P* / 2^n)
after *n* sweeps, and the largest peak (65,535) reaches 0 after 16 sweeps,
about 335 ms at an interval of 2^24 cycles at 800 MHz. The age field stops
at 7, so it does not tell how far a peak has decayed.

Partition
~~~~~~~~~

The add stage of ``bet_update`` converts a value on the old epoch before its
own update, in each lane. The revision shifts bits 35:20 right by one in that
conversion, as for the accumulators. Every value that reaches the
add stage passes it: reports in the report lane, and the walker's write-back
and the dump reads in the background lane. Forwarded values carry their tag,
so each is converted once. The change lies outside the grade's define, so the
grade's RTL would take it too, but the grade is not part of release 1.3.

At gate level each converted peak bit *k* takes stored bit *k* + 1 in place
of bit *k* when the entry is on the old epoch and the pending operation is a
halving, 16 bits in each lane. The metal-only partition's patch is therefore
about 32 two-input selects at the converted peak bits, ahead of the maximum
and the background write data, with one select term per lane, and it leaves
the fan-in cones of the registers alone.

Top
~~~

``DUMP_MASK`` is eight flops named ``dump_mask`` in ``bet_regs``, reset to
0xFF and loaded by a write while ``DUMP_BUSY`` is low. The ``DUMP`` command
is gated with the OR of the mask. The dump sequence in ``bet_dump`` keeps its
one-hot partition select, request, grant count and states, and three of its
terms become combinational terms of the mask:

.. list-table::
   :header-rows: 1

   * - Step
     - Releases 1.0 to 1.2
     - Release 1.3
   * - Start
     - partition 0
     - lowest set bit of the mask (``mask_first``)
   * - Advance
     - the select shifted up by one
     - lowest set mask bit above the select (``mask_next``, from
       ``mask_above``)
   * - Last partition, for the stop and for ``dump_tlast``
     - bit 7 of the select
     - no set mask bit above the select (``select_last``)

With the mask at 0xFF the three terms equal the released ones for every
one-hot select, and the select is one-hot whenever the sequence runs, so the
released behaviour is kept cycle for cycle.

Size
~~~~

The revised RTL was synthesized once with the script and settings of release
1.0. The metal-only levels do not use these netlists for their layout, but
the counts give the size of the new logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, release 1.0
     - Cells, revised
     - Registers, release 1.0
     - Registers, revised
   * - ``bet_part``
     - 23,484
     - 23,461
     - 5,723
     - 5,723
   * - ``bet_top``
     - 30,315
     - 30,422
     - 9,545
     - 9,553

The partition's change only rewires the conversion, and its synthesis comes
to 23 cells fewer. The top gains its eight mask flops and about 100 cells of
mask, decode and read logic.

Verification
------------

The reference model predicts the table, the worst-page lists, the merged list
and the dump from a sequence of reports and commands. The self-checking
testbench drives the top's ports, replays the model's directed cases, keeps
its own scoreboard for timed traffic, and measures the throughput. The design
asserts the report-to-write latency inside each partition. Each finding of the
design review has the test or run named in the design review table.
