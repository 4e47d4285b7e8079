.. ------------------------------------------------------------------
.. r03_smaller_units.rst   synthesis after the first area reduction
.. ------------------------------------------------------------------

======================================
r03 Synthesis after the area reduction
======================================

1 Run
=====

``make place`` on a clean clone of commit 296fc52, which holds the lane,
clipper, bank and crossbar changes of commit 0af770f. Synthesis and the
floorplan finished. Placement was stopped, because the distributor change of
commit 6bf48cb followed and the next run of the flow covers it.

2 Figures
=========

Synthesis gave 225,453 cells and 33,953 um2 (8,657 um2 sequential), against
280,222 cells in r02, and the outline that 52% gives shrank to
380.16 x 190.08 um (52.01%).

.. table:: Cells per unit at synthesis, largest copy, r02 and r03

   ===================== ========== ========== ========
   Unit                  r02        r03        Copies
   ===================== ========== ========== ========
   ``edge_list``         17,824     14,502     4
   ``pass_clipper``      16,661     14,842     4
   ``lane_loader``       13,622     9,378      4
   ``lane_sweep``        6,689      5,507      4
   ``seam_bank``         8,102      5,367      4
   ``seam_xbar``         8,862      4,985      1
   ``frac_regs``         12,164     12,164     1
   ===================== ========== ========== ========

3 Diagnosis
===========

Moving load enables onto clock gates and dropping duplicated arithmetic saved
20%, which is the most that such changes give. The block is still 4.5 times
its planned size. A lane costs about 44,000 cells, of which the clipper's two
full-width cutters and the edge list's 32 parallel entries are two thirds, and
the register file's two dose tables of 64 x 16 flops with their read
multiplexers cost 12,000. Reaching the locked ceiling of 100,000 cells needs
architectural changes: a clipper that shares one cutter between the passes or
works in subfield-relative 13-bit positions, dose tables in latches or a small
SRAM, and an edge list with fewer comparator bits per entry.
