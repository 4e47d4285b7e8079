.. ------------------------------------------------------------------
.. r09_ci_landing.rst   flow through placement at the landed RTL
.. ------------------------------------------------------------------

=======================================
r09 Flow through placement, clipper fix
=======================================

1 Run
=====

``make place`` (four threads) on the RTL of commit 7ad95fe, which adds the
clipper's input register to the r07 RTL, and ``.ci/run`` on a clean clone of
the landing commit, whose RTL and flow are the same. The placement figures
below come from the first run and were repeated by the second (the flow is
deterministic with its thread count pinned).

2 Figures
=========

Synthesis gave 175,132 cells (30,400 um2). The outline is 361.80 x 180.90 um
at 51.97%, and the placed database holds 35,082 um2 of cells (56%), 1.0% of
them SLVT. The workload figure is 1,610 shots per 1,000 cycles.

.. table:: Placed timing, r07 and r09

   ============ ======== ============== ==============
   Check        Corner   r07 WNS (ps)   r09 WNS (ps)
   ============ ======== ============== ==============
   func setup   slow     -754.1         -421.2
   func hold    slow     +19.6          +19.6
   func setup   fast     +142.6         +288.4
   func hold    fast     -12.5          -12.6
   shift setup  slow     +3,656.9       +3,770.8
   ============ ======== ============== ==============

Setup TNS at the slow corner fell from -2,507 ns to -441 ns.

The mutant check catches 25 of 30 (at least 26 needed) and 18 of 20 in
control logic, after bench cases for the seam holds over a core reset and
the lanes' slanted-flag regions killed one of the r07 survivors. It stands
in ``signoff/pending``, so the CI step reports the sign-off run as open.

3 Worst paths
=============

The lane's ready chain is gone from the top of the list. The worst paths
now run from the clipper's outcome valid in lane 2 to the seam bank's
``request_ready`` in bank 0 (-421 ps), across the crossbar, and from one
bank's ``out_valid`` to the next bank's ``held_forward`` (-387 ps). Both are
control paths that cross the east half in one cycle, and both want a
register at the crossbar.

4 Layout
========

The lanes take about 60% of the width, against the 41% of the plan's
floorplan table, because they hold about three quarters of the cells; the
seam banks' logic is pushed east of their macros. The picture is
doc/images/r09_place.png.
