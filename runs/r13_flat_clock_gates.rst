.. ------------------------------------------------------------------
.. r13_flat_clock_gates.rst   lane gates taken out of series
.. ------------------------------------------------------------------

=====================================
r13 Lane clock gates taken out of series
=====================================

1 Run
=====

``make place`` (four threads), then ``make stitch tree`` (eight threads),
in a work tree at commit 2b2fbb8's RTL, where the edge list's and sweep's
own 296 clock gates run from the free clock with their unit's enable
folded in, instead of from the lane's list or sweep gate. The bench, the
unit benches and the mutant check pass on it (28 of 30 before, 27 of 30
after, 16 of 20 in control both times). The tree stage is compared with
r11, whose RTL had the gates in series.

2 Figures
=========

.. table:: Core sink arrivals at SS during balancing, placement parasitics

   ========= ========================= =========================
   Round     r11, gates in series (ps) r13, gates apart (ps)
   ========= ========================= =========================
   before    502.3 to 689.2            400.0 to 490.7
   1         587.1 to 707.8            444.2 to 548.4
   2         649.5 to 726.1            510.5 to 604.8
   3         675.8 to 767.7            567.5 to 647.4
   ========= ========================= =========================

The tree builder's own tree is 100 ps shorter and its spread falls from
187 ps to 91 ps. The balancing rounds then add about 160 ps of latency and
leave the spread near 80 ps, so they cost more than they gain on this
tree; the next tree run should judge it without them.

Placed setup at SS was -237.6 ps (TNS -382 ns) against -150.5 ps in r12.
The worst paths are the same loader paths as in r12, in lane 3 instead of
lane 0, so the difference is the placement of that path and not the
gates, which add one AND gate ahead of each moved gate's enable. The cell
count at synthesis is 168,033.
