.. ------------------------------------------------------------------
.. r06_clock_tree.rst   clock tree trials on the r05 placement
.. ------------------------------------------------------------------

===================================
r06 Clock tree on the r05 placement
===================================

1 Run
=====

``flow/cts.tcl`` on the placed and stitched r05 database (189,256 cells at
synthesis), four threads, in five trials between commits c764ab1 and
2bd152f. Each trial was judged on the tree before timing repair
(``4_1_tree.odb``) with ``scripts/check_clock.tcl`` at the slow corner in
the ``func`` mode on placement parasitics (``SPEF=estimate``). Timing repair
was stopped in each trial, because the RTL then in work changes the paths.

2 Figures
=========

.. table:: Core sinks (registers and SRAM clock pins) at the slow corner

   ====================================================== ============== ========= ========== ===========
   Trial                                                  Arrival (ps)   Skew (ps) Slew > 60  Buffers
   ====================================================== ============== ========= ========== ===========
   Tree builder alone, SRAMs on the nearest leaf          561 to 760     199       not read   0
   Balancing with BUFx2 at the load, three rounds         748 to 878     130       not read   909
   Balancing with BUFx4f at the load, four rounds         817 to 909     92        211        1,217
   Buffers at the branch point, BUFx4 root, sizing        822 to 956     133       343        1,798
   Buffers at the load, BUFx24 root at the pin, sizing    723 to 817     94        62         about 1,200
   ====================================================== ============== ========= ========== ===========

3 Diagnosis
===========

The tree builder puts the 546 clock gates on a tree of their own and
delays the register tree by 14 BUFx24 cells (about 340 ps) to meet it, which
gives insertion delays of 560 to 740 ps. Gated flops then arrive 40 ps
before ungated ones on the median, and an SRAM on a shared leaf comes
last because of its large clock pin. Balancing from the root down brings the
spread from 199 ps to about 92 ps, for about 1,200 buffers and 60 to 150 ps
more latency. A buffer's delay with its wire varies from 26 to 37 ps, so
each round takes fewer buffers than the gap needs, and the latest branch
still moves later by a few tens of picoseconds per round. Chains placed at
the branch point let their last buffer drive the long wire and balanced
worse. The slew misses sit at the inputs of balancing chains fed over long
wires and at the hclk tree, whose root was far from its pin.

4 Decision and open points
==========================

The last trial is the flow's setting: balancing buffers stand at their
branch's input, each root buffer moves next to its clock pin, and tree
drivers are sized for 50 ps. The skew target of 80 ps is not met (94 ps)
and 62 tree pins remain over 60 ps before routing; both stay open. Fewer
clock gates in the RTL, which the tree builder treats as separate trees,
are the next lever.
