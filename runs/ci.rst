Continuous integration in parts
===============================

CI had grown to 1,753 s and 1,844 s with the grade, run as one sequence, and
it ran no early sign-off on ``bet_part_eco``, ``bet_top_eco`` or
``bet_top_900``. Most of its time was the top's mutants (802 s) and the
partition's (301 s), each alone on the machine.

``make ci`` now hands ``scripts/run_parts.sh`` a list of parts, each a make
of its own with its thread count pinned (``-j`` for the sign-off command,
``THREADS`` for the layout steps; the top's layout steps take four). A part
starts once the parts it waits for have passed and its cores are free within
15, and a part whose prerequisite failed is counted as failed. Every
sign-off run must end with SIGNOFF PARTIAL. The early run of each of the
eight levels goes on its placed layout, or for the ECO levels, which CI does
not build, on release 1.0's netlists that their configurations name.

The top's mutants bound the run: their first step takes about 470 s on one
core whatever ``-j``, and at ``-j 4`` they took 1,068 s, at ``-j 6`` 967 s
with the rest beside them. Six cores went to them, three to the partition's
mutants and to each bench part, two to each early run.

Trials
------

Each trial ran ``.ci/run`` in a fresh clone with an empty environment
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty
``HOME``). The lock check is not applicable in such a clone.

.. list-table::
   :header-rows: 1

   * - Commit
     - Machine
     - Result
     - Time
   * - b8da67d with the CI files of fc2fc9f
     - a whole sign-off beside it, load about 18
     - 22 of 22 parts passed, rc 0
     - 1,091 s
   * - be1ad3f
     - nothing else running, load 1.2 at the start
     - 22 of 22 parts passed, rc 0
     - 856 s
   * - 71d353a, twelve levels
     - load 0.85 at the start; two layout investigations began beside it in
       its last minutes
     - 31 of 31 parts passed, rc 0
     - 939 s
   * - f50f34e, twelve levels
     - nothing else running, load 0.66 at the start
     - 31 of 31 parts passed, rc 0
     - 979 s
   * - d326bf4, twelve levels
     - started seconds after a stopped trial in an earlier clone at the same
       path
     - 30 of 31 parts passed, rc 2: ``ci-bench-bet_top`` found its
       ``--out`` folder holding files that the stopped trial's sign-off had
       written there
     - 904 s
   * - d326bf4, twelve levels
     - nothing else running, load 0.34 at the start
     - 31 of 31 parts passed, rc 0
     - 1,026 s
   * - 97c9f17, twelve levels (release 1.3 recorded)
     - nothing else running, load 1.61 at the start
     - 31 of 31 parts passed, rc 0
     - 1,040 s
   * - 510093a, twelve levels (reset ECO, reset-port bench in ``ci-tests``)
     - nothing else running, an empty HOME
     - 31 of 31 parts passed, rc 0
     - 1,023 s
   * - 619622c, twelve levels (port gates beside their pins, metal-only top on the new spare base)
     - a whole sign-off of ``bet_part_meco`` (10 jobs) and two 4-thread layout runs beside it, an empty HOME
     - 31 of 31 parts passed, rc 0
     - 1,556 s
   * - 125782f, twelve levels (flat script's port-to-port credit, records of the round)
     - nothing else running, an empty HOME
     - 31 of 31 parts passed, rc 0
     - 1,079 s

On the quiet machine (``start: ... load average: 1.23`` to ``end: ...;
856 s``) the parts took::

    ci-mutants-bet_top           passed       6 855
    ci-mutants-bet_part          passed       3 406
    ci-compact-top               passed       4 136
    ci-grade-top                 passed       4 122
    ci-early-bet_part            passed       2 180
    ci-early-bet_part_compact    passed       2 170
    ci-early-bet_part_900        passed       2 165
    ci-early-bet_top_compact     passed       2 150
    ci-early-bet_top             passed       2 141
    ci-early-bet_top_900         passed       2 133
    ci-early-bet_part_eco        passed       2 83
    ci-early-bet_top_eco         passed       2 80
    ci-tests                     passed       3 95
    ci: 22 passed, 0 failed

and every early run ended with SIGNOFF PARTIAL (four checks passed, three on
the netlists, where placement is not applicable).

With the spare and metal-only levels (commit 71d353a) CI gained the
revision's copy and its model tests, the revised synthesis of both levels,
the pad-spacing check, the bench and coverage on the revised copy at both
metal-only levels, and the early runs of the four new levels on the netlists
that their configurations name, twelve in all. Every early run ended with
SIGNOFF PARTIAL. The top's mutants still bound it (870 s on six cores); the
new parts took::

    ci-revision                  passed       1 10
    ci-revised                   passed       4 8
    ci-pads                      passed       1 2
    ci-early-bet_part_spare      passed       2 92
    ci-early-bet_top_spare       passed       2 86
    ci-early-bet_part_meco       passed       2 86
    ci-early-bet_top_meco        passed       2 92
    ci-bench-bet_top_meco        passed       3 95
    ci-bench-bet_part_meco       passed       3 91

The runner was seen to fail on a part that fails and on the part that waits
for it::

    19:07:58 no-such-target FAILED with exit 2 after 0 s
    19:07:58 check-compact-power-sources skipped: no-such-target did not pass
    ci: 0 passed, 2 failed

with exit status 1.

It was also seen to fail on a failing check of the project. With the
released map given as the staggered one (``MAKE="make
SPARE_POWER_SOURCES=signoff/bet_top.power.toml" scripts/run_parts.sh
build/ci_failing_check 4 ci-revision:1 ci-pads:1 ci-tests:2:ci-pads`` at
commit 0c2493e with the CI changes of the next commit), the feed points'
stale check and the pad-spacing check both failed inside ``ci-pads``::

    FAIL: 8 pads over the die's edge, the furthest VDD (386.000, 17.892) by 5.308 um
    FAIL: 152 pairs of pad centres closer than 24.0 um, the closest 16.000 um
    01:21:17 ci-pads FAILED with exit 2 after 1 s
    01:21:17 ci-tests skipped: ci-pads did not pass
    01:21:21 ci-revision passed in 5 s
    ci: 1 passed, 2 failed

and the runner exited 1, with the part that did not depend on it run to its
end.
