Pisgah-BET interface
====================

Pisgah-BET takes one 48-bit report a cycle from each of the sixteen LDPC
decoder channels, adds it into a table of 1,024 entries per partition, keeps
a list of the worst entries, and lets firmware read the lists over APB and
stream the whole table to DMA. This document specifies everything that is
seen at the ports of ``bet_top`` and of the hardened partition ``bet_part``:
formats, handshakes, registers, resets, and the outcome wherever two requests
meet on one entry, bank or resource. All cycle counts are in ``clk`` cycles
unless they name ``apb_pclk``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TRACKER_DEPTH``
     - 64 (16 to 64 accepted)
     - Entries in each partition's worst-page list and in the merged list.
       It is set in one header that both levels include.
   * - Partitions
     - 8
     - Partition ``p`` serves channels ``2p`` and ``2p+1``.
   * - Entries per partition
     - 1,024
     - Entry ``i`` is held in bank ``i[2:0]``, word ``i[9:3]``.

Report word
-----------

Each channel carries one report word a transfer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Table index within the channel's partition (0 to 1023)
   * - 23:10
     - Corrected-bit count
   * - 39:24
     - Syndrome weight
   * - 47:40
     - Iteration count

Channel ``c`` uses ``rpt_data[48c+47:48c]``, ``rpt_valid[c]`` and
``rpt_ready[c]`` at the top, and its reports update the table of partition
``c/2``. Both channels of a partition address the same table.

Table entry
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update by a report
     - Aging sweep
     - Clear
   * - 19:0
     - Accumulated corrected bits
     - saturating add of the corrected-bit count, at 1,048,575
     - halved (shift right by one)
     - zero
   * - 35:20
     - Peak syndrome weight
     - maximum of the stored and reported weight
     - kept
     - zero
   * - 51:36
     - Accumulated iterations
     - saturating add of the iteration count, at 65,535
     - halved
     - zero
   * - 59:52
     - Read count
     - saturating increment, at 255
     - halved
     - zero
   * - 62:60
     - Age (sweeps since the last report)
     - cleared to 0
     - saturating increment, at 7
     - zero
   * - 63
     - Epoch tag
     - set to the current epoch
     - set to the current epoch
     - set to the current epoch

The epoch tag is internal. It is read as 0 in every dump beat. After reset
every entry is zero.

The saturating adds, the maximum and the saturating increment do not depend
on the order of reports, so between two sweeps or clears the table holds the
same values whatever order the reports of a partition take.

Aging sweep and clear
~~~~~~~~~~~~~~~~~~~~~

A sweep halves every entry of every partition at one instant, and a clear
zeroes every entry at one instant, as the table columns above give. Each
partition keeps a one-bit epoch. A sweep or a clear toggles it and records
the pending operation (halve or zero). An entry whose tag differs from the
current epoch is read as if the pending operation had already been applied:
a report first applies it and then adds, a dump read applies it before the
beat is sent, and the background walker writes the converted value back to
every entry still on the old epoch. A partition takes no new sweep or clear
until the walker has converted all 1,024 entries and its last write has left
the forwarding window.

Worst-page list
---------------

Each partition keeps a list of up to ``TRACKER_DEPTH`` entries, ordered by
accumulated corrected bits, largest first. Every report updates it with the
entry's new accumulated value (its score).

* An index already listed takes its new score and moves ahead of every listed
  entry whose score is lower. Among equal scores the entry that reached that
  score first stays ahead, and an entry whose score does not change keeps its
  place.
* An index not listed enters if its score is larger than the smallest listed
  score (an empty slot counts as score 0), and the last listed entry leaves,
  which among equal smallest scores is the one that reached that score last.
* A score of 0 is never listed. Empty slots stand at the end of the list with
  index 0 and score 0.
* A sweep halves every listed score in the cycle that the epoch toggles. The
  order is kept, and an entry halved to 0 becomes an empty slot.
* A clear empties the list in the cycle that the epoch toggles.

The list therefore always holds the ``TRACKER_DEPTH`` largest non-zero scores
of the partition's table. Where scores tie at the last place, which of the
tied entries is listed depends on the order of the reports.

