.. ------------------------------------------------------------------
.. r08_first_full_pass.rst   first pass beyond placement, stopped in routing
.. ------------------------------------------------------------------

==============================================
r08 First pass beyond placement, stopped early
==============================================

1 Run
=====

``make signoff`` (eight threads) in a work tree that held the unit rework
as it stood part-way (lane, clipper and shared units, between commits
2bd152f and cf30673 of main; 171,633 cells at synthesis; placed WNS
-481 ps), from its placed database. The
setup repair was left out of the clock tree and global routing stages for
this pass, because the first attempt spent 20 minutes in its first pass over
36,106 failing endpoints; hold repair stayed. The run was stopped after 17
of 30 extra rounds of global routing, when it was clear that detailed
routing could not finish in the session. No routed database, GDS or sign-off
report came from it.

2 Figures
=========

.. table:: Stages reached

   =================== ======================================================== ============
   Stage               Result                                                   Time
   =================== ======================================================== ============
   Scan stitching      16 chains, core chains of 1,993 and 1,994 flops           1 min
   Clock trees         tree, four balancing rounds (945 buffers), driver sizing  45 min
   Hold repair at FF   14,278 failing endpoints, 16,777 buffers, not all met     with above
   Setup after tree    -1,111 ps WNS, -12,999 ns TNS at SS (no setup repair)     with above
   Global routing      overflow left after the first 30 rounds; 58 clock nets    stopped at
                       lost their double-spacing rule to congestion              45 min
   =================== ======================================================== ============

.. table:: Routing resources after blockages (global router)

   ======= ============= ============
   Layer   Derated       Reduction
   ======= ============= ============
   M2      1,298,615     33.4%
   M3      2,059,281     24.1%
   M4      1,713,633     16.9%
   M5      1,776,890     17.1%
   M6      1,268,200     22.5%
   M7      942,121       17.3%
   ======= ============= ============

3 Diagnosis
===========

Three classes of failure show before routing ends. The setup miss after
the tree is the placed miss plus about 600 ps, from the tree's latency
(720 to 940 ps after balancing, with the 0.95 and 1.11 derates on the parts
of launch and capture that are not shared) and the combinational ready
chains across a lane, which commit 7ad95fe has since cut. Hold at the fast
corner fails on 14,278 endpoints: the scan paths from each flop's QN to the
next flop's SI are short, and the balanced tree's branches still differ by
90 ps. The global router does not converge at 56% cell utilization with
clock nets held to M5 and M6, where the trunk's double spacing and the
straps also sit, and it gives up the trunk rule on congested nets.

4 Next
======

Smaller lanes and fewer clock gates come first, since both the congestion
and the tree's latency follow from them. The scan order should keep
neighbouring flops of one clock branch together, so that the shift paths
need fewer hold buffers, and the leaf nets should leave M5 and M6 to the
trunk.
