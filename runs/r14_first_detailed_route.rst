.. ------------------------------------------------------------------
.. r14_first_detailed_route.rst   repair, global and detailed routing
.. ------------------------------------------------------------------

=======================================
r14 Repair, global and detailed routing
=======================================

1 Run
=====

``make cts grt`` (eight threads) and ``make route`` (twelve threads) on
r13's tree, in a work tree of commit c495c4d, whose RTL is that of
2b2fbb8. The repair on global-route parasitics is switched off in that
commit. Detailed routing first stopped at once on an option that this
OpenROAD no longer takes:

::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone (commit cf056b5),
and the stage was started again on the same global route.

2 Repair after the tree
=======================

The repair stage stitched the chains again by leaf (2,116 to 2,117 flops
a core chain) and its electrical repair added 1,516 buffers and resized
767 cells in 8 minutes. Hold and setup repair were off. The stage's own
report read -1,164.5 ps. ``report.tcl`` on the same database, in
sign-off's func view with clock wires on M5, reads:

.. table:: Timing after the repair, placement parasitics

   ====== ====== ============ ============== ==================================================
   Corner Check  WNS (ps)     TNS (ns)       Worst path
   ====== ====== ============ ============== ==================================================
   slow   setup  -379.4       -522.7         ``u_lane3.u_loader.order_read[1]`` to a pair entry
   slow   hold   -113.2       -57.4          seam bank write data into its SRAMs
   fast   setup  +50.8        0              
   fast   hold   -98.8        -90.3          ``u_bank0.writeback_inverted[66]`` to ``u_ram_hi``
   ====== ====== ============ ============== ==================================================

r15 shows that the difference between the two readings is the view: the
flow times scan_en and test_mode as data, and their paths at the core
period are the -1,000 ps ones. The reset port's bound also failed here
(-308.2 ps), because the port's delay counts from the mean clock arrival
and the bound did not. Both are fixed in the constraints and flow since.

3 Global routing
================

Global routing converged with no overflow in 38 minutes 40 seconds. The
router took the trunk rule off one clock net only (GRT-0273), against 63
in r11.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1320974        670776           50.78%             0 /  0 /  0
   M3             2101444        986113           46.93%             0 /  0 /  0
   M4             1747207        586383           33.56%             0 /  0 /  0
   M5             1812435        189201           10.44%             0 /  0 /  0
   M6             1288479        171710           13.33%             0 /  0 /  0
   M7              960312          1019            0.11%             0 /  0 /  0
   Total          9230851       2605202           28.22%             0 /  0 /  0

4 Detailed routing
==================

The router's first pass took 69 minutes on twelve threads and 30 GB, and
left 101,344 violations:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    642      0    555      0    228      0     21      0
   EOL                  0   4965      0   1066      0    469      0     32      0     20      0      4
   Metal Spacing      334   2014      0   2897      0    465      0   2081      0    806      0      4
   Recheck             25   8600      0   5703      0   1753      0    398      0     79      0      1
   Rect Only            0      0      0      0      0      0      0  21709      0   1469      0      0
   Short                0   7422    323   1802     50    614     67    712     43    473      1      1
   eolKeepOut           0  27330      0   3537      0   2110      0    349      0    115      0     12

Most of the M2 markers are the kit's usual end-of-line and keep-out
rules at pin access, which the later passes work on. The 23,178 Rect Only
markers on M5 and M6 point at the trunk rule instead. The kit's LEF
allows only listed widths on these layers (M5: 0.024, 0.12, 0.216 um and
up; M6: 0.032, 0.16, 0.288 um and up), so a trunk of double width, 0.048
um on M5 and 0.064 um on M6, is not a legal wire there, and its joints
with the vias are not rectangles. The next tree takes the trunk at the
smallest listed width that is at least double (0.12 um on M5, 0.16 um on
M6), with the spacing that the spacing table gives for it.

The second pass, 68 minutes, bears that out. It cut the count to 34,106,
and every class fell by a factor of three or more except Rect Only on M5,
which went from 21,709 to 18,765:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      210    313      0   1305      0    122      0    926      0    358
   Rect Only            0      0      0      0      0      0      0  18765      0    374
   Short                0    785     29    366      1    174      3     10      0      0
   eolKeepOut           0   5319      0    882      0    793      0     75      0      7

The third pass, 72 minutes, left 31,892, with 18,449 Rect Only markers on
M5 still in place. At that rate the router would not end within a
session, so it was stopped there. No routed database, GDS or whole
sign-off run comes from r14.

5 Next
======

- The trunk rule at legal widths (above), judged at global routing.
- The tree and repair of r15, and the RTL of the merged units, which
  moves every stage.
