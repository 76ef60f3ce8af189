Flat timing against the top's sign-off, and under the kit update
=================================================================

The flat timing script read a slow-corner setup slack of +10.0 ps on the
frozen routed levels, while the top's sign-off read +53.2 ps. The two figures
belong to different endpoints. The flat worst path ends at a dump output,
which sign-off times at +105.5 ps, and the sign-off worst path crosses into a
partition, which the flat script times at +83.3 ps. Both gaps were taken
apart by timing the same databases again with one input changed at a time:
the parasitics (sign-off's extraction in place of the layout tool's own), the
register that the port budgets count from, and the partitions (their views in
place of their netlists). Each run took 15 to 30 s a corner.

Worst paths
-----------

At the slow corner the flat worst setup path runs from
``u_dump.out_data[1]`` to ``dump_tdata[1]`` and stays in the top. Its clock
arrives at 550.6 ps (late), the data at 1,190.1 ps, and the 500 ps output
delay counts from ``u_part0/u_update.hold2_value[1][52]``, a partition
register, at 462.1 ps (early), with 26.1 ps of reconvergence credit. The worst
crossing runs from ``scan_in[12]`` through ``u_part6/scan_in[0]`` to
``u_part6/u_tracker.snapshot_score[21][10]`` (+83.3 ps): the input delay
starts at 534.2 ps on the same partition register, the data arrives at
1,561.1 ps and the capture clock at 451.7 ps (early). Sign-off ends this path
at the partition pin, which the data reaches at 1,457.7 ps, against a clock
at the pin of 301.5 ps (early) and a setup arc of 2.6 ps.

