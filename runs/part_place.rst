Partition placed at 800 MHz
===========================

First placement of the full partition at depth 64 (commit 80cdd30), slow
corner, scan flops and the clock gate in, 5% derates and 38 ps of setup
uncertainty, ideal clock.

::

   worst slack max 2.4
   tns max 0.0
   Design area 6430 um^2 56% utilization.
   cells: 27268 standard cells and 8 macros (R 69.0%, L 28.1%, SL 3.0%)

The worst path ran from ``u_tracker.list_index[8][1]`` to
``u_tracker.list_index[23][4]``: the one-cycle insert of the worst-page list,
about 24 levels from the index match through the matched-slot prefix to the
slot select. The rest of the partition had more than 100 ps to spare. The
slack met the target of the trial netlist (within 62 ps of the period), but
left nothing for the clock tree and OCV on real wires, so the insert was
restructured next (record "Tracker insert restructured").

Equivalence of the placed netlist with the RTL was proved, and the early
sign-off run passed lock, sdc, constrained, exceptions and taps.
