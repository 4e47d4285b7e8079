.. ------------------------------------------------------------------
.. r32_release_candidate.rst   whole run of main for the release
.. ------------------------------------------------------------------

=============================
r32 Release candidate, begun
=============================

1 Run
=====

``make cts THREADS=4`` in a clean clone of main at 9366cad with an empty
build folder, then ``make grt THREADS=4``. The commit holds the grid with
M5 straps 7.296 um apart (1426c14), the clock leaf step by Vt first
(e2336ee) and the ECO's padding and router retry (4dd1e5c). The run is to go
on with ``make signoff SIGNOFF_FLAGS=--record`` from its content stamps.

2 Figures
=========

Synthesis gave r30's netlist again (154,369 cells, the same file), the
floorplan 51.97%, and the tree stage r30's tree: 1,577 cluster drivers,
registers at 381.4 to 418.1 ps, worst slew 50.1 ps. The tree's repair left
setup at 0.0 ps and hold at +10.0 ps in the flow's view. The floorplan check
passed all 70 items on its placement, and the layout check found the 12
macros legal, the supplies connected and the placement legal.

3 Not run
=========

The global route was stopped before its end, so that the landing's CI had
the machine. Everything from the global route on is still to run.
