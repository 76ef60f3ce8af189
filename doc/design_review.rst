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
