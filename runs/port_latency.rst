Report ports after the top's clock tree
=======================================

The second review of the plan argued that with port delays counted from the
``clk`` pin, a clock latency of about 550 ps would leave ``rpt_ready`` about
75 ps to reach the north edge and make every report input need hundreds of ps
of hold delay. The limits count port delays from the mean clock arrival at
the port registers, so the constraints use the sign-off command's helper for
it. This was checked on the routed top with its clock trunk (flow of commit
08a341d), in OpenROAD with sign-off's extracted parasitics at the slow corner
and the functional SDC, clocks propagated:

::

   Endpoint: rpt_ready[2] (output port clocked by clk)
   -560.0 1210.2   output external delay
           200.1   slack (MET)
   Endpoint: u_dist.gen_slice[8].entry0[32]  (from rpt_data[416], min)
      0.0  482.4 v input external delay
            37.5   slack (MET)
   Endpoint: u_dist.gen_slice[7].entry3[47]  (from rpt_valid[7], max)
    560.0 1118.2 ^ input external delay
            86.5   slack (MET)

The external delays start at the mean arrival (482 to 558 ps here), so the
insertion delay enters neither side: the worst ``rpt_ready`` path has 200 ps
to spare and the report inputs meet hold with 37.5 ps and no added delay
cells beyond what repair placed. The case does not apply to this design. The
path from ``rst_n`` to ``rpt_ready`` through its reset gate has 440.9 ps of
slack against its bound.