::

   flat        0.4 1712.1 ^ u_part0/u_update.hold2_value[1][52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -38.0 1674.1   clock uncertainty
              26.1 1700.1   clock reconvergence pessimism
            -500.0 1200.1   output external delay
                     10.0   slack (MET)
   sign-off          0.0164    1.4577 ^ u_part6/scan_in[0] (bet_part)
                     0.0021    1.5515 ^ u_part6/clk (bet_part)
                    -0.0026    1.5109   library setup time
                               0.0532   slack (MET)

At the fast corner the worst hold path at the top is the same in both runs,
``rpt_data[465]`` into ``u_dist.gen_slice[9].entry3[33]``: +6.5 ps flat,
+5.9 ps in sign-off. The input delay of 0 ps starts at the reference
register's early arrival (295.1 ps), the data arrives at 361.8 ps and the
capture clock at 339.5 ps (late). The worst hold crossing runs from
``u_part7/u_tracker.wp_data[21]`` to ``u_merge.gen_stream[7].entry3[21]``,
+36.6 ps flat and +38.3 ps in sign-off. Inside the partitions the flat hold
reaches +6.7 ps at ``u_partN/u_tracker.snapshot_index[54][4]``, which the
partition's own sign-off times at +6.4 ps.

Causes
------

The port budgets count from the register nearest the mean clock arrival.
At the top, sign-off sees only the top's own 9,459 registers, since the
partitions are macros there. The flat script reads the same constraints, so
the mean is taken over all 55,243 registers, of which 45,784 lie in
partitions. At the slow corner that mean is 14 ps earlier (506.3 against
520.2 ps, midway between early and late), and the register nearest to it sits
on another branch of the tree, so the dump outputs share only the trunk with
it and get 26 ps of reconvergence credit instead of about 61 ps. The
specification's section Timing budgets counts the budgets from the port
registers, which are all top registers, so the flat script is in error here.
The offset comes from the tree: the spine's leaves aim at the pin latency
plus the view's 200.3 ps, while the partitions' registers sit 189.0 ps inside
on average (204.0 ps at most).

The flat script extracts both levels with the layout tool's own extractor.
Sign-off uses OpenROAD's extractor with the kit's via resistances. On the same
layouts the layout tool finds 8.3% more wire capacitance at the top and 8.5%
more in the partition. At the top it finds 23% more on nets under 1 fF and 2%
less on nets over 20 fF. Logic paths come out slower and the clock trunk faster (the partition
pins at 339 to 344 ps against 348 to 353 ps). With sign-off's parasitics the
flat run matches sign-off at the top's internal endpoints (median 0.0 ps) and
reproduces sign-off's mean arrival to 0.1 ps.

The views are sound. Timed against the same partition parasitics they carry,
they agree with the flat netlist within 2.3 ps on every crossing, so neither
the 38 ps of uncertainty nor the driving cell is counted twice. They are
written from the layout tool's extraction, though, so against sign-off's
parasitics they are 3.2 ps optimistic at ``u_part6/scan_in[0]`` and from
-6.9 to +10.5 ps off elsewhere. Their clock-tree arcs (199.2 ps late and
167.2 ps early at the pin's 17 ps slew) are not used for slack.

The rest lies in the timers. Sign-off's timer credits the whole early-late
spread of the reference register (75.7 ps at the slow corner) to a port delay
that names it, where the layout tool credits only the part that the launching
register shares. Top outputs therefore read 14.5 ps (spine launch) to 49 ps
(partition scan outputs) lower in any flat run, and this is not an error of
the script. The layout tool also adds delay where one net drives two inputs
of a gate (5.3 ps on ``_32320_``, whose A1 and B1 share a net), which costs up
to 12.7 ps on the merge paths.

.. list-table:: Slow setup slack, one change at a time (ps)
   :header-rows: 1

   * - Step
     - ``dump_tdata[1]``
     - ``u_part6/scan_in[0]``
   * - Flat script as committed
     - +10.0
     - +83.3
   * - Sign-off's parasitics
     - +44.5
     - +64.5
   * - Reference over the top's registers
     - +90.8
     - +48.7
   * - Partition parasitics as the views carry them
     - +90.8
     - +51.9
   * - Partitions by their views, same timer
     - +90.8
     - +53.1
   * - Sign-off
     - +105.5
     - +53.2

The slow hold at ``u_dist.gen_slice[4].entry3[15]`` goes the same way: +13.3,
+19.0 and +30.9 ps against +31.6 ps in sign-off. At the fast corner the
reference moves by less than 1 ps, since both means agree there (317.1 and
317.5 ps).

.. list-table:: Whole flat runs on the frozen levels (ps)
   :header-rows: 1

   * - Corner
     - Run
     - Setup WNS
     - Hold WNS at the top
     - Insertion
     - Skew
   * - slow
     - as committed
     - +10.0
     - +13.3
     - 559.4
     - 38.3
   * - slow
     - both changes
     - +48.7
     - +28.0
     - 566.9
     - 36.6
   * - slow
     - sign-off (views)
     - +53.2
     - +28.5
     -
     -
   * - typical
     - as committed
     - +218.7
     - +9.5
     - 423.2
     - 23.3
   * - typical
     - both changes
     - +236.5
     - +13.9
     - 430.4
     - 22.6
   * - typical
     - sign-off (views)
     - +239.5
     - +14.5
     -
     -
   * - fast
     - as committed
     - +319.1
     - +6.5
     - 352.7
     - 24.8
   * - fast
     - both changes
     - +339.9
     - +5.6
     - 359.1
     - 24.8
   * - fast
     - sign-off (views)
     - +342.3
     - +5.9
     -
     -

Kit update
----------

Both frozen levels were extracted with the scaled rules and the updated RC
settings, and timed flat with the updated Liberty at every corner. The wire
capacitance rose by 8.7% at both levels. The netlists are unchanged, and the
updated Liberty differs only in its dont_use marks, so only the parasitics
move. Each case was run with the layout tool's extraction, as the flat script
does, and with OpenROAD's, as sign-off will extract the ECO.

.. list-table:: Frozen levels with the kit update (ps)
   :header-rows: 1

   * - Corner
     - Extraction and reference
     - Setup WNS
     - Hold WNS, whole
     - Insertion (at most 595)
     - Skew (within 100)
   * - slow
     - layout tool, as committed
     - -18.7
     - +17.2
     - 567.5
     - 38.0
   * - slow
     - layout tool, top's registers
     - +34.9
     - +25.7
     - 567.5
     - 38.0
   * - slow
     - OpenROAD, top's registers
     - +26.8
     - +25.4
     - 576.1
     - 36.2
   * - typical
     - layout tool, as committed
     - +200.1
     - +10.8
     - 429.2
     - 23.0
   * - typical
     - OpenROAD, top's registers
     - +221.1
     - +13.2
     - 438.4
     - 23.3
   * - fast
     - layout tool, as committed
     - +303.4
     - +6.6
     - 358.0
     - 25.4
   * - fast
     - OpenROAD, top's registers
     - +319.9
     - +6.2
     - 365.1
     - 25.5

::

   flat: slow corner, setup WNS -18.7 ps TNS -18.7 ps, hold WNS 17.2 ps TNS 0.0 ps
   flat: insertion 567.5 ps (limit 595), skew 38.0 ps (limit 100)
   flat: PASS at the slow corner

The only failing endpoint is ``dump_tdata[1]``, whose data now arrives at
1,227.6 ps (37.5 ps later). It fails only against the partition-side
reference, and reads +34.9 ps against the top's registers and +63.8 ps with
OpenROAD's extraction. The script still passes, since it fails only on
insertion and skew. With OpenROAD's extraction the worst path becomes the
crossing from ``scan_in[12]`` into partition 6, at +26.8 ps (21.9 ps down),
then ``dump_tdata[1]`` at +63.8 ps and ``u_regs.sweep_count[31]`` at +67.8 ps.
At the fast corner the worst hold is inside the partitions
(``u_tracker.snapshot_index[54][4]``, +6.2 ps), the top's worst is
``rpt_data[465]`` into ``u_dist.gen_slice[9].entry3[33]`` at +6.6 ps, and the
worst crossing is ``u_part7/u_tracker.wp_data[21]`` at +38.0 ps. Insertion
grows by 8 to 9 ps at the slow corner and keeps 19 ps to the limit with
OpenROAD's extraction. Skew does not change.

Changes made
------------

The flat script now counts the port budgets from the register nearest the
mean arrival of the top's own registers (the constraints keep their own
choice unless the run brings ``port_reference``), extracts each routed level
by the open extractor with the kit's cut resistances, as sign-off does, and
fails on negative setup or hold slack as well as on insertion and skew. The
same script times both ECO levels with the updated kit and the scaled rules
(make eco-flat).

.. list-table:: Flat runs after the change (ps)
   :header-rows: 1

   * - Levels
     - Corner
     - Setup WNS
     - Hold WNS
     - Insertion (at most 595)
     - Skew (within 100)
   * - frozen
     - slow
     - +48.7
     - +25.6
     - 566.9
     - 36.6
   * - frozen
     - typical
     - +236.5
     - +13.3
     - 430.4
     - 22.6
   * - frozen
     - fast
     - +339.9
     - +5.6
     - 359.1
     - 24.8
   * - ECO, updated kit
     - slow
     - +25.3
     - +25.4
     - 576.1
     - 36.2
   * - ECO, updated kit
     - typical
     - +221.1
     - +13.2
     - 438.4
     - 23.3
   * - ECO, updated kit
     - fast
     - +325.9
     - +6.2
     - 365.0
     - 25.4

The changed script was seen failing on a bad input: with every capacitance
of the ECO top's parasitics raised twentyfold it read slow setup -8,729.4 ps,
hold -337.2 ps and insertion 2,960.6 ps, and ended with
``flat: FAIL at the slow corner``.

Under the updated kit the flat insertion keeps 18.9 ps to the 595 ps limit at
the slow corner, so the trunk buffers were not resized. The partition's
views are still written from the layout tool's extraction, which reads them
up to 10.5 ps off sign-off's parasitics at a crossing; this was not changed.

Not checked
-----------

The analysis above covers the functional mode; the script has since timed
the shift mode too (frozen slow setup +162.9 ps and fast hold +5.6 ps, ECO
+143.0 ps and +6.2 ps). The analysis runs read sign-off's figures
from its last reports of the frozen levels. The kit-update rows of the table
before the change are for the frozen layouts and show what the ECO had to
recover. The partitions' internal paths were compared with the partition's
sign-off only at its worst hold endpoint. The small difference on the
``_32320_`` arc was read from the delay calculation of one gate, and was not
followed further.
