.. ------------------------------------------------------------------
.. r12_merged_units.rst   placement after the bank and lane rework
.. ------------------------------------------------------------------

==========================================
r12 Placement after the bank and lane rework
==========================================

1 Run
=====

``make place`` (four threads) in a clean work tree at commit 65d2a9d, which
adds to the r09 RTL the seam bank's shot queue and its registered merge
test, the clipper's registered idle, the lanes' registers stored inverted,
the distributor's shared vertex checks, the sweep's tie rank and a loader
pair queue of six entries.

2 Figures
=========

.. table:: Synthesis and placement, r09 and r12

   ================================ ============== ==============
   Figure                           r09 (7ad95fe)  r12 (65d2a9d)
   ================================ ============== ==============
   Cells at synthesis               175,132        167,570
   Cell area at synthesis (um2)     30,392         30,267
   Outline (um)                     361.80 x 180.90 361.80 x 180.90
   Utilization                      51.97%         51.93%
   Placed setup WNS at SS (ps)      -421.2         -150.5
   Placed setup TNS at SS (ns)      -440.6         -328.1
   Placed hold WNS at FF (ps)       -12.6          -11.9
   Shift setup WNS at SS (ps)       +3,770.8       +3,595.9
   SLVT share                       1.0%           1.0%
   Workload (shots per kcycle)      1,610          1,642
   ================================ ============== ==============

The mutant check on commit 65d2a9d catches 28 of 30 and 16 of 20 in
control logic (``make signoff-function``); its 12 bench runs took 59 s
together on a loaded machine, which the tool notes as slow for gate
simulation and mutants.

3 Worst path
============

The seam banks, mergers and crossbar have no failing path left. The worst
paths run in each lane's loader, from ``order_read`` to the pair queue's
entries (``g_pair[0].entry_inverted``), -150.5 ps. About 300 ps of the
path is a chain of wire buffers: lane 0's cells spread over the north
half of the die to the seam banks (r12's layout picture, in the
repository at commit b5a92da), so the loader's select crosses far more wire
than its logic needs.

::

   u_lane0.u_loader.order_read[1]$_SDFFE_PN0P_/QN (SDFHx1)        109.7  109.7
   ...                                                             ...
   _179660_/Y (OR4x2)                                              85.9   478.3
   wire2821/Y (BUFx3) .. wire2111/Y (BUFx6f), seven buffers       326.7  805.0
   _173711_/Y (XNOR2x2)                                            67.6   872.7
   _175396_/Y (AND5x1) and three BUFx2 of fan-out                  302.2  1174.9
   u_lane0.u_loader.g_pair[0].entry_inverted[79]$_DFF_P_/D        66.6  1241.5
   slack (VIOLATED)                                                       -150.5

4 Next
======

The loader's queue select wants a register between the order read and the
entry write, or the lanes a region each so that a lane's cells stay in its
band.
