.. ------------------------------------------------------------------
.. r29_trunk_clusters.rst   trunk clusters cut at gaps, routed trunk share
.. ------------------------------------------------------------------

================================================
r29 Trunk clusters cut at gaps, and trunk share
================================================

1 Run
=====

``make stitch`` on a fresh clone of main at aca0ae5 (frozen RTL with the
register port change of 8ad8703), then the tree stage of two trials on four
threads, and ``make route THREADS=10`` from the tree of trial b with main at
b572e07. Trial b's tree database was copied into the run's folder with its
stamp, which equals the stamp of that commit's tree stage. Figures are at SS
unless stated.

2 Detoured leaf nets
====================

On trial 7's tree (record r28), global routed again from its database, two
gate copies of lane 1's edge list drove 33.0 fF of leaf net where their
neighbours drove under 10 fF, and read 343.8 ps and 183.2 ps of clock slew
on the global route's parasitics. Each copy's ten registers lay in two
groups 25 um apart along one row (x 170 to 177 um and 202 um at y 153 um),
which the cluster rule let pass, since its half perimeter was 35.7 um
against 40. The global route took the net 65 um south round the congested
edge lists and back (guides on M2 and M3 from y 155 down to y 88 um), 8.4
kohm of wire in all.

3 Clusters
==========

A gate's registers are now cut first where they leave a gap of more than
10 um along the longer side, and then into the fewest clusters that hold
them, in proportion. Halving had left 13.9 registers a cluster on average.
The trials ran the tree stage on the run's own placement.

.. table:: Tree stage trials

   ===== ============================ ======== ====== ======= ========== =============
   Trial Clusters                     Drivers  Trunk  Worst   Registers  Trunk half
                                               nets   slew               perimeter
   ===== ============================ ======== ====== ======= ========== =============
   r28   halves, 24 within 40 um      2,376    268    50.3 ps 379 to 416 8,706 um
   a     gaps, 24 within 40 um        1,721    265    50.1 ps 384 to 418 8,431 um
   b     gaps, 28 within 45 um        1,577    266    50.1 ps 381 to 418 8,334 um
   ===== ============================ ======== ====== ======= ========== =============

Trial b was taken, for the fewer trunk pins. r28's row is on r26's
placement, so its figures compare only roughly.

4 Repair and global route
=========================

The tree's repair left setup at 0.0 ps and hold at +10.0 ps in the flow's
view with 813 hold buffers (r26's tree: 2,848). The global route has no
overflow (26.20% of resources). Its clock driver step stepped up 123, 12 and
1 leaf drivers in three rounds, and left 7 at their largest size above
55 ps. On the global route's parasitics, before the repair on routed wires,
setup read -31.7 ps and -0.35 ns, and hold +3.2 ps (flow's view), against
r26's -114.6 ps, -4.52 ns and -49.6 ps. The repair there, with 25% of the
slew limit in hand, mended 8,194 slew violations with 5,142 buffers and
6,313 resized cells.

.. table:: Trunk on the global route

   ===== ====== ============ ======================== =======
   Clock Nets   Wire         M5, M6                   Share
   ===== ====== ============ ======================== =======
   clk   266    12,052.7 um  6,184.5 um, 5,868.2 um   100.0%
   hclk  4      115.7 um     25.6 um, 90.1 um         100.0%
   ===== ====== ============ ======================== =======

5 Trunk share on a detailed route
=================================

The global route gives every trunk net the clock layers only, so it reads
100% by construction. To measure the share that a detailed route gives this
tree, a scratch session took the run's ``4_cts.odb``, removed every net but
the 270 trunk nets and every cell but their 1,849 cells and the SRAMs, and
routed what was left (global route, then four detailed passes on four
threads). With no signal wire in the way this is the best case for the
tree.

.. table:: Trunk wire of the tree alone, detailed route

   ============ ============ ========================================
   Layer        Wire         Note
   ============ ============ ========================================
   M5, M6       9,369.5 um   4,708.4 um and 4,661.1 um
   M2 to M4     947.1 um     118.7, 419.2 and 409.2 um
   M7           8.8 um
   Share        90.7%        270 nets with 2,119 pins
   ============ ============ ========================================

The wire off M5 and M6 comes in two parts. Each pin takes a via stack with
landings and jogs on M2 to M4, a median of 0.39 um a pin. And 86 tap nets,
whose drivers stand close together, were routed mostly on M3 and M4 between
their pins, 652 um of the 956 um in all (one tap net of 16 pins holds
13.1 um on M3 against 5.6 um on M5). The detailed route's M5 and M6 wire is
also shorter than the global route's count of it (9,369 um against 12,053
um), since the global route counts in whole routing cells. At 0.39 um a pin,
95% needs at least 7.4 um of M5 and M6 wire for each trunk pin, where this
tree has 4.4 um. Fewer cluster drivers, or drivers kept apart under each
tap, are what can move it.

6 Not run
=========

The first detailed route was killed by the kernel for memory, at 16 GB and
10% of its first pass, while scratch sessions of this record and r26's
sign-off run shared the machine. The second start was killed the same way at
28 GB in its first pass. The third ran two passes on ten threads and was then
stopped by hand in favour of r30, which runs the same RTL, tree and routing
flow on the grid with closer M5 straps. Its passes are compared in the next
table.

.. table:: Detailed route violations after each pass

   ===== ============= ============
   Run   First pass    Second pass
   ===== ============= ============
   r26   107,131       26,903
   r29   85,924        15,501
   ===== ============= ============

The routed trunk share, the clock slew on routed wires and the sign-off
figures of this tree come from r30.
