Reset synchronizers and the crossing check
==========================================

The first crossing check of the placed top (sign-off ``--only crossings``)
failed both reset entries:

::

   fail reset/rst_n: rst_n reaches u_merge.u_list_gate.u_icg.ENA, which is
   no flip-flop, rst_n to sts_ready[0]: stage 1 of 2 (sts_ready[0]) must feed
   one flip-flop of its own clock and nothing else ... and 1530 more
   fail reset/apb_presetn: apb_presetn to u_apb.active: stage 1 of 2 ...

The reset synchronizers were cleared asynchronously by the pin, so the raw
reset reached every register through the clear-to-output arc of the second
stage, outside any synchronizer structure. Since every register behind them
has a synchronous reset anyway, the synchronizers now sample the pin as data
through two plain flops, and the test bypass is built from kit cells so that
synthesis cannot merge the raw reset into the logic behind it. The check then
passed 12 of 12 items.

Entry into reset now takes two or three clock cycles. The testbench's reset
run then found ``rpt_ready`` high at the first ``clk`` edge after ``rst_n``
fell, which would let a report transfer while the logic behind the port is in
reset. ``rpt_ready`` and ``dump_tvalid`` are therefore gated by the ``rst_n``
pin and ``apb_pready`` and ``apb_pslverr`` by ``apb_presetn``, and the run
passes. The interface specification's section Resets states both.