A merge copies all eight lists at one cycle and merges them into the chip-wide
list of ``TRACKER_DEPTH`` entries, largest first, each tagged with its
partition. Among equal scores the lower partition number comes first, and
within one partition the partition's own order is kept. Empty slots (score 0)
stand at the end.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz (100 MHz in shift mode)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, passed through a two-stage synchronizer
   * - ``rpt_valid``
     - in
     - 16
     - ``clk``
     - Report valid, one bit a channel
   * - ``rpt_data``
     - in
     - 768
     - ``clk``
     - Report words, channel ``c`` at bits ``48c+47:48c``
   * - ``rpt_ready``
     - out
     - 16
     - ``clk``
     - Report ready, one bit a channel
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Transfer end and error
   * - ``dump_tvalid``, ``dump_tlast``
     - out
     - 1
     - ``clk``
     - AXI4-Stream valid and last
   * - ``dump_tdata``
     - out
     - 64
     - ``clk``
     - AXI4-Stream data
   * - ``dump_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable, test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     -
     - Scan chain ends

Report ports
~~~~~~~~~~~~

Each channel is a valid/ready handshake. A report transfers in a cycle in
which ``rpt_valid[c]`` and ``rpt_ready[c]`` are both high at the rising edge
of ``clk``. ``rpt_ready[c]`` does not depend on ``rpt_valid[c]``. The source
holds the report and its valid until it transfers. ``rpt_ready`` is low during
reset and the table initialisation that follows it.

Each channel has a four-entry register slice in the spine, so a channel takes
up to four reports before its partition takes the first. Under a burst every
partition takes one report a cycle: a burst on one channel gets every cycle,
and a burst on both channels of a partition gets every cycle, shared between
them in turn. A report that has transferred at the top port is never dropped,
except by ``rst_n``.

Dump port
~~~~~~~~~

The dump port is an AXI4-Stream master with ``TDATA``, ``TVALID``, ``TREADY``
and ``TLAST`` only. A dump sends 8,192 beats: partition 0 entries 0 to 1023,
then partition 1, and so on to partition 7. ``dump_tlast`` is high on the
last beat (partition 7, entry 1023) only. Each beat is one table entry in the
table format, with any pending sweep or clear applied and bit 63 at 0. The
dump is not a snapshot: each beat shows the entry as it stood when the
partition read it. The partition reads an entry only while the port's
buffer has room for it, so a slow ``dump_tready`` never drops a beat. Once
``dump_tvalid`` is high it stays high, with the same data, until the beat
transfers.

The dump has no fixed rate. With ``dump_tready`` high, an idle block sends
about 0.72 beats a cycle. After the first beat, ``dump_tvalid`` is low for at
most 100 cycles in a row while no report is taken. While reports are taken,
each dump read waits for a background slot in which no report reads its bank,
and a running sweep or clear takes turns with it. The gaps therefore grow as
reports crowd that bank and have no bound, and a burst whose reports all
address one bank holds the dump reads of that bank until it ends.

APB
~~~

The slave follows AMBA APB with ``PREADY`` and ``PSLVERR``, without
``PPROT`` and ``PSTRB``. Registers are 32 bits wide and word addressed.
An access to a register in the ``clk`` domain takes a few ``apb_pclk``
cycles, with ``apb_pready`` low until the crossing returns. An address that
maps to no register reads 0, ignores writes and ends without error. A write
to a read-only register is ignored and ends without error. While the core
domain is in reset, every access ends in its first access cycle, without wait
states, with ``apb_pslverr`` high and ``apb_prdata`` at 0, and changes
nothing.

