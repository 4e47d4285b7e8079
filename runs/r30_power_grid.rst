.. ------------------------------------------------------------------
.. r30_power_grid.rst   drop by layer, M5 pitch, routed trunk tree
.. ------------------------------------------------------------------

===================================================
r30 Static drop by layer, M5 pitch, routed trunk tree
===================================================

1 Run
=====

r26's sign-off measured a static drop of 16.1 mV (2.30%) on VDD and on VSS
against the specification's 2%. The drop analysis was repeated on r26's
sign-off database in scratch OpenROAD sessions with ``analyze_power_grid``,
with the per-instance power, layer resistances and M9 feed points of that
sign-off run, first as it stood and then with one group of layers made
almost ideal (0.0001 ohm a square or a cut) at a time. Two more cases
removed r26's supply wires and built the grid again with ``flow/pdn.tcl``
at other M5 strap pitches. Only VDD was analysed, and r26's grid is the same
for both rails. The run then started ``make grt`` in a fresh clone of main at
1426c14 with an empty build folder.

2 Where the drop lies
=====================

The worst cell is a clock buffer of a lane 0 loader gate copy at (31.2,
133.7) um. The next worst 10 um squares lie at x 20 to 40 um in the lane
bands (15.6, 14.9 and 13.5 mV) and in the middle band at x 220 to 240 um
(13.0 mV). The cases are listed in the next table.

.. table:: Worst VDD drop, r26 layout and power

   ======================================================= ========= =======
   Case                                                    Drop (mV) Drop
   ======================================================= ========= =======
   As signed off (M5 straps at 10.752 um)                  16.1      2.30%
   M9 almost ideal                                         13.1      1.86%
   M8 and V8 almost ideal                                  14.4      2.06%
   M5 to M7 and V4 to V7 almost ideal                      10.5      1.50%
   M1 to M4 and V1 to V3 almost ideal                      6.55      0.94%
   Each SRAM at 2.0 mW in all                              14.9      2.12%
   Each SRAM at its Liberty power only (2.41 mW)           15.1      2.15%
   Grid built again, M5 straps at 7.296 um                 9.36      1.34%
   Grid built again, M5 straps at 5.376 um                 7.65      1.09%
   ======================================================= ========= =======

The rails and their stacks from M2 to M5 hold 9.5 mV of the 16.1 mV at the
worst cell, and 11 mV in its 10 um square. A rail of 0.018 um on M1 and M2
reaches each M5 strap through single cuts on V1 to V4, and over the loaders'
clock gates and flops the current of 10.75 um of rail runs through each
stack. The SRAMs are not the cause. Sign-off adds the specification's 2 mW to
each SRAM's own Liberty power (2.42 mW at the workload), so each counts 4.42
mW, but with 2 mW in all the drop still reads 2.12%.

3 Fix
=====

``flow/pdn.tcl`` sets the M5 straps 38 reserved M7 pitches apart (7.296 um)
instead of 56 (10.752 um), still with their middles halfway between two
reserved tracks. That gives 49 straps a rail instead of 33, each rail's
current a stack every 7.3 um, and 1.34% on r26's layout. A pitch of 5.376 um
gives 1.09%, but doubles the straps on M5 and the stacks on M3 to M6, which
the clock trunks and signals share. 7.296 um leaves the top 0.66 points of
the 2%. Built on r26's layout, it placed every M4 to M5 via over the SRAMs
without a warning, where 5.376 um left 110 vias out at a strap on an SRAM's
edge.

4 Flow to the global route
==========================

``make grt THREADS=4`` in the clean clone at 1426c14 ran every stage from
synthesis. The netlist is the same as r29's (154,369 cells), and so is the
placement but for the grid's stacks (global placement's overflow 4.39
against 4.27 tiles' worth). The tree stage built the same tree as r29's trial
b: 1,577 cluster drivers, registers at 381.4 to 418.1 ps, worst slew 50.1 ps.
Its repair left setup at 0.0 ps and hold at +10.0 ps in the flow's view with
813 hold buffers. The stages' figures are listed in the next table.

