.. ------------------------------------------------------------------
.. r02_ci_trial.rst   flow through placement from a clean checkout
.. ------------------------------------------------------------------

==========================================
r02 Flow through placement, clean checkout
==========================================

1 Run
=====

``bash .ci/run`` on a clean clone of commit c702de1, with an empty
environment. It ran the model bench, the unit benches, the top-level bench,
``signoff run --only lock,design,bench,mutants``, and the flow through
placement (plain global placement, timing-driven placement switched off after
r01) with its checks and ``signoff run --early``.

2 Figures
=========

Synthesis gave 280,222 cells and 39,305 um2, of which 9,063 um2 are
sequential. The outline came to 407.16 x 203.58 um at 52.03% utilization, and
31,068 flops were swapped for scan flops. The placed database holds 308,889
instances (44,793 um2 of cells, 56%).

.. table:: Cells per unit at synthesis, r02

   ===================== ============ ========
   Unit                  Cells each   Copies
   ===================== ============ ========
   ``edge_list``         17,500       4
   ``pass_clipper``      16,600       4
   ``lane_loader``       13,300       4
   ``frac_regs``         12,164       1
   ``seam_xbar``         8,862        1
   ``seam_bank``         7,000-8,100  4
   ``lane_sweep``        6,689        4
   ``shot_merger``       3,723        2
   ``fig_distributor``   3,365        1
   ===================== ============ ========

.. table:: Placed timing, sign-off constraints, r02

   ============ ======== ============ ============
   Check        Corner   WNS (ps)     TNS (ns)
   ============ ======== ============ ============
   func setup   slow     -579.0       -330.0
   func hold    slow     +19.2        0
   func setup   fast     -20.7        -0.12
   func hold    fast     -12.7        -2.11
   shift setup  fast     -334.7       -0.66
   ============ ======== ============ ============

The checks passed: the SDC in three views, the layout check (12 macros legal,
supplies connected, placement legal), the floorplan check (70 of 70 items),
the Vt check (SLVT 0.8%), the bench (all ten runs) and the early run. The
mutant check stayed open at 25 of 30 (bar 26).

3 Worst paths
=============

The worst path starts at ``fig_tdata[48]``, a dose-class bit with its 530 ps
budget, crosses from the west edge to the dose tables in the register file's
south strip and comes back into ``u_dist.lane_context[53]``, arriving at
1,678 ps against 1,099 ps required. Eight buffers on each leg are wire. The
failing endpoints grouped by unit, from the 3,000 worst:

.. table:: Failing endpoints by unit, r02

   ==================== ============ ===========
   Unit                 Worst (ps)   Endpoints
   ==================== ============ ===========
   ``u_dist``           -579.0       202
   ``u_bank0``          -288.1       577
   lane clippers        -159.8       291
   ``u_bank1``          -131.0       533
   ``u_xbar``           -116.5       1,164
   edge lists           -74.9        140
   mergers              -71.8        36
   ``u_bank3``          -52.6        57
   ==================== ============ ===========

4 Diagnosis and next step
=========================

The dose lookup is a port-to-table-to-register path across the block and must
be registered at both ends in the distributor. The bank and crossbar misses
are the crossbar's long lane-to-bank wires at this size, since the lanes
spread into the east half (see the layout picture). The design is 5.6 times
its planned size, and the outline that 52% gives is 2.2 times the planned
area. Size comes first: every unit that misses is also over its cell budget.