The slave starts an access in each setup phase, when ``apb_psel`` rises or in
the cycle after a transfer ends with ``apb_psel`` still high. It answers no
earlier than the next cycle, which the protocol makes the access phase. It
therefore never reads ``apb_penable``, and a protocol assertion checks only
that ``apb_penable`` is never high without ``apb_psel``.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x424554xx
     - 31:8 the constant 0x424554, 7:0 ``TRACKER_DEPTH``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``AGE_EN``, the aging timer runs while set; other bits read 0
   * - 0x008
     - ``CMD``
     - WO, reads 0
     - 0
     - Write 1 to request: 0 ``SWEEP``, 1 ``CLEAR``, 2 ``MERGE``, 3 ``DUMP``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 ``INIT_DONE``, 1 ``SWEEP_BUSY``, 2 ``SWEEP_HELD``, 3 ``CLEAR_BUSY``,
       4 ``MERGE_BUSY``, 5 ``MERGE_DONE``, 6 ``DUMP_BUSY``
   * - 0x010
     - ``AGE_INTERVAL``
     - RW
     - 0
     - 31:0 cycles of ``clk`` between timer sweep requests
   * - 0x014
     - ``SWEEP_COUNT``
     - RO
     - 0
     - 31:0 sweeps started, wrapping
   * - 0x018
     - ``SWEEP_DROPPED``
     - RO
     - 0
     - 31:0 sweep requests dropped, saturating at 0xFFFFFFFF
   * - 0x100 + 8k
     - ``MERGE_ENTRY[k]``
     - RO
     - 0
     - 31 ``VALID`` (score not zero), 12:10 partition, 9:0 index
   * - 0x104 + 8k
     - ``MERGE_SCORE[k]``
     - RO
     - 0
     - 19:0 score (accumulated corrected bits)

``k`` runs from 0 to ``TRACKER_DEPTH`` - 1, largest first. Entries beyond the
depth read 0.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - High while
   * - ``INIT_DONE``
     - every partition has finished its table initialisation after reset
   * - ``SWEEP_BUSY``
     - a sweep has been sent to the partitions and not yet finished in all of
       them
   * - ``SWEEP_HELD``
     - one sweep request waits behind a running sweep or clear, or for
       ``INIT_DONE``
   * - ``CLEAR_BUSY``
     - a clear has been requested and not yet finished in all partitions
   * - ``MERGE_BUSY``
     - a merge has been requested and the merged list is not yet complete
   * - ``MERGE_DONE``
     - a merge has completed since reset and no merge is running; the merged
       list is then stable
   * - ``DUMP_BUSY``
     - a dump has been requested and its last beat has not yet transferred

Commands
~~~~~~~~

Every command waits until ``INIT_DONE`` is high. The status bit of a command
(``SWEEP_BUSY`` or ``SWEEP_HELD``, ``CLEAR_BUSY``, ``MERGE_BUSY``,
``DUMP_BUSY``) is already high when the APB write of ``CMD`` completes, so a
``STATUS`` read after it never misses the command. Empty slots of the merged
list read as all zero.

``SWEEP`` and the aging timer both make a sweep request. While ``AGE_EN`` is
set, the timer makes a request every ``AGE_INTERVAL`` cycles; writing
``CTRL`` or ``AGE_INTERVAL`` restarts its count, and an interval of 0 makes
no request. A request is sent at once to all partitions together if no sweep
or clear is running or waiting. Otherwise the first such request is held
(``SWEEP_HELD``), and each further one is dropped and counted in
``SWEEP_DROPPED``. The held request is sent when the running sweep or clear
has finished in every partition.

``AGE_INTERVAL`` counts ``clk`` cycles, so firmware sets it from the core
clock: an interval of 2^24 cycles lasts 20.97 ms at 800 MHz and 18.64 ms in
the 900 MHz grade.

``CLEAR`` empties the worst-page lists and zeroes every table. It waits for a
running sweep to finish, and is sent before a held sweep. A ``CMD`` write that
sets both ``SWEEP`` and ``CLEAR`` sends the clear and holds the sweep. A
``CLEAR`` written while one is running or waiting is ignored. The merged list
is not changed by a clear.

The top sends a sweep or a clear only when no earlier one is running: after it
sends either, it waits until it has seen every partition's sweep status rise
and fall again before it sends the next. The partitions are therefore halved
the same number of times, and a sweep and a clear never overlap.

