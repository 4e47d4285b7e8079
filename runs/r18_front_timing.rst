.. ------------------------------------------------------------------
.. r18_front_timing.rst   size divider and band line paths
.. ------------------------------------------------------------------

====================================
r18 Size divider and band line paths
====================================

1 Run
=====

``make place`` (two threads) on branch ``fronttime`` at commit 63103c2,
on r16's RTL (e744a1a) with two changes. The size divider keeps its own
flop copy of the maximum shot size, which replaces the limit stored with
each cached result, so the start compare reads a nearby flop instead of
the register file across the die. The copy follows its shadow register
one cycle later, and no figure can see the difference, because the
shadow copies load only while idle and ``fig_tready`` rises two cycles
after the load. Each pass's band line takes one adder for the distance
to its next stripe line, whose carry picks the stripe index from one
shared decrement; a comparison with the old logic over 2 million random
cases found no mismatch. Units, the 12 bench runs and the mutant check
(28 of 30, 15 of 20) pass, and the workload figure stays at 1,686.

2 Figures
=========

.. table:: r16 against r18

   ============================== ================ ================
   Figure                         r16 (e744a1a)    r18 (63103c2)
   ============================== ================ ================
   Cells at synthesis             150,620          149,813
   Setup at SS, WNS               -55.5 ps         -31.5 ps
   Setup at SS, TNS               -2.04 ns         -0.91 ns
   Placed instances               172,717          171,984
   ============================== ================ ================

The clippers have no path under +100 ps. The worst path is the edge
list into the sweep's least upper end in lane 3, which r19 takes on.
