.. ------------------------------------------------------------------
.. r31_clock_vt_first.rst   leaf drivers stepped by Vt before size
.. ------------------------------------------------------------------

==========================================
r31 Clock leaf drivers stepped by Vt first
==========================================

1 Run
=====

r30's detailed route left 17 gate clock pins over 60 ps at SS (worst 62.3
ps) on two taps, each at the largest buffer and SLVT already (record r30).
The global route's clock driver step had moved their gates up a size, from
ICGx5 with 1.4 fF at the clock pin to ICGx5p33DC with 3.5 to 5.8 fF. Commit
e2336ee makes the step take a faster Vt of the same size first, which keeps
the input load, and the next size only at SLVT.

r31 is a clean clone of main at e2336ee whose build folder took r30's
databases and content stamps up to the tree's repair (``4_cts.odb``). The
stamps of those stages matched, so ``make grt THREADS=4`` ran only the global
route and its repair. Both runs' global route databases before the repair
(``5_1_route.odb`` with ``5_1_route_slow.spef``) were read by the clock check
at SS in the functional mode.

2 Figures
=========

The clock driver step stepped up 128, 20 and 1 drivers in three rounds, and
left one at its strongest above 55 ps (r30: 122, 18 and 4, with 11 at their
largest size). The clock check on the two global routes is compared in the
next table.

.. table:: Clock check at SS on the global route's parasitics

   ===== ============== ================= ========== ==========
   Run   Pins over 60   Worst slew        Core skew  Arrivals
   ===== ============== ================= ========== ==========
   r30   30             65.6 ps           50.5 ps    353.5 to 404.0 ps
   r31   0              54.6 ps           44.5 ps    353.5 to 397.9 ps
   ===== ============== ================= ========== ==========

On r30's global route the gate copies of lane 0's edge list read 62.7 ps, as
they did on its detailed route. On r31's none is over 60 ps, and the skew is
6 ps smaller. Setup on the global route's parasitics before the repair there
reads -75.7 ps (r30: -75.6 ps), and hold +8.3 ps (r30: +3.6 ps).

3 Not run
=========

r31 was not routed in detail in this session, since r30's ECO needed the
memory. The fix goes into the next whole run.