``MERGE`` copies the eight partition lists at one cycle and rebuilds the
merged list, which reads as it was until ``MERGE_BUSY`` falls. ``MERGE_BUSY``
rises in the cycle after the write is executed. The lists are copied
(``wp_req``) one cycle later, or in the cycle after ``INIT_DONE`` rises for a
``MERGE`` written before it, and ``MERGE_BUSY`` falls 133 cycles after the
copy. A ``MERGE`` written while one is running is ignored.

``DUMP`` starts a dump on the dump port. A ``DUMP`` written while one is
running is ignored.

A sweep takes 1,024 background slots in each partition. ``SWEEP_BUSY``
rises in the cycle after the ``SWEEP`` write is executed. On an idle block it
stays high for 1,036 cycles. Under a burst on every channel with indices
spread over the banks, and no dump running, a background slot comes once in
sixteen cycles and it stays high for 16,390 to 16,430 cycles. Reports that
crowd one bank hold it longer, as Where requests meet gives. The shortest
useful aging interval is longer than a sweep under full load. A shorter
interval does no harm: requests are held or dropped as above and counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two reports to one entry
     - Both are added, in any order, with the same table result. The
       forwarding holds for any spacing, including back-to-back cycles and
       the two channels of one partition.
   * - Report and sweep on one entry
     - A report that transfers at the top port while ``SWEEP_BUSY`` is high
       counts after the halving. For one that transfers before ``SWEEP_BUSY``
       rises the order is free.
   * - Report and clear on one entry
     - A report that transfers at the top port while ``CLEAR_BUSY`` is high
       and ``SWEEP_BUSY`` is low counts after the clear. For one that
       transfers before the command the order is free.
   * - Report and dump read on one entry
     - The beat shows the report or not, in the order that the partition
       took them. The order is free as seen from the ports.
   * - Sweep and dump, clear and dump
     - The dump goes on. Beats read after the epoch toggles show the halved or
       zeroed entry, earlier beats the entry before it.
   * - Sweep and clear
     - Never overlap, as ``Commands`` gives.
   * - Sweep or clear and merge
     - The merged list is the lists as copied at the merge's start. A later
       sweep or clear does not change it.
   * - Report and merge
     - The merged list holds every report that transfers at a top port before
       ``apb_psel`` rises for the ``MERGE`` write, and none that transfers
       after that write completes. For one in between the order is free.
   * - Dump and merge
     - Independent; both run together.
   * - Merge and merge, dump and dump, clear and clear
     - The second command is ignored while the first runs.
   * - Background work and reports in one bank
     - Reports are never delayed. Aging, clear and dump reads use only bank
       slots that no report reads, at most one slot in sixteen while any report
       has been taken in the last sixteen cycles. A burst whose reports all
       address one bank holds the walker and the dump reads of that bank until
       the burst ends, so a sweep, a clear or a dump beat then waits with it.

Latency
~~~~~~~

A report taken by a partition in cycle 0 at its port is written to the table
at the end of cycle 5, so the table holds it after six cycles. The limit is
seven. Through the top, a report that transfers at a top port in cycle 0 is
taken by its partition in cycle 3 at the earliest and in cycle 7 at the
latest.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - What it leaves
   * - ``rst_n``
     - four ``apb_pclk`` cycles and four ``clk`` cycles
     - every ``clk`` register of the top and the partitions: register file,
       aging timer, slices (reports waiting in them are lost), merge, dump
       (``dump_tvalid`` falls), trackers, epochs; then each partition writes
       zero to its whole table in 128 cycles
     - the ``apb_pclk`` domain, except that an APB access in flight ends with
       ``apb_pslverr``
   * - ``apb_presetn``
     - three ``apb_pclk`` cycles
     - the APB slave and its side of the crossing; ``apb_pready`` is low while
       it is in reset
     - every ``clk`` register. An access in flight when ``apb_presetn`` falls
       may or may not take effect.

