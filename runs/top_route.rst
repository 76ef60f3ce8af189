Top through clock trunk, routing and sign-off
=============================================

The top went through scan, its clock trunk, routing on M1 to M7 and GDS
(flow of commit 08a341d), with the partition's views written from its routed
database, and sign-off ran the timing and layout groups.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing       6 of 6 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.8254 % (at most 1.8), 12.8 mV at u_part2
   figures: power_mw=480.87 setup_slack_ns=0.077709 hold_slack_ns=0.009865

The top's slack is timed by the partitions' Liberty views, so the project's
own flat timing script links both levels with their parasitics:

::

   flat: slow corner, setup WNS 79.4 ps TNS 0.0 ps, hold WNS 26.0 ps
   flat: insertion 549.8 ps (limit 595), skew 35.9 ps (limit 100)
   flat: typical corner, insertion 416.4 ps, skew 21.8 ps
   flat: fast corner, setup WNS 357.2 ps, hold WNS 6.7 ps
   flat: insertion 347.3 ps (limit 595), skew 25.5 ps (limit 100)

The first drop run read 2.09% on VDD and 2.07% on VSS against the top's 1.8%.
Each partition counts 58.75 mW from its own sign-off run, of which 51.5 mW is
the SRAMs' power (their Liberty energies and the 2 mW per SRAM that the
limits add), so the block draws 481 mW, far above the 128 mW that the SRAMs
alone were planned at. After changes to the bump sources and the grid, a
later run read VDD within the limit and VSS at 1.83%, 0.03 points over, which
stays open.

Not run yet: the function, logic, decks and levels groups of the top.
