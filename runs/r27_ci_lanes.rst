.. ------------------------------------------------------------------
.. r27_ci_lanes.rst   CI in three lanes from a clean checkout
.. ------------------------------------------------------------------

=====================================
r27 CI in three lanes, clean checkout
=====================================

1 Run
=====

``bash .ci/run`` on clean clones of commits 4e06d5e and ea56b17, each with an
empty build folder and an empty environment (``env -i PATH=$PATH HOME=
TERM=dumb``), on four threads in all. Other runs shared the machine. Its
one-minute load average lay between 4.1 and 10.9 (median 8.4) on the 15
cores during the first trial, and between 5.6 and 12.0 (median 8.7) during
the second, so the times below are those of a loaded machine.

Before these commits CI ran its steps one after another: the benches, the
sign-off function run on every core, then ``make place`` with electrical
repair and the three timing reports, and the checks of that database.

2 Lanes
=======

CI now runs three chains of steps side by side, one step of each at a time,
with the thread counts below. The checks in the third lane also wait for
the CI placement, and a flow step or check after a failed flow step is not
run and counts as failed.

.. table:: CI lanes, ea56b17

   ========= ========= ===========================================================
   Lane      Threads   Steps
   ========= ========= ===========================================================
   sign-off  2         ``signoff run --only lock,design,bench,coverage,mutants``
   flow      1         synth, floorplan, scan, ci-place, early
   tests     1         model-check, units, bench, check-layout, check-sdc,
                       check-derates, check-floorplan, check-vt
   ========= ========= ===========================================================

CI's placement is ``flow/place.tcl`` with ``PLACE_REPAIR=0``: port buffers,
global and detailed placement and the supply connections, into
``3_1_unrepaired.odb``. At two threads, before the trials, the full stage
spent 110 s in global placement and 300 s in ``repair_design``, and the CI
placement took 167 s in all. Detailed placement costs 11 s and gives the
layout check legal rows, and early its tap rule on every row cell.

3 Figures
=========

The first trial let make start the steps three at a time in their listed
order. When synthesis ended, make gave its thread to the top-level bench,
which had waited since the model bench ended, so the floorplan started
148 s late. The second trial has the three chains. Each step's time, in
seconds:

.. table:: CI step times, r27

   ==================== ============== ==============
   Step                 4e06d5e (s)    ea56b17 (s)
   ==================== ============== ==============
   signoff-function     2,103          2,092
   synth                386            437
   floorplan            65             62
   scan                 7              7
   ci-place             207            208
   early                775            812
   model-check          39             42
   units                814            771
   bench                148            140
   check-layout         320            315
   check-sdc            185            193
   check-derates        22             23
   check-floorplan      16             15
   check-vt             5              5
   wall time            2,104          2,092
   ==================== ============== ==============

Every step passed in both trials. In the second, the flow lane ended after
1,526 s and the test lane after 1,504 s. The sign-off function run gave
design 9 s, bench 301 s, coverage 302 s (99.5% of lines, 98.8% of branches)
and mutants 2,089 s (90% of all mutants and 75% in control logic caught).
The floorplan check passed all 70 items, the layout check found the 12
macros legal and the supplies connected, and early passed its placement,
sdc, constrained and exceptions checks with the tap rule judged on all
156,701 row cells. The CI placement came out the same at one and at two
threads (1,073,163.8 um of wire length after detailed placement).

4 Diagnosis and next step
=========================

The mutant check sets the wall time. At two threads it ran 2,089 s, longer
than either of the other lanes. The second trial used about 120
thread-minutes (the sign-off lane twice its 2,092 s, the other lanes once
theirs), so four threads need at least 30 minutes however the lanes share
them. The 20 minutes need about eight threads, for
example ``make ci CI_SIGNOFF_THREADS=4 CI_FLOW_THREADS=2
CI_TEST_THREADS=2``. That estimate was not run, because the trials were
held to four threads.

Two more steps are long at one thread. The layout check spends 81 s on the
VDD grid and 139 s on the VSS grid in ``check_power_grid``, and the unit
benches spend most of their 771 s compiling twelve Verilator models.

5 Twelve threads
================

The Vt check then left CI, since CI's placement holds no SLVT cell and the
check could not fail there. It stays in ``make place`` and ``make
signoff``. The lanes took six, three and three threads, and a third trial
ran ``.ci/run`` on a clean clone of 537f1aa in the same empty environment,
at the lowest scheduling priority beside a detailed route on ten threads
and a tree trial on four. The load average was about 20 on the 15 cores.

.. table:: CI step times at twelve threads, 537f1aa, loaded machine

   ==================== ==============
   Step                 Seconds
   ==================== ==============
   signoff-function     1,892
   synth                1,387
   floorplan            143
   scan                 14
   ci-place             197
   early                544
   model-check          352
   units                719
   bench                200
   check-layout         287
   check-sdc            174
   check-derates        24
   check-floorplan      16
   wall time            2,286
   ==================== ==============

All 13 steps passed. On that machine the flow lane, led by synthesis, and
the sign-off lane each took over half an hour. A fourth trial, on a clean
clone of c2beee2 at normal priority beside the same router, passed all 13
steps in 1,381 s: the sign-off function run took 1,091 s, synthesis 571 s
and early 509 s. The 20 minutes were not shown, and a trial on an idle
machine was not made.

6 Not run
=========

No trial ran ``make place`` with repair, the timing reports or the Vt check
of the repaired database, which ``make place`` and ``make signoff`` keep.
