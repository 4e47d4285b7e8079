.. ------------------------------------------------------------------
.. r19_lane_timing.rst   list selects, list gate and least upper end
.. ------------------------------------------------------------------

===============================================
r19 List selects, list gate and least upper end
===============================================

1 Run
=====

``make place`` (two threads) on branch ``lanetime`` at commit 051bf76, on
the RTL of 0bce71b (r16's, with the documents of later commits) with one
lane change:

- The edge list entries' data selects use only the remove, write-back and
  insert position, and the late insert decode reaches only the entries'
  clock gates.
- The sweep drives the list's clock gate enable from its own flops. An
  assertion on the free clock checks that the enable covers every list
  operation, and was seen to fail when the bench dropped one term.
- The pair stage picks its source by the walk register's valid bit, so
  the pair take, which waits on the clipper's ready, drives only the
  stage gate and the loader.
- The least upper end compares both new upper ends with the least so far
  and with each other in parallel.

Units and the 12 bench runs pass, and the workload figure stays at 1,686.

2 Figures
=========

.. table:: r16 against r19

   ============================== ================ ================
   Figure                         r16 (e744a1a)    r19 (051bf76)
   ============================== ================ ================
   Cells at synthesis             150,620          150,614
   Setup at SS, WNS               -55.5 ps         -15.0 ps
   Setup at SS, TNS               -2.04 ns         -0.19 ns
   Placed instances               172,717          172,743
   ============================== ================ ================

The sweep's worst path went from -48.2 to +7.9 ps, the loader's from -8.6
to +23.6 ps, and the least upper end paths have +170.9 ps or more. The
block's worst path is now the distributor's input from ``fig_tdata[55]``
to ``dose_pick``, at -15.0 ps against +9.2 ps in r16, which points at
placement spread rather than logic. The edge list grew by 115 cells a
lane. The loader's pair swap compare stays thin, between -8.6 and +23.6
ps from one placement to the next.

3 Mutant check
==============

The mutant check on these lane changes was first stopped after 48
mutants, so the branch was kept off main. It was then run in full on
main with the changes applied again (commit b37f2c1), with
``signoff run --only lock,design,bench,mutants``:

::

   PASS  bench        16 of 16 items passed, 76 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 635 s
   figures: bench_shots_per_kcycle=1686 bench_cycles=2537

The bench caught 28 of the 30 mutants over all modules and 15 of the 20 in
control logic. The survivors are the merger's priority mask, the loader's
``written_slanted``, the sweep's pair evaluation in ``walk_last_rank``,
the edge list's ``leaving_at_or_below[31]``, the distributor's
``&banks_idle``, the reset term of a clock gate enable and the size
divider's ``accept``. The changes are on main since commit 1a63b5a.
