Speed grade at 900 MHz
======================

The grade rebuilds both levels from synthesis on the updated kit at a 1,111 ps
core clock (``make grade-part``, ``make grade-top``, settings ``GRADE=900``).
Slack below is at the slow corner for setup and the fast corner for hold.
Placed figures come from the flow with ideal clocks and the placement's
estimated wires, routed flow figures from the layout tool's extraction
(about 8% more capacitance than sign-off's), and the rest from sign-off and
the flat timing script.

Partition
---------

The grade's flow was first run with release 1.0's ripple adders (the grade's
settings without the define, folder ``build/bet_part_900_ripple``) and then
with the prefix adders, both placed at 1,111 ps. ``scripts/report_paths.tcl``
reads the worst path into each group of endpoints::

    ripple  paths: bank write data        138.2 ps  from u_update.hold1_value[0][63] to g_bank[0].u_bank.write_data[3]
    ripple  paths: update write stage     202.6 ps  from u_update.hold1_value[0][63] to u_update.write_value[0][3]
    prefix  paths: bank write data        211.7 ps  from u_update.add_forward[0][1] to g_bank[1].u_bank.write_data[18]
    prefix  paths: update write stage     312.1 ps  from u_update.add_forward[0][0] to u_update.write_value[0][51]
    prefix  paths: tracker                108.1 ps  from u_update.write_value[0][63] to u_tracker.flight_keep[57]

.. list-table::
   :header-rows: 1

   * - Group, placed at 1,111 ps
     - Ripple adders
     - Prefix adders
   * - Bank write registers
     - +138.2 ps
     - +211.7 ps
   * - Update write stage
     - +202.6 ps
     - +312.1 ps
   * - Tracker
     - +93.1 ps
     - +108.1 ps
   * - Partition outputs
     - +164.4 ps
     - +174.5 ps
   * - Cells at synthesis, area at floorplan
     - 4,090.9 um2
     - 4,112.1 um2

The adders gain 74 to 110 ps in the loop, and the partition's worst path moves
to the tracker. The grade's netlist is proved equal to its RTL after
placement. Routed, the flow read +56.5 ps setup and +8.3 ps hold, and the
partition's sign-off (whole run, below) reads +71.6 ps and +7.9 ps, the worst
path from ``u_update.write_value`` into the tracker's ``flight_keep``. The
partition built at 6 threads (make's default) gave a DEF byte-identical to
the first one at 8.

Top
---

The first placement at 1,111 ps missed on one group alone::

    group    -52.9   576  rpt_valid[*] -> u_dist.gen_slice[*].entryN[*]/D
    group      3.8     7  rpt_valid[*] -> u_dist.gen_slice[*].count[*]/D
    group      5.5     3  rpt_valid[*] -> u_dist.gen_slice[*].ready/D
    group     33.6    20  u_merge.gen_stream[*].entryN[*]/QN -> u_merge.winner_score[*]/D
    group     63.2     9  sts_ready[*]/QN -> u_regs.sweep_count[*]/D

The report pins lie on the north edge, some 130 um from the slices in the
spine, and ``rpt_valid`` went through the push term and a 48-bit load enable
(fanout 48) before the entry multiplexers: 525 ps after the pin against
513 ps. The slices now write the first free entry from the pins whether they
are valid or not, and form both outcomes of the count and the ready ahead of
the valid pin. The merge registers its one-hot pick and selects the winner a
cycle later, while ``winner_valid`` is high and the heads are still. Placed
again, the report groups all read over +90 ps and the worst path was the
merge compare at +61.1 ps.

The first route then read -1.7 ps in the flow, on the chain end from
``scan_in[14]`` on the west edge to the scan input of ``u_part7`` at the east
end, which has 40% of the period outside (444.4 ps). Sign-off's timing
(``--only slack,clocks,electrical``) read +19.3 ps setup and +11.8 ps hold
on it, and the flat timing +16.6 ps and +7.8 ps, with the latest top register
at 576.9 ps, 18.1 ps under the insertion cap. The second route aimed the
top's leaves 15 ps ahead of the partitions' registers, kept a 20 ps setup
margin in the repair on global routes, and took three M9 straps of each rail
under every bump for the drop.

.. list-table::
   :header-rows: 1

   * - Top at 1,111 ps
     - First route
     - Second route
   * - Flow, routed: setup / hold
     - -1.7 / +8.3 ps
     - +52.9 / +5.2 ps
   * - Flat, slow setup / fast hold
     - +16.6 / +7.8 ps
     - +64.0 / +7.8 ps
   * - Flat insertion, slow / typical / fast
     - 576.9 / 438.0 / 360.2 ps
     - 566.1 / 435.4 / 363.8 ps
   * - Flat skew, slow / typical / fast
     - 42.1 / 28.3 / 22.7 ps
     - 27.8 / 27.6 / 31.0 ps
   * - Flat shift mode, slow setup / fast hold
     - +236.5 / +7.8 ps
     - +257.1 / +7.8 ps

Dump and report ports
---------------------

Sign-off's slack at the slow corner on the first routed top, against 500 ps
of output delay and 560 ps of input delay from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Port
     - Slack
     - Release 1.0 ECO, at 1,250 ps
   * - ``dump_tdata`` (worst of 64)
     - +287.7 ps
     - +78.9 ps
   * - ``dump_tvalid``, ``dump_tlast``
     - +346.2, +335.8 ps
     -
   * - ``dump_tready`` to ``u_dump.occupancy``
     - +41.6 ps
     - +89.9 ps
   * - ``rpt_ready``
     - +148.5 ps
     -
   * - ``rpt_valid`` to the slices' ready
     - +72.1 ps
     - +91.0 ps
   * - ``rpt_data`` to the slice entries
     - +70.0 ps
     - +140.8 ps

The strip check (``scripts/check_strip.py``) traces the 74 registers on the
dump port from the layout's nets and finds them all in the strip on the
placed and the routed grade top. It failed, as it must, on a copy of the
placed layout with ``u_dump.out_data[5]`` moved 20 um east (1 outside) and on
release 1.0's top (74 outside).

Locked limits
-------------

A copy of ``signoff/bet_part_900.toml`` that includes the base limits
``signoff/bet_part.limits.toml`` fails the lock check
(``signoff run ... --only lock --out build/signoff/h_lockprobe``)::

    fail limits: 1 locked limits files of this name are not included: signoff/bet_part_900.limits.toml

The dump port's slack on the placed grade top (``make grade-paths``, ideal
clocks, estimated wires)::

    ports: dump_tdata*    310.8 ps from u_dump.out_data[63]
    ports: dump_tvalid    349.3 ps from u_dump.out_valid
    ports: dump_tlast     322.7 ps from u_dump.out_last
    ports: dump_tready    111.7 ps to u_dump.occupancy[3]

Grid
----

The grade's partitions draw 66.1 mW each at sign-off (2.25 mW an SRAM), so
each bump column took three M9 straps of its rail, at its centre and 6 um
either side, in place of release 1.0's pair 8 um apart. Five straps 3 um
apart were asked for first, and the grid generator left out the two that
stood 1 um from their neighbours, so the setting names the three that it
builds, and the feed points follow them. The early grid analysis feeds each
bump as a 16 um square over all its straps, and read the same drop with two
straps and with three (6.90 mV on VDD, 8.15 mV on VSS with the grade's
partitions), so it cannot judge the strap count; sign-off reads 1.30% and
1.74% with three. The pair grid was not signed off at the grade's power.

Layout deck
-----------

The grade top's first whole sign-off (commit 15356a5) passed 29 checks and
failed ``drc`` on one marker in its 234 windows::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
      direction perpendicular to the M1 length' at (160.79, 156.74) in bet_top

The router had run net ``_21675_`` along the A1 pin of ``_45448_`` (AO21x1)
in M1 between two vias. The route stage now routes the nets that
``reroute_nets`` lists once more after the rest, with M2 as the lowest layer,
and the grade lists that one net. Only its wires changed (one via onto the
pin, no M1 wire), the router left no marker, and the flat timing read the
same figures as before. The deck checks a sample of windows, so markers of
this kind in the windows that it did not draw are not excluded.

Hand-off
--------

``make handoff`` wrote the grade's set beside the release's two, and
``make handoff-check`` read each back against the flat timing:

.. list-table::
   :header-rows: 1

   * - Grade, with the abstract / flat
     - Slow
     - Typical
     - Fast
   * - Setup
     - +63.9 / +64.0 ps
     - +209.3 / +209.7 ps
     - +279.9 / +279.3 ps
   * - Hold
     - +28.3 / +16.0 ps
     - +17.8 / +12.8 ps
     - +10.8 / +7.8 ps

The release's frozen and ECO sets kept every checksum of release 1.0's
except ``bet_top.common.sdc``, whose bounds now follow a period that a grade
mode can set.

Whole sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bet_part_900`` (commit 97a4a4a)
     - ``bet_top_900`` (commit c14186c)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS / hold at FF
     - +71.6 / +7.9 ps
     - +63.9 / +10.8 ps
   * - Worst setup path
     - ``u_update.write_value[0][63]`` to ``u_tracker.flight_keep[54]``
     - ``dump_tready`` to ``u_dump.occupancy[3]``
   * - Static drop, VDD / VSS
     - 0.318 / 0.448%
     - 1.296 / 1.742%
   * - Power at the workload
     - 66.06 mW
     - 540.27 mW
   * - Mutants, all / control
     - 27 of 30, 19 of 20
     - 29 of 30, 16 of 20
   * - Coverage, lines / branches
     - 100 / 100%
     - 100 / 99.7%
   * - Layout deck
     - 36 of 140 windows
     - 234 of 1,170 windows

Lines of the two runs' logs::

    PASS  slack        36 of 36 items passed, 120 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 766 s
    SIGNOFF PASS bet_part_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 148 s
    PASS  frozen       3 of 3 items passed, 160 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  drc          3 of 3 items passed, 1329 s
    SIGNOFF PASS bet_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs were recorded with ``--record`` into ``runs/signoff.csv``. The
top's ``frozen`` check found its pins, their order and the outline equal to
release 1.0's, and ``make grade-checks`` passed: utilization 54.5%, SLVT 1.5%
and 0%, no banned instance at either level, at most 5 hold buffers on a bank
input, bank clock slew 21.4 ps at the typical corner, channels 6.48 um, drop
sums 1.615% and 2.189%, all 74 strip registers in the strip, the top's
signal pins, rows, outline and partitions equal to release 1.0's (its two
supply pins follow the new M9 straps and are left out), flat timing as above,
scan shift through all 19 chains with no wrong bit, and no control output
unknown after reset from all X.
