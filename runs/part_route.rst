Partition through clock tree, routing and sign-off
==================================================

The partition went from placement through the clock tree, routing, fill, GDS
and views, and a whole sign-off run (flow of commit c913c61, with the
restructured tracker insert in the working tree). Three problems were found
and fixed before the run below.

* The router left 822 spacing and short markers at the pins of banks 2 and 5.
  The bank pins lay on M5 tracks at those positions, so every access fought
  its neighbour. The banks are now placed so that their pins lie midway
  between M5 tracks, and a second router pass runs only if markers remain.
  Router markers after the change: 0.
* 24 nets created by the flow (SRAM clock drivers and tie nets) had partial
  parasitics, because each had the same name as an instance. They now have
  their own names.
* The static drop inside the partition was 0.763% against its 0.7% share. One
  M5 strap pair per bank at an arbitrary position fed the SRAMs. Each bank now
  gets three strap pairs of its own, and the drop is 0.395%.

Sign-off, whole run:

::

   setup_slack_func_SS_ns 0.088943   hold_slack_func_FF_ns 0.006363
   clock_latency_ns 0.19197          clock_skew_ns 0.018888
   clock_slew_ps 28.487              port_skew_ns 0.009474
   router_violations 0               drc_violations 0 (13759 stock markers)
   ir_drop_pct 0.3947                power_mw 58.75 (macros 51.5)
   placed_cells 28447                synth_cells 23476
   27 passed, failed: mutants (43.3%, control 65%), record (no row yet)

Each of the 16 SRAM clock pins sits on its own leaf driver within about 4 ps
of its bank registers' mean arrival, with 23.6 ps of slew at the typical
corner against the 60 ps limit. Repair placed 1,543 hold buffers on 639 of the
640 SRAM inputs, at most four on one input. Global routing overflowed by 3,420
tracks over the bank row after its first pass and ended with none; the
tightest spot was the pin area of channel 3 at 123% of what detailed routing
could fill. Nothing overflowed at the channel mouths.

Not yet done: the mutants need better tests, and ``runs/signoff.csv`` has no
recorded row. The SRAM is a black box in the GDS, and its timing views are
typical only, so every figure on its paths and its power is an estimate.
