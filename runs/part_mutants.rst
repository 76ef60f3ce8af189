Partition mutants: a bench at the partition's ports
===================================================

The partition's sign-off left four of 30 mutants and three of 20 control
mutants alive, all under the top's testbench, which reaches the partition
only through the top's merge and dump. One of them, ``owed && ready_q`` held
at 0 in ``rtl/bet_tracker.sv``, ignores a list grant that arrives in the
same cycle as the list request. The interface specification defines that
case (the grant counts for the new stream), but the top's merge never sends
it.

``tb/bet_part_tb.sv`` drives the partition alone, at its own ports, against
a table model of its own. It checks the report handshake, the list stream
(beat count, order, scores against the table when the copy was taken, empty
slots, ``wp_last``), the isolation of the snapshot from later reports, the
table stream, sweeps and clears, and the reset, and it sends grants in the
request's own cycle, restarts in mid-stream, and a reset with both streams
open. The sign-off configuration runs it as an extra bench with two seeds,
which the mutants and coverage checks use and a release does not.

.. list-table:: Mutants caught (``--only bench,mutants``, then the whole run)
   :header-rows: 1

   * - Bench
     - All
     - Control
   * - the top's bench alone (binds at a release)
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - with the partition bench
     - 27 of 30
     - 19 of 20

It kills mutant 29 (``BENCH FAIL list grant at 202 never answered``) and the
control mutants 94 (lost ``list_index`` reset) and 104 (a ``beat_count``
bit). The bench also found two points that the interface specification left
open, which it now states: a snapshot holds the reports taken five or more
cycles before ``wp_req``, and a beat in the cycle right after ``wp_req`` or
``dmp_req`` still belongs to the earlier stream.

Survivors that no port shows
----------------------------

* An idle bank's read enable held at 1 (mutants 7 and 26). The bank then
  reads the word on its address register at every edge. At the edges where
  an operation reads, the read is the same as before, and the update pipeline
  takes a bank's read data only in the cycle after a read for a valid
  operation, so the extra reads are never used. Only the read power changes.
* An empty slot matching the index being inserted (mutant 21). A slot of
  score 0 stays at the end of the list with index 0, and a new score, never
  0, is placed ahead of the first such slot. A match there only stops the
  shift of the slots behind it, which hold the same zeros whether shifted or
  not. A scratch simulation of the tracker beside the mutant ran 4 million
  random cycles with no difference, while a catchable control mutant
  differed at cycle 15.
* The background write condition held at 1 (control mutant 106). The write
  address and data registers then load the background lane's values in
  cycles without a write, but the write enable is set only in write cycles,
  so the macro never writes them.

Not checked: the tie order in the list (which of two equal scores stays
ahead) is not checked by the partition bench, only the scores and the set of
indices; copies are requested only after a quiet gap; and the partition's
reset length of 8 cycles is the bench's choice.
