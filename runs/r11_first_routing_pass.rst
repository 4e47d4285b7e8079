.. ------------------------------------------------------------------
.. r11_first_routing_pass.rst   tree, repair and routing at the r09 RTL
.. ------------------------------------------------------------------

=========================================
r11 Clock tree and routing at the r09 RTL
=========================================

1 Run
=====

``make place`` (four threads, repeating r09), then ``make stitch``,
``make tree``, ``make cts`` and ``make grt`` with eight threads, on the RTL
of commit 7efad40 (the same RTL as r09). The flow is that of commit 3efac08
and its successors: the chains are stitched again after the tree with each
leaf net's flops together, and the tree build and its repair are separate
stages. Two runs of the repair stage were stopped and are part of this
record.

2 Clock tree
============

The tree builder made an H-tree of four levels for the core clock, with
its own delay buffers, and the 589 clock gates each drive a tree of their
own. 296 of the gates sit below a lane's list or sweep gate, so those
branches carry two gates in series. The balancing rounds then took the
early branches up to the late ones.

.. table:: Balancing rounds at the slow corner, placement parasitics

   ======= ================== ================== ==============
   Round   Earliest sink (ps) Latest sink (ps)   Buffers in all
   ======= ================== ================== ==============
   before  502.3              689.2              0
   1       587.1              707.8              264
   2       649.5              726.1              593
   3       675.8              767.7              798
   4       not measured       not measured       1,022
   ======= ================== ================== ==============

``scripts/check_clock.tcl`` on the repaired tree (placement parasitics,
``func``, slow corner) reads:

::

   check_clock: func  slow  clk   40790 pins  worst slew   99.2 ps at balance_56513577/A  over 60 ps: 50
   check_clock: func  slow  hclk    110 pins  worst slew  143.6 ps at clkbuf_3_0_0_hclk/A  over 60 ps: 8
   check_clock: func  slow  clk    30418 sinks  arrival 699.2 to 812.8 ps  skew 113.6 ps (limit 80)

The latency is the problem before the skew. The deepest branches are the
cascaded gates with trees below both gates, and every other branch is
padded to them, so the core registers see 700 to 813 ps at SS. With the
late derate on the capture side and the early one on the launch side,
every path between branches that part high in the tree loses a large part
of its period to that latency. The ``hclk`` tree's drivers were never
sized, since the slew rounds walk only the core tree.

3 Repair after the tree
=======================

After the tree the worst setup slack at SS was -1,136 ps on 39,074 failing
endpoints (-1,181 ps after the electrical repair, TNS -13,881 ns). Setup
repair on a tenth of them had not ended its first pass after 25 minutes,
and was stopped. Hold at FF failed on 8,423 endpoints (r08: 14,278 before
the chains followed the tree), worst -152 ps. Hold repair had not ended
its first pass after 45 minutes, and was stopped too. Both repairs are now
switched in ``flow/config.tcl``, and off for this pass.

The worst hold paths show three causes:

- Input ports: ``fig_tdata[101]`` into ``u_dist.skid[94]``, -109 ps at FF.
  The port's minimum delay counts from the mean arrival (441 ps), and the
  skid register behind its clock gate is clocked 110 ps after it. The same
  spread fails the sign-off's limit on port registers' clock arrival.
- Scan shift paths between leaves (``head_band_lower`` SI, -152 ps).
- SRAM write data into the seam banks' macros (``wd_in``, -130 ps), whose
  clock pins are balanced to the latest branch.

4 Global routing
================

The global router's resources after blockages:

.. table:: Routing resources (global router)

   ======= ============= ============
   Layer   Derated       Reduction
   ======= ============= ============
   M2      1,328,156     33.35%
   M3      2,101,444     24.11%
   M4      1,747,207     16.96%
   M5      1,812,435     17.12%
   M6      1,288,479     22.52%
   M7      960,312       17.28%
   ======= ============= ============

After 30 extra rounds overflow was left, and the router took the double
width and spacing rule off 63 clock nets (GRT-0273) and ran its rounds
again. It then converged with no overflow in 47 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1328156        683459           51.46%             0 /  0 /  0
   M3             2101444        996179           47.40%             0 /  0 /  0
   M4             1747207        616447           35.28%             0 /  0 /  0
   M5             1812435        276612           15.26%             0 /  0 /  0
   M6             1288479        206217           16.00%             0 /  0 /  0
   M7              960312         16601            1.73%             0 /  0 /  0
   Total          9238033       2795515           30.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1992629 um

So the block routes globally at 56% with the trunk on M5 and M6, but only
once the router gives up part of the trunk rule. The electrical repair on
the global route's parasitics that follows had not finished its first
iteration over 196,918 nets after 45 minutes, and the run was stopped
there. No detailed route, GDS or whole sign-off run came from it.

5 Next
======

The clock tree comes first. The cascaded gates go (the units' own gates
now run from the free clock with the unit's enable folded in, commit
after 65d2a9d), the ``hclk`` tree needs its drivers sized, and the
balancing should not add latency to the latest branch. A shallower tree
shortens every repair after it. The repairs at this size need a bound on
their time as well as their passes: hold buffers at the scan and port
paths should come from the tree and the chain order first.