Each reset pin is sampled by a two-stage synchronizer in its own domain.
``rst_n`` is an input of the ``clk`` domain, which changes within its input
delay after a rising edge of ``clk``, so the core domain enters reset two
cycles after it falls and leaves reset two cycles after it rises.
``apb_presetn`` is asynchronous, and the APB side enters and leaves reset two
or three ``apb_pclk`` cycles after it changes. The domain's clock must run
while its reset is low. ``rpt_ready`` and ``dump_tvalid`` are also held low
directly by ``rst_n``, and ``apb_pready`` and ``apb_pslverr`` by
``apb_presetn``, which also resets the APB master. No transfer therefore
completes at a port at a clock edge at which its reset pin is low, and a dump
that is cut ends without ``dump_tlast``. Each reset may be asserted alone, or
with the other in any order.

After ``rst_n`` rises:

* The core logic leaves reset two ``clk`` cycles later and the partitions
  one cycle after that. Each partition then initialises its table for 128
  cycles and raises its ready status. ``rpt_ready`` rises on all sixteen
  channels in one cycle, in the second cycle after that, and ``INIT_DONE``
  with it, so that a report held valid from the first cycle transfers at the
  136th rising edge of ``clk`` after ``rst_n`` rises.
* An APB access that starts within four ``apb_pclk`` cycles of ``rst_n``
  rising may still end with ``apb_pslverr`` and no effect. Every later access
  ends normally. A command written before ``INIT_DONE`` waits for it.
* ``dump_tvalid`` is low until a dump is requested.

After ``apb_presetn`` rises, the APB side leaves reset two or three
``apb_pclk`` cycles later. An access that starts in the first cycle waits with
``apb_pready`` low until then and ends normally.

Partition ports
---------------

These ports join the top to each partition. Every input and output of the
partition is registered at its edge, except ``clk``, ``scan_en`` and
``test_mode``, which are buffered only, and the scan chain ends. The streams
between the levels are therefore credit based: a one-cycle pulse asks, and a
one-cycle pulse answers some cycles later, so that no handshake has to be
seen in the cycle in which it is made.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, active low
   * - ``rpt_valid``
     - in
     - 2
     - One pulse for each report that enters the channel's slice
   * - ``rpt_data``
     - in
     - 96
     - The oldest report of each channel's slice
   * - ``rpt_ready``
     - out
     - 2
     - One pulse takes the oldest report of that channel's slice
   * - ``age_start``, ``clr_start``
     - in
     - 1
     - One-cycle sweep and clear requests
   * - ``wp_req``
     - in
     - 1
     - Copy the list into the snapshot and restart its stream
   * - ``wp_ready``
     - in
     - 1
     - One pulse grants one beat of the snapshot stream
   * - ``wp_valid``, ``wp_last``
     - out
     - 1
     - One pulse a beat; last marks beat ``TRACKER_DEPTH``
   * - ``wp_data``
     - out
     - 30
     - 29:20 index, 19:0 score
   * - ``dmp_req``
     - in
     - 1
     - Restart the table stream at entry 0
   * - ``dmp_ready``
     - in
     - 1
     - One pulse grants one beat of the table stream
   * - ``dmp_valid``, ``dmp_last``
     - out
     - 1
     - One pulse a beat; last marks entry 1023
   * - ``dmp_data``
     - out
     - 64
     - The entry, as on the dump port
   * - ``sts_ready``
     - out
     - 1
     - Reset and table initialisation have finished
   * - ``sts_sweep``
     - out
     - 1
     - A sweep or clear is under way
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chain ends

Report transfer
~~~~~~~~~~~~~~~

The top raises ``rpt_valid[c]`` for one cycle for each report that enters the
slice of channel ``c``. The partition counts these announcements, and raises
``rpt_ready[c]`` for one cycle only while it has counted more reports for
that channel than it has taken. In a cycle in which ``rpt_ready[c]`` is high,
``rpt_data`` carries the slice's oldest report, the partition takes it, and
the slice drops it. The partition raises at most one of the two ready bits in
a cycle, in turn between the channels that have reports waiting, so it never
asks for a report that is not there and it takes one report every cycle while
either channel has one waiting. The announcement reaches the partition's
counter two cycles after the report enters the slice, and the ready pulse
reaches the slice one cycle after the count, so a report that enters an empty
slice in cycle 0 is taken in cycle 3. The four-entry slice covers this loop.

