Top through clock trunk, routing and sign-off
=============================================

The top went through scan, its clock trunk, routing on M1 to M7 and GDS with
the partition's routed layout merged in (flow of commit 08a341d and the bump
sources of the commit that adds this record), with the partition's views
written from its routed database, and sign-off ran its timing and layout
groups.

The trunk has 32 LVT buffers on M6 and M7, a repeater at most every 70 um,
placed at computed coordinates from the southwest corner to the eight
partition clock pins: 336.0 to 341.3 ps at the slow corner against the 350 ps
budget. The spine's leaves aim at the pin latency plus the 200.3 ps inside a
partition; a sample of 1,352 of the top's registers arrived at 533.6 to
559.3 ps at the slow corner.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing       6 of 6 items passed
   ir: drop/VDD 1.24 %, drop/VSS 1.64 % (at most 1.8)
   setup_slack_ns 0.053   hold_slack_ns 0.0059   power_mw 480.87

The top's slack is timed by the partitions' Liberty views, so the project's
own flat timing script links both levels with their parasitics:

::

   corner    insertion   skew     setup WNS   hold WNS
   slow      559.4 ps    38.3 ps   10.0 ps    13.3 ps
   typical   423.2 ps    23.3 ps  218.7 ps     9.5 ps
   fast      352.7 ps    24.8 ps  319.1 ps     6.5 ps

The script fails, as it should, with its skew limit lowered to 20 ps in a
scratch copy.

The drop needed three grids. Each partition counts 58.75 mW from its own
sign-off run, of which 51.5 mW is the SRAMs' power (their Liberty energies
and the 2 mW per SRAM that the limits add), so the block draws 481 mW, far
above the 128 mW that the SRAMs alone were planned at. With M7 straps at
10.8 um and single M9 straps the drop read 2.91%, then 2.09% and 1.83% as the
sources and straps changed; with M7 at 5.4 um, 2.0 um M8 straps at 6 um and
paired 2.0 um M9 straps under each bump column it reads 1.24% and 1.64%.

The top's own registers (9,545) did not fit an 18 um spine, which grew to
27 um; the die is 386.5 by 298.9 um. Global routing overflowed by 27,687
tracks after its first pass and ended at 0, and the router left no marker.
The scan shift simulation passed through all 19 chains on the final netlists
of both levels, and failed on 8 chains with one scan input tied low in a
scratch copy of the partition netlist.

Not run yet: the top's function, logic, decks and project groups (equivalence
must confirm the merge clock gates copied into every column after synthesis).
