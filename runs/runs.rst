Runs
====

One row for each run that reached a stage worth recording. Slack is at the
slow corner for setup and the fast corner for hold, from the flow's own
timing at placement (ideal clock) and from sign-off after routing. Cells are
standard cells without taps, fill or decap; area is the standard-cell area.
Figures on SRAM paths are estimates (typical-only view).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 80cdd30
     - partition, depths 16, 32, 64
     - synthesis, placement
     - 
     - 
     - 
     - 
     - 
     - 12,296 to 27,268
     - 
     - Partition size against tracker depth
   * - 2
     - 80cdd30
     - partition
     - global placement
     - +2.4
     - 0
     - +17.9
     - 
     - 
     - 27,268
     - 6,430
     - Partition placed at 800 MHz
   * - 3
     - 2453fe3
     - top
     - global placement
     - +67
     - 0
     - +31.5
     - 
     - 
     - 30,536
     - 
     - Reset synchronizers and the crossing check
   * - 4
     - c913c61
     - partition
     - routed, sign-off
     - +88.9
     - 0
     - +6.4
     - 0
     - 0
     - 28,447
     - 4,511
     - Partition through clock tree, routing and sign-off
   * - 5
     - 9e92e30
     - partition
     - tracker restructured
     - +88.9
     - 0
     - +6.4
     - 0
     - 0
     - 27,204 placed
     - 
     - Tracker insert restructured
   * - 6
     - 08a341d
     - top
     - routed, sign-off timing and layout
     - +53
     - 0
     - +5.9
     - 0
     - 0
     - 35,069 placed
     - 6,565
     - Top through clock trunk, routing and sign-off
   * - 7
     - ada5af6
     - partition
     - whole sign-off
     - +88.9
     - 0
     - +6.4
     - 0
     - 0
     - 28,447
     - 4,511
     - Both levels signed off, whole runs
   * - 8
     - 1a5a47c
     - top
     - whole sign-off
     - +53.2
     - 0
     - +5.9
     - 0
     - 0
     - 43,033
     - 6,509
     - Both levels signed off, whole runs
   * - 9
     - 4c426a1
     - both, flat
     - flat timing, frozen
     - +48.7
     - 0
     - +5.6
     - 
     - 
     - 
     - 
     - Flat timing against the top's sign-off, and under the kit update
   * - 10
     - 6bd4f5a
     - partition ECO
     - whole sign-off
     - +25.7
     - 0
     - +6.2
     - 0
     - 0
     - 28,447
     - 4,511
     - Kit-update ECO of both levels
   * - 11
     - 16e5d6f
     - top ECO
     - whole sign-off
     - +31.6
     - 0
     - +6.9
     - 0
     - 0
     - 43,034
     - 6,509
     - Kit-update ECO of both levels
   * - 12
     - 4c426a1
     - both ECO, flat
     - flat timing, updated kit
     - +25.3
     - 0
     - +6.2
     - 
     - 
     - 
     - 
     - Kit-update ECO of both levels
   * - 13
     - f1606a9
     - all four levels
     - make signoff, clean clone
     - as rows 7, 8, 10, 11
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - Release 1.0 run
   * - 14
     - ef0889d
     - partition grade, ripple and prefix adders
     - placement at 1,111 ps
     - +93.1 / +83.2
     - 0
     - 
     - 
     - 
     - 
     - 4,091 / 4,112 at floorplan
     - Speed grade at 900 MHz
   * - 15
     - ef0889d
     - partition grade
     - routed, flow
     - +56.5
     - 0
     - +8.3
     - 0
     - 0
     - 29,730
     - 
     - Speed grade at 900 MHz
   * - 16
     - 8af55f7
     - top grade
     - placement at 1,111 ps, before and after the slice and merge logic
     - -52.9 / +61.1
     - -4,882 / 0
     - +42.6
     - 
     - 
     - 
     - 
     - Speed grade at 900 MHz
   * - 17
     - ef0889d
     - top grade
     - first route, sign-off timing
     - +19.3
     - 0
     - +11.8
     - 0
     - 0
     - 
     - 
     - Speed grade at 900 MHz
   * - 18
     - f757e4e
     - both grade levels, flat
     - second route, flat timing
     - +64.0
     - 0
     - +7.8
     - 
     - 
     - 
     - 
     - Speed grade at 900 MHz
   * - 19
     - 97a4a4a
     - partition grade
     - whole sign-off
     - +71.6
     - 0
     - +7.9
     - 0
     - 0
     - 29,730
     - 4,553
     - Speed grade at 900 MHz
   * - 20
     - c14186c
     - top grade
     - whole sign-off
     - +63.9
     - 0
     - +10.8
     - 0
     - 0
     - 43,404
     - 6,491
     - Speed grade at 900 MHz
   * - 21
     - 2791a5f
     - all six levels
     - make signoff, clean clone
     - as rows 7, 8, 10, 11, 19, 20
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - Release 1.1 run
   * - 22
     - c91d71a
     - partition compact
     - synthesis, placement
     - +93.7
     - 0
     - 
     - 
     - 
     - 25,179
     - 4,240
     - Compact derivative at 70% utilization
   * - 23
     - c91d71a
     - partition compact
     - trial tree and hold repair, global route
     - +73.0
     - 0
     - +6.3
     - 0 final (211 in the first extra round)
     - 
     - 
     - 
     - Compact derivative at 70% utilization
   * - 24
     - c91d71a
     - partition compact
     - detailed route from M1, then from M2
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - Compact derivative at 70% utilization
   * - 25
     - c91d71a
     - top compact
     - placement at 30, 35, 40 and 45 um bump pitch, early grid analysis
     - +104.3
     - 0
     - +55.8
     - 
     - 
     - 35,504
     - 5,933
     - Compact derivative at 70% utilization
   * - 26
     - c91d71a
     - top compact
     - routed
     - +81.0
     - 0
     - +11.4
     - 0 final
     - 0
     - 
     - 
     - Compact derivative at 70% utilization
   * - 27
     - c91d71a
     - partition compact
     - whole sign-off
     - +85.6
     - 0
     - +7.1
     - 0
     - 0
     - 23,529
     - 4,487
     - Compact derivative at 70% utilization
   * - 28
     - c91d71a
     - top compact
     - whole sign-off
     - +79.6
     - 0
     - +9.6
     - 0
     - 0
     - 44,765
     - 6,686
     - Compact derivative at 70% utilization
   * - 29
     - fc2fc9f
     - all levels
     - CI on a clean clone, beside a whole sign-off, 1,091 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Continuous integration in parts
   * - 30
     - be1ad3f
     - all levels
     - CI on a clean clone, nothing else running, 856 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Continuous integration in parts
   * - 31
     - 50b89b1
     - all eight levels
     - make signoff, clean clone
     - as rows 7, 8, 10, 11, 19, 20, 27, 28
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - Release 1.2 run
   * - 32
     - 9f7bbb4
     - partition spare base
     - sign-off, whole
     - +25.5
     - 0
     - +6.2
     - 
     - 0
     - 23,472 and 885 spares
     - 
     - Spare base
   * - 33
     - 9f7bbb4
     - top spare base
     - sign-off, whole; flat timing
     - +63.0; flat +25.4
     - 0
     - +4.9; flat +4.7
     - 
     - 0
     - 558 spares added
     - 
     - Spare base
   * - 34
     - 70ade05
     - partition metal-only
     - sign-off, logic, timing and layout
     - +19.1
     - 0
     - +6.2
     - 
     - 0
     - 48 spares used
     - 
     - Metal-only revision
   * - 35
     - 70ade05
     - top metal-only
     - sign-off, logic, timing and layout
     - -359.6
     - 
     - +5.5
     - 
     - 0
     - 103 spares used
     - 
     - Metal-only revision
   * - 36
     - 71d353a
     - all twelve levels
     - CI on a clean clone, 939 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Continuous integration in parts
   * - 37
     - 70ade05
     - partition metal-only
     - sign-off, whole
     - +19.1
     - 0
     - +6.2
     - 
     - 0
     - 48 spares used
     - 
     - Metal-only revision
   * - 38
     - second gate file, after 70ade05
     - top metal-only
     - sign-off, slack and electrical
     - -278.5
     - -1,052
     - 
     - 
     - 0
     - 124 spares and 8 flops used
     - 
     - Metal-only revision
   * - 39
     - b1b9dea
     - partition spare base, output vias
     - sign-off, whole
     - +26.7
     - 0
     - +6.3
     - 
     - 0
     - 885 spares
     - 
     - Spare base
   * - 40
     - b1b9dea
     - partition metal-only, M1 held
     - sign-off, whole
     - +24.2
     - 0
     - +6.3
     - 
     - 0
     - 48 spares used
     - 
     - Metal-only revision
   * - 41
     - fifth gate file, on 70ade05
     - top metal-only
     - sign-off, slack and electrical
     - -6.0
     - -9.0
     - +4.6
     - 
     - 0
     - 152 spares and 8 flops used
     - 
     - Metal-only revision
   * - 42
     - f50f34e
     - all twelve levels
     - CI on a clean clone, nothing else running, 979 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Continuous integration in parts
   * - 43
     - f30341d
     - top spare, held spare vias
     - route from M2 and fill
     - +25.3
     - 0
     - +31.0
     - 
     - 0
     - 1 output left without a via
     - 
     - Spare base
   * - 44
     - f30341d
     - top spare
     - sign-off, whole, on the partition of b1b9dea
     - +52.0
     - 0
     - +5.0
     - 
     - 0
     - 520 spares
     - 
     - Spare base
   * - 45
     - f30341d
     - top metal-only, sixth form
     - held route
     - 
     - 
     - 
     - 
     - 1,835
     - changed nets without a global route
     - 
     - Metal-only revision
   * - 46
     - f30341d
     - top metal-only, sixth form
     - route with the global route first, lone drivers' vias drawn again
     - -174.3
     - 
     - +31.2
     - 
     - 0
     - the mask's hold loop crossed the spine twice
     - 
     - Metal-only revision
   * - 47
     - 13e53c5
     - top metal-only, seventh form
     - sign-off, whole
     - +46.6
     - 
     - +5.2
     - 
     - 0
     - 15 pins over the slew limit; flat insertion 600.1 ps
     - 
     - Metal-only revision
   * - 48
     - 5f352cb
     - top metal-only, eighth form
     - sign-off, whole, stopped after slack and electrical; flat
     - met
     - 
     - met
     - 
     - 0
     - 22 pins over the slew limit; flat insertion 587.7 ps
     - 
     - Metal-only revision
   * - 49
     - not committed
     - top metal-only, ninth form
     - flow timing after route
     - -205.5
     - 
     - +32.0
     - 
     - 0
     - mask register in the west
     - 
     - Metal-only revision
   * - 50
     - not committed
     - top metal-only, tenth to seventeenth forms
     - sign-off, slack and electrical
     - +26.6 to +48.2
     - 
     - +5.0 to +5.5
     - 
     - 0
     - 7 to 1 pins over the slew limit
     - 
     - Metal-only revision
   * - 51
     - 1864217
     - top metal-only, closing form
     - sign-off, slack and electrical; flat
     - +44.8
     - 0
     - +5.1
     - 
     - 0
     - 187 spares and 8 flops used; flat insertion 586.6 ps
     - 
     - Metal-only revision
   * - 52
     - 1864217
     - top metal-only, closing form
     - sign-off, whole
     - +44.8
     - 0
     - +5.1
     - 
     - 0
     - 187 spares and 8 flops used; frozen M1 0 changes
     - 
     - Metal-only revision
   * - 53
     - 45bd739
     - spare and metal-only sets
     - hand-off written and read back
     - 
     - 
     - 
     - 
     - 
     - within 3.4 ps of flat
     - 
     - Metal-only revision
   * - 54
     - d38c1da
     - all six hand-off sets
     - whole ``make handoff``, written and read back
     - 
     - 
     - 
     - 
     - 
     - 18 read-backs pass, 657 s
     - 
     - Metal-only revision
   * - 55
     - d38c1da
     - all twelve levels
     - make signoff, clean clone
     - as rows 7, 8, 10, 11, 19, 20, 27, 28, 39, 44, 40, 52
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - Release 1.3 run
   * - 56
     - d38c1da
     - partition and top metal-only
     - sign-off, whole, ``--release``
     - +24.2, +44.8
     - 0
     - +6.3, +5.1
     - 
     - 0
     - 
     - 
     - Release 1.3 run
   * - 57
     - a38832a
     - all twelve levels
     - sign-off bench, ``--only lock,design,bench --record``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Synchronous core reset (burst figure 1.000 at every level)
   * - 58
     - b7e91f9
     - top, grade top, compact top, as built
     - sign-off ``--only slack``, synchronous reset
     - -256.9, -428.5, -342.4 (``rst_n`` to ``rpt_ready``)
     - 
     - -7.5, -53.1, -5.6 (first synchronizer stage)
     - 
     - 
     - 
     - 
     - Synchronous core reset
   * - 59
     - d5d7f09
     - top, grade top, compact top
     - reset ECO between route and final
     - met in the flow's view
     - 
     - 
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 60
     - d5d7f09
     - partition
     - sign-off, whole, ``--record``
     - +88.9
     - 0
     - +6.4
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 61
     - d5d7f09
     - top, reset ECO
     - sign-off, whole, ``--record``
     - +53.2 (``rst_n`` to ``rpt_ready`` +99.8)
     - 0
     - +5.9
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 62
     - d5d7f09
     - partition ECO
     - sign-off, whole, ``--record``
     - +25.7
     - 0
     - +6.2
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 63
     - d5d7f09
     - top ECO, on the reset ECO
     - sign-off, whole, ``--record``
     - +31.6 (``rst_n`` to ``rpt_ready`` +83.7)
     - 0
     - +6.6
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 64
     - d5d7f09
     - grade partition
     - sign-off, whole, ``--record``
     - 
     - 0
     - 
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 65
     - d5d7f09
     - grade top, reset ECO
     - sign-off, whole (stopped after slack)
     - -221.7 (``rst_n`` to ``rpt_ready[13]``)
     - 
     - 
     - 
     - 
     - 
     - 
     - Synchronous core reset
   * - 66
     - f95b944
     - grade top, reset ECO with the gates beside the pins
     - sign-off ``--only slack``, scratch build
     - +3.3 (``rst_n`` to ``rpt_ready[15]``)
     - 
     - +10.5
     - 
     - 
     - 
     - 
     - Synchronous core reset
   * - 67
     - f95b944
     - compact top, same
     - sign-off, whole, ``--record``: FAIL, electrical (17 ports driven by a gate)
     - +79.7
     - 0
     - +9.6
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 68
     - 8c8a703
     - grade top, gates beside the port buffers, wide route
     - sign-off ``--only slack,electrical``, scratch build
     - +31.6 (``rst_n`` to ``rpt_ready[14]``)
     - 0
     - +10.5
     - 
     - 
     - 
     - 
     - Synchronous core reset
   * - 69
     - 5a7a466
     - compact partition
     - sign-off, whole, ``--record``
     - +85.6
     - 0
     - +7.1
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 70
     - 8c8a703
     - grade top
     - sign-off, whole, ``--record``
     - +31.6 (``rst_n`` to ``rpt_ready[14]``)
     - 0
     - +10.5
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 71
     - 8c8a703
     - compact top
     - sign-off, whole, ``--record``
     - +79.7 (``rst_n`` +195.8)
     - 0
     - +9.6
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 72
     - 8c8a703
     - spare partition
     - sign-off, whole, ``--record``
     - +26.7
     - 0
     - +6.3
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 73
     - 8c8a703
     - spare top
     - sign-off, whole, ``--record``
     - +54.5 (``rst_n`` +70.4)
     - 0
     - +5.3
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 74
     - 619622c
     - metal-only partition
     - sign-off, whole, ``--record``
     - +24.2
     - 0
     - +6.3
     - 
     - 0
     - 
     - 
     - Synchronous core reset
   * - 75
     - 619622c
     - metal-only top
     - sign-off, whole, ``--record``
     - +47.3 (``rst_n`` +69.1)
     - 0
     - +6.0
     - 
     - 0
     - 
     - 
     - Synchronous core reset

``runs/signoff.csv`` holds the figures of both levels' whole sign-off runs
and is written by those runs (``signoff run signoff/NAME.toml --record``),
not by hand.

Run 3 placed the top against a partition abstract at depth 32 before the
depth was set; its cell count is the top's own at that depth. Runs 4 and 5
used the restructured tracker from the working tree; run 4's flow is that of
commit c913c61 and its RTL that of commit 9e92e30.