.. table:: r30 through the global route

   ================================= ===================================
   Item                              Figure
   ================================= ===================================
   Floorplan                         51.97%, 98 M5 straps, 3,185 stacks
   Global route                      0 overflow, 26.39% of resources
   Trunk on the global route         clk 266 nets, 12,053.8 um, 100.0% on
                                     M5 and M6; hclk 4 nets, 115.1 um
   Clock drivers stepped up          122, 18 and 4 in three rounds, 11 at
                                     their largest size
   Setup before the repair there     -75.6 ps, -0.60 ns
   Repair on the global route        8,236 slew violations, 5,240 buffers,
                                     6,303 cells resized
   After that repair (flow's view)   setup 0.0 ps, hold -14.8 ps
   ================================= ===================================

The detailed route then started on fourteen threads (``make route
THREADS=14``) in place of r29's.

5 Detailed route
================

The detailed route ended with no violation after 44 passes in 1 h 20 min
(peak 31.3 GB): 89,102 violations after the first pass, 17,022, 13,712, 508
and 24 after the next four, and 6 from the sixth pass to the 43rd. It left
1,383,646 um of wire and 2,290,052 vias. The project's checks read on its
database and extracted parasitics (``5_2_route.spef``) are given in the next
table.

.. table:: r30 routed, before the ECO

   ================================ ==========================================
   Item                             Figure
   ================================ ==========================================
   Trunk share, clk                 89.5% (10,285.9 um; M2 70.6, M3 462.4, M4
                                    515.5, M7 27.4 um off M5 and M6)
   Trunk share, hclk                97.5% (105.2 um)
   Free M7 tracks                   0 of 312 M7 segments on reserved tracks
   Core skew                        50.7 ps at SS, 36.1 ps at FF
   Clock slew, SS                   17 pins over 60 ps, worst 62.3 ps
   Clock slew, FF                   55.5 ps worst, none over
   ECO's timer, before repair       setup -16.8 ps, -81.3 ps in all; hold
                                    -1.5 ps; 68 slew, capacitance and fanout
                                    violations (r26: 2,231)
   ================================ ==========================================

The clock pins over 60 ps are the clock inputs of gate copies in lane 0's
edge list and clipper, on two tap nets. Their taps are already the largest
buffer at SLVT (BUFx16f). The global route's clock driver step had stepped
their gates from ICGx5 (1.4 fF at the clock pin) to ICGx5p33DC (3.5 to 5.8
fF), so one tap drove 64 fF of pins and 5.9 fF of wire and read 56.2 ps at
its own output. The step now takes a faster Vt of the same size first,
which keeps the input load, and the next size only at SLVT (e2336ee, run
r31).

The ECO's repair on the extracted route gave 5 leaf drivers a faster Vt,
inserted 16 buffers and resized 1 cell for 25 slew violations, gave 6 cells
a faster Vt for 12 setup endpoints, and inserted 15 hold buffers for 14 hold
endpoints. It changed 62 nets and removed 31 wires.

6 ECO router
============

The ECO's router stopped in its first pass on two pins without an access
point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane0.u_edges.entry_y_upper\[199\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_lane1.u_clipper.entry_inverted\[522\]$_DFF_P_/SE does not have access point

Both are scan flops that the ECO did not touch, on scan enable nets that it
did not touch either, and in the routed database they stand beside logic
and decap cells. The ECO
(4dd1e5c, run on r30 with that commit's ``flow/eco.tcl``) now gives the new
and resized cells a site of padding on each side, and when the router stops
on such pins it removes the wires of their cells' nets and runs again. The
padding alone changed nothing: the same two pins stopped the second run.
The retry removed 10 wires on the two flops, and the router's next attempt
passed the point where the first had stopped. Its first pass then read
20,456 violations at 30%, where the detailed route of the whole block had
ended with none, so the incremental router works over much more than the
62 changed nets, as in r26's ECO (39,658 after its first pass, 3,279 after
its fifth, stopped).

7 Not checked
=============

The regridded databases of section 2 were not routed or checked for DRC,
and their drop rests on r26's placement. The figure for the new grid comes
from r30's sign-off.
