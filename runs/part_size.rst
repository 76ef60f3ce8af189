Partition size against tracker depth
====================================

The partition was synthesized at the slow corner and placed at each end of the
accepted tracker depths and at the planned one, with the flow of commit
80cdd30 (synthesis, floorplan sized for 54%, scan swap, global placement,
repair). The tracker holds one comparator and one select per slot, so it
grows linearly with the depth and dominates the partition.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Cells at synthesis
     - Registers
     - Cells as placed
   * - 16
     - 11,096
     - 2,682
     - 12,296
   * - 32
     - 15,740
     - 3,643
     - 17,287
   * - 64
     - 25,693
     - 5,564
     - 27,268

Depth 64 is the nearest to the planned 24,000 cells as placed, so the header
was set to 64 and the specification's planned size corrected to about 27,300.
Nothing was added or removed to reach a size. At depth 32 the core came out
76.7 um wide, too narrow for one row of eight banks and four channels, and the
floorplan fell back to two rows of four; at depth 64 it is 87.7 um wide and
holds the single row of the plan.
