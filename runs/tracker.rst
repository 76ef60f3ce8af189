Tracker insert restructured
===========================

After the first placement the tracker's one-cycle insert was the worst path of
the partition, at +2.4 ps (record "Partition placed at 800 MHz"). In the
first version each slot compared the incoming score and index against the
list registers, and the slot select of one insertion fed the compares of the
next.

The list registers now run one insertion behind. An insertion is compared in
the cycle it arrives against the list as it will stand after the insertion
still in flight, and is written at the next edge, with the halve or clear of
an epoch toggle applied to both on the way. The ports (the snapshot and its
stream) see the same list in the same cycle as before.

The new module was compared with the old one in a co-simulation harness with
every input random (results, epoch toggles, clears, snapshot requests and
grants, resets), 5 million cycles at each of depths 16, 32 and 64 from random
and zero start states, comparing every output every cycle: no mismatch. With the model checker, the
per-slot lemma (each slot's compare equals a compare against the list that
the ports see) was proved at depths 16, 32 and 64, and a k-induction of the
whole old-against-new relation passed at depth 16 with the snapshot's clock
gate held open in both models. The same proof at depths 32 and 64 did not
finish, so at those depths the equivalence rests on the co-simulation, the
testbench and the equivalence proof of the placed netlist against the new
RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition cells at synthesis
     - 25,693
     - 23,476
   * - Partition cells as placed
     - 27,268
     - 27,204
   * - Sign-off setup slack, slow corner
     - +39 ps
     - +88.9 ps
   * - Sign-off hold slack, fast corner
     - +5 ps
     - +6.4 ps
