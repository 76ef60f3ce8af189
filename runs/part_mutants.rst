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

Survivors at the top
--------------------

The top's run leaves one of 30 mutants and four of 20 control mutants. Each
was simulated beside the unmutated RTL through all ten bench runs, with every
top output compared at each ``clk`` and ``apb_pclk`` edge (about 1.18 million
samples a mutant), and internal probes showed each mutant active. No top
output differed.

* ``flight_halve`` held at 0 in a tracker's ``dropped`` term (mutant 20).
  A listed score of 1 that a sweep halves then keeps its index and reads as
  (index, 0) instead of an empty slot (0, 0). Scores, order and every
  compare stay the same, and the top's merge writes every slot of score 0
  as all zero, so only the partition's snapshot stream changes. The
  partition bench now loads scores of 1, sweeps and reads the list, and
  fails this mutant with both seeds (``list beat 0 is an empty slot with
  index 947``).
* A tracker's list index reset inverted (control mutant 106). Every slot
  holds index 1023 with score 0 until an insertion replaces it, which again
  shows only in the partition's snapshot stream; the partition bench catches
  it.
* ``granted[6]`` of the dump inverted in the cycle that ``running`` falls
  (control mutant 99). ``granted`` is read only while ``running`` is high,
  and the next dump loads it with 0. A k-induction proof (smtbmc with z3) of
  the RTL against the mutant from one shared start state shows every output
  and every other register equal, and ``granted`` equal while ``running`` is
  high; the same proof fails at step 1 when the restart value is changed to
  one that shows.
* A bank's read enable and background write condition held at 1 (control
  mutants 95 and 102), of the classes given above.

The evidence for 20 and 106 at the top is the simulation, not a proof: an
induction on the tracker against either mutant had not ended after about 15
minutes with z3, Yices or ABC's pdr, and was stopped.

Not checked: the tie order in the list (which of two equal scores stays
ahead) is not checked by the partition bench, only the scores and the set of
indices; copies are requested only after a quiet gap; and the partition's
reset length of 8 cycles is the bench's choice.
