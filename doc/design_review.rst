Pisgah-BET design review
========================

The architecture plan was reviewed before design work by reviewers who had no
part in it and read only the requirements and the plan. A second reading of
the plan raised four more cases. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``+test=NAME``). Layout runs belong to
the first full pass through routing and sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both channels of a partition send every cycle. With two-entry skid
       buffers and a ready meaning "not full", a report waits for the arbiter
       and is written 8 to 9 cycles after its port handshake.
     - high
     - The partition grants its registered ready to at most one channel a
       cycle, and only to a channel with an announced report, so a report
       issues the cycle after it is taken and is written six cycles after it.
     - ``+test=burst`` (both channels saturated for 1,000 cycles, one channel,
       70% random load, throughput measured); the latency assertions
       ``report_written`` and ``report_from_port`` in ``bet_part`` on every run.
   * - 2
     - A register added in front of the SRAM write pins moves the write one
       edge later. Two reports to one entry four slots apart then lose an
       update.
     - high
     - The forwarding depth is derived from the read-to-write distance, three
       with the built pipeline, for both lanes and between them. No write-pin
       register is used.
     - ``+test=hazard`` (same-entry pairs at distances 1 to 6, within a channel,
       across channels and against background reads, with an SRAM model that
       returns X for a read and a write of one word at one edge); directed case
       ``forward_saturate`` in ``+test=cases``.
   * - 3
     - With sweeps decided per partition, a loaded partition holds one request
       and drops the next, and stays one halving behind an idle one.
     - high
     - Sweeps are decided at the top and sent to all partitions together; the
       top holds one request and drops and counts the rest. The walker keeps a
       word counter per bank.
     - ``+test=aging`` (channels 0 and 1 saturated, 14 and 15 idle, a short
       interval and five ticks, every partition compared).
   * - 4
     - Reports accepted before init ends read uninitialised data, and a clear
       in mid-burst leaves stale values.
     - high
     - Init is part of reset, and the slices accept nothing until the
       partition reports ready. A clear is an epoch toggle like a sweep.
     - ``+test=start`` with ``+sram_fill=ones`` and from a random start state
       (all 16 valids high at reset release, a report in the first cycle after
       init, a clear in mid-burst); directed case ``clear_refill``.
   * - 5
     - A new sweep toggles the one-bit epoch before the walker's last write
       commits, and that entry misses two halvings.
     - medium
     - A sweep ends only after its last write has committed and left the
       forwarding window, and the dump reader applies a pending halving.
     - ``+test=aging`` (shortest interval, held request, entry 1023 reads a
       quarter after two sweeps); directed case ``sweep_age``; assertion
       ``epoch_one_step`` in ``bet_part``.
   * - 6
     - A registered ``scan_en`` sits in a chain and breaks shift.
     - medium
     - ``clk``, ``scan_en`` and ``test_mode`` are buffered only.
     - Scan shift simulation through all 19 chains on the final netlists of
       both levels: passes, and fails with one scan input tied low (run record
       "Top through clock trunk, routing and sign-off").
   * - 7
     - 64 SRAMs at 2 mW over the die exceed the top's share of the drop with
       bumps at 50 um.
     - high
     - Bumps at 40 um per rail with rows over the bank strips, 1.6 um M8 and M9
       straps, and the limit shared as 0.7% and 1.8%.
     - Grid analysis with the planned sources while the top was laid out
       (2.91% with the first grid, 1.24% and 1.64% with the final one), then the
       sign-off drop check: 0.286% and 0.395% in the partition, 1.242% and
       1.638% at the top, and the IR split script's sums of 1.528% and 2.032%
       against 2.5% (run record "Top sign-off, whole run").
   * - 8
     - SRAM clock pins at the far end of the pin edge need about 32 um of wire
       from a leaf at the channel mouth.
     - high
     - Banks flipped so the clock pins face the logic; each SRAM clock pin gets
       its own leaf driver.
     - Floorplan check (orientation, every placed run). After the partition's
       clock tree every SRAM clock pin has its own leaf driver within about
       4 ps of its bank registers' mean arrival, with 23.6 ps of slew at the
       typical corner; flat insertion is 559.4 ps at the slow corner (run
       records "Partition through clock tree, routing and sign-off" and "Top
       through clock trunk, routing and sign-off").
   * - 9
     - Without a skew split the flat skew reaches 106 to 146 ps.
     - medium
     - 30 ps per level, 30 ps for matching the levels, 10 ps margin.
     - Flat timing script: skew of 38.3, 23.3 and 24.8 ps at the slow,
       typical and fast corners (run record "Top through clock trunk, routing
       and sign-off").
   * - 10
     - Hold buffers at 640 SRAM inputs per partition add thousands of cells
       after the tree and crowd the channel mouths.
     - medium
     - Size counted as placed, before the tree; rows kept at every channel
       mouth.
     - Cell counts at the first synthesis and as placed, recorded in the runs
       table; 1,543 hold buffers on 639 of the 640 SRAM inputs after repair,
       at most four on one input (run record "Partition through clock tree,
       routing and sign-off").
   * - 11
     - One tie cell per ``wmask_in`` pin overflows the pin channels.
     - medium
     - Each bank's ``wmask_in`` is tied on one net in the wrapper, and the flow
       gives each bank its own tie net.
     - Global route of the partition: 3,420 tracks of overflow over the bank
       row after the first pass, none at the end, and none at the channel
       mouths (run record "Partition through clock tree, routing and
       sign-off").

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - The top sends ``age_start``, sees the old ``sts_sweep`` still low for
       about three cycles, and sends ``clr_start``. The epoch toggles twice and
       the clear is lost.
     - high
     - Fixed. The top sets a busy flag when it sends either start and clears
       it only after every partition's ``sts_sweep`` has been seen high and
       then low.
     - ``+test=aging`` (a sweep, a held sweep and a clear written together; a
       clear sent right after a sweep ends; the table must read zero).
   * - 2
     - Port budgets against the ``clk`` pin leave ``rpt_ready`` about 75 ps
       after a 550 ps clock latency, and input hold needs hundreds of ps of
       delay.
     - medium
     - Wrong for this design. The port budgets count from the mean clock
       arrival at the port registers, so the insertion delay enters neither
       side.
     - Timing of ``rpt_ready`` and of report input hold on the routed top
       with its clock tree: +200.1 ps and +37.5 ps at the slow corner (run
       record "Report ports after the top's clock tree").
   * - 3
     - The arbiter grants on a valid that it saw before its own last grant
       took the channel's only report, and loses cycles.
     - high
     - Fixed. Each slice announces every report that enters it, and the
       arbiter grants only channels with an announced report that it has not
       yet taken. The slices hold four reports to cover the loop.
     - ``+test=burst`` (channel 0 always valid, channel 1 one report every
       five cycles, one report a cycle measured).
   * - 4
     - An empty worst-page list sends no beat and no ``wp_last``, and the merge
       waits for ever.
     - high
     - Fixed. Every snapshot stream has exactly ``TRACKER_DEPTH`` beats with
       ``wp_last`` on the last. A score of 0 is never listed, so an empty slot
       is score 0 and reads as not valid in the merged list.
     - ``+test=aging`` and directed case ``merge_mix`` (channels 14 and 15
       idle since reset, the merge completes and partition 7 lists nothing).

Speed grade at 900 MHz
----------------------

The grade's plan was read against its budgets and locked limits before it
was fixed, and its architecture changes were read once more by a reader given
only the requirements and the plan. That reading began before any RTL
changed; its findings came back once the prefix adders were written and
before the slice and merge changes. The first table holds the plan's
findings, the second those of the later reading.
Figures come from the grade's runs at 1,111 ps (run record "Speed grade at
900 MHz").

Plan findings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - G1
     - ``dump_tdata`` comes straight from its register, which stood in the
       spine in release 1.0, about 640 ps from the pin against the grade's
       573 ps.
     - high
     - Fixed. The registers on every dump pin and those that take
       ``dump_tready`` (74 in all) are fenced in the west strip beside the
       pins, with their port buffers.
     - Slack of every dump port at the slow corner: placed with ideal clocks,
       and at sign-off of the routed top (``dump_tdata`` +287.7 ps,
       ``dump_tready`` +41.6 ps on the first routed grade top). The strip
       check fails when one of the registers leaves the strip.
   * - G2
     - The forwarding loop's 13-full-adder ripple chain reads -113 ps at
       1,111 ps, and neither the registered compares nor cell flavour can
       help.
     - medium
     - Fixed. A Kogge-Stone saturating adder of allowed cells, saturating on
       its group carry, for the corrected-bit and iteration sums.
     - Placed partition at 1,111 ps before and after: bank write registers
       +138.2 to +211.7 ps, write stage +202.6 to +312.1 ps. Same-entry runs
       of the locked bench (``+test=hazard``, case ``forward_saturate``), and
       the equivalence proof of the grade's netlist against its RTL.
   * - G3
     - A grade configuration that includes the base limits binds ``clk`` in
       ``func`` to 1.25 ns.
     - medium
     - Fixed. Locked grade limits, included by the grade's configurations;
       budgets that follow the period are written as shares of it.
     - A copy of the partition's grade configuration that includes the base
       limits fails the lock check (``--only lock``).
   * - G4
     - A register stage on the report crossing gives a lone channel 4 reports
       in 5 cycles.
     - medium
     - Not taken. The crossing keeps its three-cycle loop; the slices'
       valid pin was taken off the data path instead.
     - ``+test=burst`` and the burst rate (1.000 reports a cycle in steady
       state) on the grade's RTL.
   * - G5
     - At 2.25 mW per SRAM the top's VSS drop grows from 1.639% to about
       1.84%, over its 1.8% share.
     - low
     - Fixed. Three M9 straps of each rail under every bump column in place
       of two, on the same bumps.
     - Sign-off ir at both grade levels and the drop's split.

Findings of the grade's reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - Sign-off counts the launch register's insertion delay against the
       573 ps of a dump output, which leaves about 23 ps after a 550 ps leaf.
       ``rpt_ready`` has the same shape.
     - high
     - Wrong for this design. The port budgets count from the mean clock
       arrival at the top's registers, so a launch register enters only with
       its offset from that mean. The budgets of ``rpt_ready`` and
       ``dump_tready`` are in the locked limits and the interface
       specification.
     - Sign-off slack of every dump and report port at the slow corner
       (``rpt_ready`` +148.5 ps, ``dump_tdata`` +287.7 ps on the first routed
       grade top).
   * - 2
     - Only the partition's limits count 2.25 mW per SRAM, so the top's drop
       would leave out 16 mW.
     - high
     - Wrong for this design. The top's drop takes each partition's power
       from the partition's own sign-off report, which counts the SRAMs at
       2.25 mW.
     - Sign-off ir at both grade levels and the drop's split.
   * - 3
     - A 14-bit prefix adder leaves the six upper bits of the 20-bit sum to a
       ripple, and the loop also holds the syndrome maximum, the iteration
       sum, the halving and the forward select.
     - high
     - The adder spans all 20 bits, and its carry out is the word's group
       generate. The iteration sum takes the same adder at 16 bits. The other
       operators are left to synthesis and timed.
     - The partition's paths to the bank write registers and the write
       stage, placed and signed off; the grade partition's worst path lies
       in the tracker, not in the loop.
   * - 4
     - A longer latency that the grade allows would need forwarding cases that
       the locked bench lacks, and a changed port latency would fail it.
     - medium
     - No latency seen at a port changes: reports are written six cycles
       after the partition port, and the merge takes one entry every two
       cycles. The locked bench applies unchanged.
     - The project's bench on the grade's RTL, 10 of 10 runs, and sign-off's
       bench and gate runs of both grade levels.
   * - 5
     - The plan's top table gives two-entry slices, the grade's section
       four-entry ones, and a plain valid and ready could take a stage.
     - medium
     - The slices hold four reports behind a registered ready, as the
       interface specification states. The grade adds no stage there.
     - ``+test=burst`` and the burst rate of 1.000 reports a cycle in steady
       state.
   * - 6
     - Every path under 113 ps of slack at 1,250 ps fails at 1,111 ps, and
       only two are named.
     - medium
     - The worst paths of both levels at 1,111 ps were read by group after
       each placement and routing, and cured where they missed.
     - Run record "Speed grade at 900 MHz".
   * - 7
     - Cells instantiated by name and hold repair could bring banned cells
       back, and the frozen corners lack the scaled capacitance.
     - medium
     - The grade's configurations take the updated kit's Liberty and
       extraction rules, and its banned cells are dont-use from synthesis on.
     - No banned instance in either grade layout (banned-cell count).
   * - 8
     - A grade named ``bet_top_900`` in its netlist would break the chip's
       instance, and grade edits to shared sources would change release 1.0.
     - medium
     - Module, macro, clock and port names are release 1.0's. The grade's
       RTL differences sit behind the define ``BET_GRADE_900``, which only
       the grade's configurations set. ``TRACKER_DEPTH`` stays 64.
     - Both release 1.0 netlists synthesized byte-identical; the top's pins,
       their order, the outline and the partitions compared with release
       1.0's (sign-off frozen and the frozen-layout check).
   * - 9
     - With the outline fixed, growth at 1,111 ps raises the starting
       utilization over 54%.
     - medium
     - The partition keeps release 1.0's outline. Its starting utilization
       is 54.5%; the updated kit's dont-use cells add about 50 um2 and the
       prefix adders about 21 um2 to the 4,041 um2 of release 1.0.
     - Utilization check of the grade's floorplan.
   * - 10
     - ``AGE_INTERVAL`` counts core cycles, so a setting ages faster at
       900 MHz, and chain-end budgets follow each mode's own period.
     - low
     - The interface specification states the interval's time at both
       clocks. Chain-end budgets are 40% of each mode's own period.
     - The sdc check of both grade levels.

Compact derivative at 70% utilization
-------------------------------------

The derivative's plan came with five findings (C1 to C5). Its architecture
changes were then read by a reader given only the requirements and the plan.
That reading began before the first compact floorplan and came back once the
partition had first been routed, so its findings were answered on the runs
that followed. Figures come from the derivative's runs at 1,250 ps (run
record "Compact derivative at 70% utilization").

Plan findings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - Two bank rows with their registers to the south can't be routed: all
       1,176 bank nets would cross the lower row's south edge on M3 and M5.
     - high
     - Not needed. The single north row routed, so neither two-row form was
       built; a second row would take the strip between the rows.
     - Global route of the compact partition after the trial tree, with the
       overflow by region and the congestion map (final overflow 0), and its
       detailed route (no marker).
   * - C2
     - The single row was to be judged before its mouths hold the SRAM leaf
       drivers and the hold buffers.
     - high
     - Fixed. The row was judged at the route stage's global route after the
       clock stage, which built the tree, the 16 leaf drivers and hold repair
       at every corner (1,440 hold buffers on 639 bank input nets).
     - Overflow by round and region before and after the tree, and the hold
       buffer count, in the run record.
   * - C3
     - The spine's headroom was overstated.
     - low
     - The spine stays at 27 um; the top is 343.062 by 268.650 um (92,164
       um2).
     - Sign-off's goal on die area at the compact top.
   * - C4
     - The outline's ratio was left unclear.
     - low
     - Fixed. The outline, margins included, is 1:1.5: 79.218 by 118.800 um
       (9,411 um2). The floorplan check reads the outline's ratio for the
       derivative.
     - Floorplan and utilization checks of the compact partition (70.1%).
   * - C5
     - The drop was scaled by the die's area, not the logic's, and the early
       grid analysis could not tell one grid from another.
     - medium
     - Fixed. The analysis takes each partition's current at its pin
       middles as sign-off does and reads two grids that differ (three and
       two M9 straps, 40 and 30 um). The pitch was chosen at 35 um from the
       compact top placed at 30, 35, 40 and 45 um.
     - Run records "Early grid analysis" and "Compact derivative at 70%
       utilization"; sign-off ir at both compact levels and the IR split
       check.

Findings of the derivative's reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R1
     - The plan's release 1.0 figures cannot be derived from the plan and
       requirements, and its Floorplan section gives smaller ones.
     - medium
     - The derivative's outline is derived from its own first synthesis, not
       from the plan's figures. Release 1.0's as-built outline and die are in
       the specification's Floorplan section and the run records.
     - Floorplan log and utilization check of the compact partition.
   * - R2
     - The partition's goal leaves about 0.8% of headroom over the plan's
       outline, and the area may come out larger after a new synthesis.
     - medium
     - The outline is taken at 70% of the first synthesis's area: 9,411 um2,
       189 um2 under the goal.
     - Sign-off's goal on die area, utilization check.
   * - R3
     - The spine would be over 70% full at 27 um.
     - medium
     - Read at placement: about 5,930 um2 of the top's cells in a 27 by 343
       um spine, about 64%. The global route closed with no overflow, so the
       spine was not grown.
     - Top placement and global route in the run record.
   * - R4
     - The 7 um strip between two bank rows is not sized for the bank
       registers, read multiplexer, hold buffers and leaf drivers.
     - medium
     - Not applicable: the single row routed and no strip was built.
     - Global route of the single row.
   * - R5
     - The compact limits start from the base levels', which use the
       installed kit.
     - medium
     - The compact configurations take the updated kit's Liberty and scaled
       extraction rules as their corners, with the banned cells dont-use, and
       freeze nothing; the 70% is held by the project's own check.
     - No banned instance in either compact layout; utilization check.
   * - R6
     - The requirements give 54% starting utilization.
     - medium
     - The 70% and the outline goals belong to the derivative, whose locked
       limits carry them; release 1.0's levels keep 54%.
     - Lock check of every level.
   * - R7
     - At 35 um the top's drop would leave 0.04 to 0.11 points under the
       1.8% share, and only VSS was estimated.
     - medium
     - Both rails were read at four pitches. At 35 um the analysis reads
       1.448% and 1.439%.
     - Early grid analysis in the run record; sign-off ir at the compact
       top.
   * - R8
     - The pads' clearance at 33 to 35 um is not stated.
     - low
     - Open. The feed points put the two rails' 16 um pads 17.5 um apart
       along a row, 1.5 um between pads; the chip's bump rules are not
       given, and a staggered map was not analysed.
     - None.
   * - R9
     - The single-row trial has no pass criterion.
     - low
     - The criterion was no overflow in the final global route, then no
       marker after detailed routing.
     - Global route and detailed route of the compact partition.
   * - R10
     - No timing margin is derived for the denser partition.
     - low
     - The loop and bank paths were read at the first placement (bank write
       registers +109.3 ps, write stage +177.4 ps), so the grade's prefix
       adders were not taken.
     - ``make compact-paths``; sign-off slack at both compact levels.

Spare cells and a metal-only change
-----------------------------------

The plan for the spare base and the metal-only revision came with five
findings (M1 to M5). Figures come from the spare and metal-only runs at
1,250 ps (run records "Spare base", "Staggered bump map" and "Metal-only
revision").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - M1
     - M1 could not be held while the base routes signal wires on M1.
     - high
     - Fixed. The spare base routes every signal net again from M2 with
       placement kept, and sign-off reads no M1 wire at either spare level.
       Sign-off's frozen check counts a V1 via onto an M1 pin as an M1
       change, so the spare outputs get a via in the base (one top output
       with no clear point is left without one and out of use) and the
       metal-only route lands each touched pin on its base via, the lone
       drivers' vias included: the frozen check with M1 held passes at
       both metal-only levels.
     - Sign-off's ``wire_length_M1_um`` of 0.0 at both spare levels; the
       frozen check of both metal-only levels with M1 held (0 changes);
       the layer-by-layer mask comparison (V1 equal at both levels).
   * - M2
     - A staggered map on the released tops loses a rail's rows over the
       bank strips.
     - high
     - Fixed. The released maps stay as signed off. The new tops keep VSS
       on the released rows and put VDD on the offset rows and one row at
       each die edge: closest centres 24.38 um, no pad over the die's edge,
       nine pads of each rail over each bank strip.
     - Pad-spacing check (fails on the released, grade and compact maps);
       early grid analysis at signed-off partition power (VDD 1.312%, VSS
       1.746%); sign-off ir of ``bet_top_spare`` (1.239% and 1.644%).
   * - M3
     - The partition patch might not fit the spares or the loop's timing.
     - high
     - Fixed in the partition. Groups twice as dense over the update
       pipeline and the tracker (59 groups, 2.90% of the cells); the cut
       found by proof at each lane's 16 converted peak bits and the stale
       and pending-zero terms; 48 spare cells, no new load on the epoch
       compare (+26.4 ps), no base cell moved or resized. Sign-off setup
       +24.2 ps against +26.7 ps in the spare base. The top's patch,
       written by its generator from the spare top's placement, took
       eleven built forms: the spine's spare drivers between the register
       block and the dump sequence are few, so the mask register's write
       and read-back runs take repeaters placed by reach, XOR2, XNOR2 and
       OA22 spares among them. Sign-off setup +44.8 ps at the top.
     - Slack of the changed paths before mapping and after routing; the
       patch's cell count; the netlist proof against the revised RTL.
   * - M4
     - The released cases fail on the revised RTL.
     - medium
     - Fixed. The patched model writes every case's expected beats again
       in the copy, and 1,622 beats changed (evict_halve 572, halve_drain
       544, sweep_age 506, the others none). No case was dropped.
     - The changed-beat list of ``make revision``; sign-off's bench check
       on the revised copy at both metal-only levels.
   * - M5
     - The top's proof could not pair the mask registers.
     - low
     - Fixed. The eight spare flops that the patch takes are renamed to
       the revised synthesis's register names (``u_regs.dump_mask[0..7]``).
     - Sign-off's equiv and rtl checks of ``bet_top_meco`` (pass); the
       project's miter with 9,553 registers paired.
