.. ------------------------------------------------------------------
.. r28_clock_trunk.rst   clock trunk with taps, trials to global route
.. ------------------------------------------------------------------

=================================================
r28 Clock trunk with taps, trials to global route
=================================================

1 Run
=====

The tree stage was rebuilt on branch ``trunk`` and judged at the tree stage
and at global routing, never by detailed routing. Trials 1 and 2 ran on r25's
stitched placement, all others on r26's (``3_scan.odb`` of cff92b9, copied
with its stamps, so that only the tree stage and those after it ran). Every
run used four threads. Figures are at SS on placement parasitics unless
stated, and slew and skew come from ``scripts/check_clock.tcl`` with
``SPEF=estimate`` where it ran, else from the tree stage's own report.

2 Structure
===========

Every register hangs on a cluster driver: a clock gate copy at the centre of
its cluster (at most 24 registers within 40 um), a leaf buffer for a cluster
of ungated registers, or a buffer beside an SRAM clock pin. The drivers are
cut in halves of equal estimated tap load, across the longer side of each
part, to the least depth at which the median part fits 55 fF, and a part that
is heavier or reaches further than 30 um takes two taps on its node. A node
stands half way between the two halves below it. A root buffer at the pin
drives the top node through one riser. Trial 7's core tree has the levels
below, each of BUFx12f to BUFx24 cells of the flavour that the skew choice
took.

.. table:: Core tree of trial 7

   ============================ ======= ===================================
   Level                        Cells   Nets driven
   ============================ ======= ===================================
   Root buffer at the pin       1       1 net of 51 um to the riser
   Riser                        1       1 net of 53 um to the top node
   Top node                     1       the spine, 148 um along x
   Nodes, levels 1 to 6         126     2 children each, 7 to 104 um
   Taps                         138     2 to 22 drivers each
   Cluster drivers              2,376   2,257 gates, 107 leaf buffers, 12
                                        SRAM buffers, all leaf nets
   ============================ ======= ===================================

The core trunk has 268 nets, 10 of them under 10 um, with 8,706 um of half
perimeter. The ``hclk`` trunk has 4 nets: the pin, the root buffer, one riser
and one tap above 4 leaf buffers. r26's tree, built by the tree builder with
balance buffers, has 7,129 tree nets.

3 Trials
========

The table gives each trial's change and its figures at the tree stage.

.. table:: Tree stage trials

   ===== ============================================ ====== ======= ======== ========= ===========
   Trial Change                                       Taps   Trunk   Worst    Skew or   Latest
                                                             nets    slew     spread    register
   ===== ============================================ ====== ======= ======== ========= ===========
   1     r25's placement, halves to 256 taps, driver  256    513     63.1 ps  33.8 ps   399.4 ps
         sizes stepped up or down for skew                           (tap)    (spread)
   2     nodes of four below the second level         256    345     95.7 ps  51.1 ps   363.0 ps
         (sizes oscillated)                                                   (spread)
   3     r26's placement, halves, slew sizing, then   128    258     84.5 ps  49.9 ps   414.7 ps
         upsizing for lateness                                                (spread)
   4     slew sizing only                             128    258     55.3 ps  42.4 ps   413.0 ps
                                                                              (spread)
   5     cell choice for skew by size and Vt          128    258     57.1 ps  28.0 ps   416.2 ps
   6     taps cut to 50 fF                            260    518     50.2 ps  35.4 ps   431.6 ps
                                                                                        (predicted)
   7     taps cut to 55 fF, heavy or wide parts on    138    268     50.3 ps  36.6 ps   416.1 ps
         two taps
   8     gate clusters of 32 registers within 50 um   136    266     97.8 ps  43.7 ps   422.2 ps
                                                                                        (predicted)
   ===== ============================================ ====== ======= ======== ========= ===========

Trial 3 shows why the skew rounds keep each driver to cells of like input
load: gates that took DC cells for lateness raised their taps to 135.7 fF,
and the taps' own slew to 84.5 ps. Trial 5's worst pin was an SRAM buffer's
input 57 um from its tap, and trial 7's tap split removes such pins.
Spread is the latest minus the earliest register over the drivers' latest
registers, which leaves the SRAM pins out. Trial 8 cut the cluster drivers
from 2,376 to 1,642, and with them the trunk's pins (section 5), but one
cluster stayed at 97.8 ps with the largest gate and the spread grew, so the
clusters stay at 24 registers within 40 um.

4 Trial 7 through repair and global routing
===========================================

``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` ran on trial 7's tree as
the make targets run them, started by hand because the settings file's
comments had changed after the tree was built. The repair left every trunk
net in place (38,700 tree pins before and after).

.. table:: Trial 7 after the tree, after repair and at global routing

   ============================== ============= ============= ================
   Figure                         Tree          Repair        Global route
   ============================== ============= ============= ================
   Worst clock slew, SS           50.3 ps       51.2 ps       see section 5
   Worst clock slew, FF           43.4 ps       44.1 ps
   Core skew, SS                  36.6 ps       38.0 ps
   Core skew, FF                  29.3 ps       31.8 ps
   Core arrivals, SS              379 to 416 ps 380 to 418 ps
   Setup before repair            not read      -29.0 ps,
                                                14 endpoints
   Setup after repair (flow view) not read      0.0 ps, 0 ns
   Hold endpoints before repair   not read      1,366
   Hold after repair, FF          not read      -10.9 ps
   ============================== ============= ============= ================

r26's tree, with the same placement, read -24.5 ps and -0.11 ns of setup and
+10.0 ps of hold after the same repair, with 3,596 hold endpoints before it.
The enables of the gates gained the buffer that the tree builder put below
each gate. The one hold miss is ``scan_in[1]`` into the first flop of chain 1
(``u_lane3.u_loader.order[11]``), whose clock comes through an ungated leaf
buffer, 44 ps after the input's reference register at FF. The repair stopped
after three buffers on it, and a second endpoint reads -0.4 ps.

5 Trunk share
=============

Global routing gives every trunk net the clock layers, M5 and M6, so its own
wires read 100% on both trees. Trial 5's tree routed with no overflow, and
trial 7's too, before its repair on routed wires, which was stopped unread.

.. table:: Trunk share on the global route's wires

   ===== ===== ====== ============ ============= ========
   Trial Clock Nets   Wire         M5, M6 (um)   Share
   ===== ===== ====== ============ ============= ========
   5     clk   258    14,228.9 um  7,298, 6,931  100.0%
   5     hclk  4      113.4 um     18, 96        100.0%
   7     clk   268    14,603.4 um  7,538, 7,066  100.0%
   7     hclk  4      112.9 um     18, 95        100.0%
   ===== ===== ====== ============ ============= ========

The global route has no wire below M5 for these nets, while the detailed
route reaches each pin on M1 through M2 to M4. On r25's routed layout the
trunk nets routed on M5 and M6 held 0.31 to 0.45 um of wire off those layers
for each pin, whether their loads were gates or buffers (0.37 um for the nets
with the trunk rule). Trial 7's core trunk has 2,911 pins, so the detailed
route would hold about 1,000 um off M5 and M6 against 14,600 um on them, a
share near 93.5%, and the ``hclk`` trunk's 11 pins near 96%. This estimate
is not a measurement. A trunk share of 95% at 0.35 um a pin needs at most
about 2,200 pins on this much wire, and the cluster drivers are most of them.
