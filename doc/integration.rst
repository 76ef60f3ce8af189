Pisgah-BET integration notes
============================

Pisgah-BET is delivered as one hardened top, ``bet_top``, that contains eight
copies of the hardened partition ``bet_part``. These notes give what the chip
needs to place, clock, power and test it. Ports, registers and behaviour are
specified in the Pisgah-BET interface specification.

Placement
---------

The block is a rectangle of 388.692 by 299.970 um. The report ports lie on the
north edge in channel order, channel 0 at the west end, with the bits of each
channel together. APB, the dump stream, the scan ports and ``rst_n`` lie on
the west edge, from top to bottom in that order. ``clk`` enters at the
southwest corner and should be driven from the clock generator beside that
corner. Signal routing inside the block uses M1 to M7. M8 and M9 carry power
only and may be continued over the block by the chip's grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 800 MHz in functional mode, 100 MHz in scan shift. The block's insertion
       delay from the pin to its flops and SRAMs is at most 595 ps at the slow
       corner.
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Sampled by a two-stage synchronizer on ``clk``, which must run. Hold it
       low for at least four ``apb_pclk`` cycles and four ``clk`` cycles.
   * - ``apb_presetn``
     - Sampled by a two-stage synchronizer on ``apb_pclk``, which must run.
       Hold it low for at least three ``apb_pclk`` cycles.

Both resets are synchronized inside the block. After ``rst_n`` rises the block
initialises its tables for about 136 cycles, with ``rpt_ready`` low, before it
takes reports.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's port
registers, so the chip does not need to allow for the block's insertion delay
on these paths.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``rpt_valid``, ``rpt_data``
     - input delay 560 ps (max), 0 ps (min)
   * - ``rpt_ready``
     - output delay 560 ps (max), 0 ps (min)
   * - ``dump_tvalid``, ``dump_tdata``, ``dump_tlast``
     - output delay 500 ps (max), 0 ps (min)
   * - ``dump_tready``
     - input delay 500 ps (max), 0 ps (min)
   * - ``apb_*``
     - 5 ns each way against ``apb_pclk``

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. Feed it
from the chip's micro-bumps on the M9 straps. The block's static drop share is
1.8% at the top and 0.7% inside each partition, with 2 mW counted for each of
the 64 SRAMs.

Scan
----

The block has nineteen scan chains. Chains 0 to 15 are the partitions' (chain
``c`` is partition ``c/2``'s chain ``c%2``), chains 16 and 17 the top's
``clk`` registers and chain 18 its ``apb_pclk`` registers. Hold ``scan_en``
and ``test_mode`` at 0 in functional mode. In shift mode both are 1 and both
clocks run at 100 MHz. The chains invert, since the kit's scan flops have
inverted outputs only.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views under
``build/handoff``, one folder a level, with a SHA256SUMS list:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' layouts, and the SRAMs stay
       empty cells, since the kit has no layout of them
   * - ``LEVEL.lef``
     - abstract, with pins and every used layer blocked over the outline
   * - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - timing views, each written alone from constraints without a driving
       cell, with the clock's insertion delay in every arc
   * - ``LEVEL.v``
     - final netlist, without taps and fill
   * - ``LEVEL.spef``
     - extracted parasitics; the kit has one set of extraction rules, so one
       file serves every corner
   * - ``constraints/``
     - the sign-off constraints by mode (``func``, ``shift``) and the files
       that they read

The top's views time the paths inside the partitions by the partitions' own
views. The constraints read the sign-off command's helper for port budgets
counted from the mean clock arrival (``/opt/signoff/sdc.tcl``), which chip
integration must replace by its own latencies.
