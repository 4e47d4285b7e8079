.. ------------------------------------------------------------------
.. r17_port_buffers.rst   port buffers on the flat netlist only
.. ------------------------------------------------------------------

====================================
r17 Port buffers on the flat netlist
====================================

1 Run
=====

``make place`` (four threads) at commit 462253c, which is r16's RTL with
one synthesis change. ``insbuf`` had run while the units kept their
hierarchy, so every feedthrough of a unit's ports took a BUFx2 that
stayed once the netlist was flattened. It now runs on the flat netlist,
where it buffers only the block's own ports.

2 Figures
=========

.. table:: r16 against r17

   ============================== ================ ================
   Figure                         r16 (e744a1a)    r17 (462253c)
   ============================== ================ ================
   Cells at synthesis             150,620          149,405
   BUFx2 (R) at synthesis         1,284            69
   Die                            353.16 x 176.58  353.16 x 176.58
   Utilization at the floorplan   52.14%           52.00%
   Setup at SS, WNS               -55.5 ps         -54.5 ps
   Setup at SS, TNS               -2.04 ns         -2.20 ns
   Hold at FF, WNS                -11.9 ps         -11.9 ps
   Shift setup at SS              +3,616.2 ps      +3,747.1 ps
   SLVT share                     1.2%             1.1%
   Placed instances               172,717          171,664
   ============================== ================ ================

The count is under the ceiling of 150,000 by 595 cells. The outline
keeps its size, since the floorplan rounds the die to the row and track
grid. The worst paths are r16's two, in the other order:

::

   u_lane2.u_edges.walk_y_upper_inverted[0][0]  to  u_lane2.u_sweep.candidate[48]  -54.5 ps
   u_regs.geometry_inverted[81]  to  u_lane0.u_clipper.divider_part[11]           -47.8 ps

3 Scan stitch
=============

The next stage stopped:

::

   Error: scan_stitch.tcl, 43 scan: scan_out[0] has no port buffer

On the flat netlist the tie cell of the tied-low scan outputs drives
``scan_out[0]`` itself, and insbuf buffers only the other fifteen from
it. The change was taken back (commit 42f8bf9). The version that
landed runs insbuf on the top module alone, before flattening, so that
the block's own ports keep their buffers. On r16's RTL it gave 149,352
cells, and ``make stitch`` then stitched the 15 core chains at 2,065 to
2,066 flops each (commit bdc94b3).
