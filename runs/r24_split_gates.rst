.. ------------------------------------------------------------------
.. r24_split_gates.rst   clock gates split by cluster, hold keeps setup
.. ------------------------------------------------------------------

====================================================
r24 Clock gates split by cluster, hold repair on setup
====================================================

1 Run
=====

``make cts THREADS=2`` on branch gatesplit (commit db78e44), from the
stitched database of r23 (``3_scan.odb``, RTL of 251c6e6), so that the
tree and its repair are the only change. Three changes against r23:

- A clock gate with more registers than one cluster is copied for each
  cluster of up to 24 registers within 40 um, with the same clock,
  enable and test enable (``flow/clock_gate_split.tcl``). 306 gates got
  1,514 copies.
- Hold repair keeps setup (``-allow_setup_violations`` off).
- The slew sizing counts a tree net's driver output too (commit
  87ff1f7).

The first try of this run built its tree in 50 minutes and then lost
the database, because the branch's build folder had no ``logs`` folder,
``tee`` failed and make deleted the stage's output.

2 Figures
=========

.. table:: r23 against r24 after the tree and its repair

   ==================================== ================ ================
   Figure                               r23              r24
   ==================================== ================ ================
   Clock gates                          533              2,047
   Balance buffers                      3,565            2,596
   Latest core sink at SS (estimate)    551.6 ps         516.0 ps
   Core skew at SS, placement RC        54.3 ps          54.9 ps
   Worst tree slew at SS                59.1 ps          56.6 ps
   Setup before repair (flow view)      -119.3 ps        -133.2 ps
   Hold buffers                         9,558            4,047
   Setup at SS, WNS (sign-off view)     -126.9 ps        -52.5 ps
   Setup at SS, TNS                     -602.4 ps        -177.9 ps
   Hold at FF, WNS                      +8.5 ps          +7.3 ps
   Shift hold at FF, WNS                +9.4 ps          +9.4 ps
   Instances                            189,707          191,772
   Design area, utilization             36,009 um2, 60%  37,666 um2, 63%
   ==================================== ================ ================

The split took 36 ps off the latest sink, and with it about 1,000
balance buffers. Gate enables now fan out to the copies, so the worst
enable before repair read 14 ps worse, at lane 3's held gate. Hold
repair that keeps setup used fewer than half the buffers and left setup
74 ps better. The design area grew by 1,657 um2 although the hold buffers fell by
5,511. The gates' copies account for about 450 um2, and the buffers'
count rose by 551 (52,552 against 52,001), so the growth lies in the
cells' sizes, which were not broken down. The remaining misses are all
paths from ports into a gate
enable or into ``fig_tready``:

::

   -52.5  fig_tvalid      -> u_dist.u_pick_gate ENA
   -25.3  fig_tdata[119]  -> u_dist.fig_tready
   -23.8  fig_tvalid      -> u_dist.u_input_gate copy 15 ENA
   -17.3  fig_tvalid      -> u_dist.u_input_gate copy 13 ENA
   -10.6  shot1_tready    -> u_merge1.u_out_gate copy 6 ENA

The distributor's input change (commit 21c3920 on main) removes the
first four: its figure inputs reach only flop D pins. The shot streams'
ready inputs into the mergers' output gates are the same kind of path
and are still open.

3 Decision
==========

Both changes are merged into main. Neither was routed here, and the
copies of the gates have not yet met sign-off's equivalence and
structure checks.