The partition takes no report during reset and initialisation. The top's
slices accept none until the partition's ``sts_ready`` is high.

Sweep and clear requests
~~~~~~~~~~~~~~~~~~~~~~~~

``age_start`` and ``clr_start`` are one-cycle pulses sent to all partitions in
the same cycle, never together. ``sts_sweep`` rises within three cycles of
the pulse and falls when the walker has finished. A partition ignores a
request that comes while ``sts_sweep`` is high or ``sts_ready`` is low.

Snapshot and table streams
~~~~~~~~~~~~~~~~~~~~~~~~~~

``wp_req`` copies the live list into the snapshot and discards the rest of an
earlier snapshot stream and its grants. The stream then has exactly
``TRACKER_DEPTH`` beats, largest first, empty slots last with index 0 and
score 0, and
``wp_last`` on the final beat. The partition sends one beat for each
``wp_ready`` pulse, two to four cycles after it.

A grant that arrives in the same cycle as ``wp_req`` counts for the new
stream. The snapshot holds every report that the partition took five or more
cycles before ``wp_req``, and none taken later than that.

``dmp_req`` restarts the table stream at entry 0 and discards earlier grants.
A grant in the same cycle as ``dmp_req`` counts for the new stream, and beats
of reads issued before the restart are not sent.
The stream has 1,024 beats, entry 0 first, with ``dmp_last`` on entry 1023.
For each ``dmp_ready`` pulse the partition issues one read into its
background lane and sends the beat when the read returns. The read waits for
a background slot in which no report reads its bank, and a running sweep or
clear takes turns with it, so under reports a beat has no bound on its
delay.

A beat in the cycle right after ``wp_req`` or ``dmp_req`` was decided before
the request and still belongs to the earlier stream. Every later beat belongs
to the new stream, and grants of the earlier stream that are unanswered by
then are discarded. The top's merge and dump wait for every grant to return
before they request again, so the top never sees such a beat.

The top grants no more beats than its buffer holds, so neither stream needs
to be stalled inside the partition.

Scan
----

All flops except the reset synchronizers' are mux-scan flops with a
synchronous reset. In shift mode ``scan_en`` and ``test_mode`` are 1, both
clocks run at 100 MHz, and each chain shifts one bit a cycle from
``scan_in`` to ``scan_out``. ``test_mode`` holds every clock gate open and
takes the reset synchronizers out of the path, so that ``rst_n`` and
``apb_presetn`` act directly.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 15
     - ``clk``
     - chains 0 and 1 of partition ``c/2``: chain ``c`` is partition ``c/2``'s
       chain ``c%2``
   * - 16, 17
     - ``clk``
     - the top's ``clk`` registers
   * - 18
     - ``apb_pclk``
     - the top's ``apb_pclk`` registers

Revision in release 1.3
-----------------------

The sections above describe releases 1.0 to 1.2. The metal-only levels of
release 1.3 (``bet_part_meco`` and ``bet_top_meco``) implement a revision of
that behaviour with two changes: a sweep halves the peak syndrome weight, and
the register ``DUMP_MASK`` selects the partitions that a dump streams.
Everything that this section does not name is as released. With
``DUMP_MASK`` at its reset value every port and register behaves exactly as
in release 1.2, except that address 0x01C reads 0xFF and that a sweep halves
the peak.

Peak syndrome weight
~~~~~~~~~~~~~~~~~~~~

The peak takes part in the halving like the accumulators. Its row of the
table entry becomes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update by a report
     - Aging sweep
     - Clear
   * - 35:20
     - Peak syndrome weight
     - maximum of the stored and reported weight
     - halved (shift right by one)
     - zero

The halving is part of the pending operation of an old epoch, so it applies
wherever such an entry is read. A report halves the stored peak before it
takes the maximum, a dump beat shows the halved peak, and the walker writes
it back. The rules for a report and a sweep on one entry in Where requests
meet now decide the peak as well: a report that counts after the halving
stores the larger of the halved peak and its weight, and one that counts
before it has its maximum halved. The worst-page lists and the merged list
rank by accumulated corrected bits and do not change.

