.. ------------------------------------------------------------------
.. r04_ci_landing.rst   flow through placement at the landed RTL
.. ------------------------------------------------------------------

=====================================
r04 Flow through placement at 6bf48cb
=====================================

1 Run
=====

``bash .ci/run`` on a clean clone of commit 6bf48cb, with an empty
environment, in 35 minutes. Every step passed: the model bench, the unit
benches, the twelve bench runs, ``signoff run --only
lock,design,bench,mutants`` (mutants 28 of 30 and 18 of 20), the flow through
placement with its SDC, layout, Vt and floorplan checks, and the early run
(placement, sdc, constrained and exceptions pass).

2 Figures
=========

Synthesis gave 225,028 cells and 33,966 um2. The outline is
380.16 x 190.08 um at 52.05%, and the placed database holds 250,490
instances (38,998 um2 of cells, 56%), 0.9% of them SLVT.

.. table:: Placed timing, r02 and r04

   ============ ======== ============== ==============
   Check        Corner   r02 WNS (ps)   r04 WNS (ps)
   ============ ======== ============== ==============
   func setup   slow     -579.0         -333.6
   func hold    slow     +19.2          +19.1
   func setup   fast     -20.7          +337.5
   func hold    fast     -12.7          -12.8
   shift setup  slow     not read       -476.3
   ============ ======== ============== ==============

Setup TNS at the slow corner is -502 ns, against -330 ns in r02: the worst
path has improved, but more endpoints now miss by small amounts.

3 Worst path
============

The dose lookup no longer appears. The worst paths now start at the core
reset's retiming flop ``u_rst_core.retimed`` in the south strip and end in
``u_bank0`` in the north-east corner (a clock gate, the ``scan_bits`` and
``entry_full`` registers), 40 cells deep, most of them buffers that carry one net across the die.
In the shift mode the worst path is ``hresetn`` to ``ahb_hresp`` (-476 ps) and
``test_mode`` to ``ahb_hresp`` (-324 ps): with the synchronizer bypassed, the
reset port reaches the response outputs through gates only, and the budgets of
half a period at each end leave no time for them.

4 Diagnosis and next step
=========================

One reset flop drives the synchronous reset of every unit across a 380 um
die, so the net is a long buffer tree inside one cycle. Each unit needs its own
registered copy of the retimed reset near it (a reset pipeline with a fixed,
specified latency), which keeps both reset edges synchronous and timed. The
hold misses of -12.8 ps at the fast corner are left for the repair after the
clock tree. The shift-mode port-to-port path needs the response outputs
driven from flops in test mode too. Size, the stalled timing-driven placement and the workload remain
as in r02 and r03.
