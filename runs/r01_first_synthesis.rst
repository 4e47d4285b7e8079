.. ------------------------------------------------------------------
.. r01_first_synthesis.rst   first synthesis and placement of the block
.. ------------------------------------------------------------------

===================================
r01 First synthesis and placement
===================================

1 Run
=====

The first synthesis of the whole RTL ran on the working tree between commits
1e8734b and fd4a8d0, before the lane and clipper files were committed, with
``make synth`` and the flow's delay-oriented ABC script. Placement followed
with ``make place``.

2 What the tools said
=====================

Synthesis gave 350,461 cells and 46,017 um2, of which 7,062 um2 are the twelve
SRAM macros, and about 31,000 flops. The largest units were these.

.. table:: Cells per unit, r01

   ================== ============ ========
   Unit               Cells each   Copies
   ================== ============ ========
   ``edge_list``      35,000       4
   ``pass_clipper``   16,500       4
   ``lane_loader``    13,600       4
   ``frac_regs``      12,200       1
   ``seam_xbar``      8,900        1
   ``seam_bank``      7,400-8,000  4
   ``lane_sweep``     6,600        4
   ================== ============ ========

Timing-driven global placement stopped making progress after its first
timing repair. It was stopped after 55 minutes, and a second try with
``-keep_resize_below_overflow 0`` after 37. Plain global placement finished in
12 minutes. The placed database (387,337 instances, 52,516 um2 of cells, 56%)
read with the sign-off constraints gave these figures.

.. table:: Placed timing, r01

   ============ ======== ============ ============
   Mode         Corner   WNS (ps)     TNS (ns)
   ============ ======== ============ ============
   func setup   slow     -1,248       -19,090
   func hold    slow     +19.4        0
   func setup   fast     -132         -192
   func hold    fast     -12.6        -1.43
   ============ ======== ============ ============

The worst path ran from ``u_lane0.u_sweep.list_expire_y[14]`` to
``u_dist.close_mask[1]`` through about 60 gates, arriving at 2,354 ps against
1,106 ps required.

3 Diagnosis
===========

The block is seven times its planned 50,000 cells and twice the locked ceiling
of 100,000. An area-oriented mapping still gave 319,000 cells, so the size
comes from the RTL and not from the mapping. The edge list, loader and clipper
carry wide parallel arithmetic and load-enable selects in front of every
flop. The timing miss is logic depth in the sweep's idle and close path and
in the loader's dose path, and placement at this size cannot repair it.

4 What followed
===============

Timing-driven global placement is switched off in the flow settings while the
block is at this size. The lane, clipper, bank and crossbar RTL moved load
enables onto clock gates and dropped duplicated arithmetic (commit after
84bc50f), and the counts at the next synthesis are in r02. The lane count
stays at four. With the counts of r02 a lane costs about 54,000 cells and the
shared logic about 64,000, so three lanes would give about 226,000 cells,
four 280,000 and five 335,000. Every lane count is far above 50,000, and four
lanes are the fewest that can keep both streams full, so the planned size is
corrected rather than the lane count, and the RTL must still come down to the
ceiling.