Dump mask
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x01C
     - ``DUMP_MASK``
     - RW
     - 0xFF
     - 7:0 bit ``p`` selects partition ``p``; other bits read 0

A ``DUMP`` streams only the selected partitions, in ascending order, each
with its 1,024 entries from entry 0 to 1023, so the dump has 1,024 beats for
each set bit of the mask. ``dump_tlast`` is high on one beat only, entry 1023
of the highest selected partition. A partition that is not selected receives
no ``dmp_req`` and spends no background slot on the dump. The dump passes
from one selected partition to the next in the same cycles as it passed to
the following partition in release 1.2, so the lowest selected partition
starts as soon after the command as partition 0 did, and the gaps between
beats are as in release 1.2.

``DUMP_MASK`` takes a write only while ``DUMP_BUSY`` is low, and ignores
bits 31:8 of the write data. A write while
``DUMP_BUSY`` is high, which includes a ``DUMP`` waiting for ``INIT_DONE``,
is ignored and ends normally without ``apb_pslverr``. The mask therefore
stays fixed from the ``DUMP`` command to the transfer of the last beat. A
``DUMP`` written while the mask is zero is ignored: ``DUMP_BUSY`` stays low
and no beat is sent.

A register write takes effect at the ``clk`` edge that ends the cycle in
which the core domain executes it. ``DUMP_BUSY`` is high through the cycle
in which the beat with ``dump_tlast`` transfers and low from the next cycle.
A ``DUMP_MASK`` write executed in the cycle of that transfer, or earlier, is
ignored, and one executed in any later cycle takes effect. As seen at the
ports, a write whose access starts (``apb_psel`` rises) after the last beat
has transferred takes effect, one that completes before the last beat
transfers is ignored, and for one that overlaps the transfer the outcome is
free. Firmware that needs to know reads ``DUMP_MASK`` back, or writes it only
after reading ``DUMP_BUSY`` low.

``rst_n`` sets ``DUMP_MASK`` to 0xFF with the other ``clk`` registers.
``apb_presetn`` alone leaves it, and a write in flight when ``apb_presetn``
falls may or may not take effect, as for every register.

The revision adds these outcomes to Where requests meet:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``DUMP_MASK`` write and a running or waiting dump
     - The write is ignored. The dump runs with the mask that was set when
       ``DUMP`` was written, and reads of ``DUMP_MASK`` return that mask.
   * - ``DUMP_MASK`` write and the end of a dump
     - Ignored when executed in the cycle in which the last beat transfers or
       earlier, taken in any later cycle, as given above.
   * - ``DUMP_MASK`` write and ``DUMP``
     - The crossing executes APB accesses one at a time in their order. A
       ``DUMP`` streams the partitions of the mask as it stands when the
       ``DUMP`` write completes.
   * - ``DUMP`` with the mask at zero
     - Ignored. ``DUMP_BUSY`` stays low and no beat is sent.
   * - ``DUMP`` while ``DUMP_BUSY`` is high
     - Ignored, as released. The running dump keeps its mask.
   * - ``rst_n`` during a dump
     - The dump stops as Resets gives, with no ``dump_tlast``, and
       ``DUMP_MASK`` returns to 0xFF.
   * - Sweep or clear and a masked dump
     - The dump goes on. Beats read after the epoch toggles show the halved
       entry, peak included, or the zeroed entry.
   * - ``DUMP_MASK`` and merge
     - Independent. A merge always takes the lists of all eight partitions.

Release detection
~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.2 map no register at 0x01C, so it reads 0 there and writes
are ignored. Release 1.3 reads 0xFF after reset, and reads 0 only after a
write whose bits 7:0 are zero. While the mask is zero no dump can be busy, since a ``DUMP`` with
a zero mask is ignored and the mask cannot change during a dump, so a write
then always takes effect. Firmware therefore reads 0x01C, and on a read of 0
writes 0xFF and reads it again. A value of 0xFF identifies release 1.3, and 0
an earlier release. The ``ID`` register is the same in every release.
