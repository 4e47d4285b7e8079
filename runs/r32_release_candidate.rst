.. ------------------------------------------------------------------
.. r32_release_candidate.rst   whole run of main for the release
.. ------------------------------------------------------------------

=========================================
r32 Release candidate and the ECO's wires
=========================================

1 Run
=====

``make cts THREADS=4`` in a clean clone of main at 9366cad with an empty
build folder, then ``make route THREADS=14``. The commit holds the grid with
M5 straps 7.296 um apart (1426c14), the clock leaf step by Vt first
(e2336ee) and the ECO's padding and router retry (4dd1e5c). Before the ECO
the clone was brought to 306a28d, whose changes touch only the ECO's section
of the settings and ``flow/eco.tcl`` (section 4), so the content stamps of
every earlier stage still matched and nothing before the ECO ran again.
``make signoff SIGNOFF_FLAGS=--record THREADS=14`` then went on from the
ECO.

2 Flow to the detailed route
============================

Synthesis gave r30's netlist again (154,369 cells, the same file), the
floorplan 51.97%, and the tree stage r30's tree: 1,577 cluster drivers,
registers at 381.4 to 418.1 ps, worst slew 50.1 ps. The tree's repair left
setup at 0.0 ps and hold at +10.0 ps in the flow's view. The floorplan check
passed all 70 items on its placement, and the layout check found the 12
macros legal, the supplies connected and the placement legal. The next
table gives the stages from the global route on.

.. table:: r32 from the global route to the detailed route

   ============================== ===================================================
   Stage                          Result
   ============================== ===================================================
   Global route                   0 overflow, 26.39% of resources, 1,716,604 um;
                                  core trunk 100% on M5 and M6 (266 nets,
                                  12,053.8 um), hclk 100%
   Clock leaf step                128, 20 and 1 drivers stepped, 1 at its strongest
   Repair on the global route     8,236 slew violations: 6,303 resized, 5,240
                                  buffers; 18 setup endpoints by Vt; 36 hold
                                  buffers; flow's view setup 0.0 ps, hold -14.8 ps
   Detailed route                 0 violations after 50 passes, 1 h 46 min on 14
                                  threads, peak 31.4 GB; 1,383,573 um, 2,287,689 vias
   ============================== ===================================================

3 The ECO's first view
======================

The ECO's timer on the extracted detailed route, before any repair, read
setup -19.0 ps (-99.2 ps in all) at SS, hold +0.13 ps, and 77 slew,
capacitance and fanout violations (r30: -16.8 ps, -1.5 ps and 68). No clock
leaf driver was over 57 ps, where r30's ECO had moved five to a faster Vt.

4 Two faults of the ECO, found on r30's database
================================================

The repair steps of r30's ECO logged ``EST-0027 no estimated parasitics.
Using wire load models.`` The session read the extraction and never named a
source of estimates, so each net that a repair step changed was timed with
no wire. The worst slews were on bank request nets from the crossbar, about
70 um from an AO21x1 to two banks (182.5 ps extracted at SS). The global
route's own estimate read 165 ps on the same pins after its repair, and 67
slew and capacitance violations were left there in all (a scratch session
on r30's ``5_1_grt.odb``), so the repair on the global route leaves them
too.

The ECO now names placement as the source after reading the extraction
(``est::set_parasitics_src placement``). Estimating first and then reading
the extraction stopped the repair with ``EST-0104 inconsistent parasitics
state``. With the source named, repair_design still left the bank request
nets as they were, since it judges a net by its own estimate of the wire.
A step after it reads the timer's slew report, and gives every data net
still over the limit a BUFx6f beside its driver, or sizes up a buffer that
drives it by three steps. The sessions of this trial repeated r30's ECO on
its database up to the placement of the new cells.

.. table:: r30's ECO repair in the ECO's timer

   ========================================= ============= ===================== ============
   Case                                      Slew repair   After the repair       Electrical
   ========================================= ============= ===================== ============
   r30 as run (no estimates, margins 5 ps,   16 buffers,   not reported           not reported
   0 ps, 5%)                                 1 resized
   Placement estimates, margins 10 ps and    26 buffers,   setup >= 0, hold       31
   10%                                       3 resized     +10.0 ps
   The same and the step for long nets       26 + 8        setup >= 0, hold       0
                                             buffers, 3 +  +10.0 ps
                                             7 resized
   ========================================= ============= ===================== ============

The figures after the repair time each changed net on its placement
estimate, so they are the repair's own view until the router has drawn the
nets.

The router of r30's ECO drew every net again from its guides: track
assignment took 1,527,196 wires, as in the first route, and the first pass
read 20,456 violations at 30% of the block, where the first route's read
20,267. The ECO's margins were therefore raised to 10 ps of setup and hold
and 10% of slew, to cover a new route's detours (c68220f).

5 The ECO of r32
================

On r32's database the repair gave 30 buffers and 3 resized cells for 45
slew violations, then the step for long nets buffered 8 nets at their
drivers and sized up 8 buffers, with none left. Setup repair moved 14 cells
to a faster Vt and removed one buffer, which met the 10 ps margin (+10.3
ps), and hold repair inserted 109 buffers (+10.0 ps). Legalization moved 158
new or resized cells by at most 7.9 um, and 316 nets lost their wires.

The router stopped once with DRT-1231 on the SE pins of two scan flops that
the ECO had not touched; the retry removed their cells' 10 wires and routed
again. It then drew every net again and did not converge. The next table
gives its passes.

.. table:: The ECO's router in r32

   ====== ==================== =========================================
   Pass   Violations           Note
   ====== ==================== =========================================
   0      89,833               first route: 88,469
   1      17,628               first route: 17,056
   2      14,711               first route: 13,920
   3      1,228                first route: 487
   4      817                  first route: 19
   5-63   803 to 797           first route: 6 from pass 7, 0 at pass 50
   ====== ==================== =========================================

It took 1 h 53 min for the retry (peak 39.4 GB with the ECO's timer in the
same session) and wrote ``5_3_eco.odb`` with 797 violations at the pass
limit of 64. The router's report lists 416 shorts, 265 end-of-line keep-outs
and 54 others, 307 of them on M2, 222 on M3 and 126 on M4, spread over the
block with up to 53 in one 20 um square. The nets that appear most often
(net22397 to net22488, 12 to 18 violations each) carry numbers in the range
of the nets that the ECO's buffers created, which points at the 158 new or
resized cells and their pins, not yet confirmed.

6 Cause of the 797
==================

A scratch session compared ``5_2_route.odb`` and ``5_3_eco.odb`` of that
ECO. Of the 735 violations in the router's report that name their nets,
every one names a net that the ECO had changed (369 nets), and 429 of them
lie more than 3 um from any new or resized cell, along those nets' new
paths. The written DEF showed 119,154 nets drawn differently from the first
route, so the router had drawn the whole block again, and only the changed
nets failed. The count stood at exactly 803 from pass 5 to pass 59, so the
router found nothing to change on them.

The ECO had left the old wires of every unchanged net in the database, and
the router started from those wires and the guides together, where the
first route had started from the guides alone. A net such as ``net22470``
(32 um from a new BUFx3 to an AOI21) followed its new guide along one row
of M4 and stood in shorts and end-of-line keep-outs with the supply stacks
and its neighbours for 60 passes. The same start also matches the two
untouched scan flops whose SE pins lost their access (DRT-1231) in r30 and
r32, which the first route never showed.

The ECO now removes every signal wire before its incremental global route
(6d70517). The timer keeps the extracted parasitics, the router starts from
the guides alone, and the retry on pins without access is gone.

7 The ECO from the guides alone
===============================

The clone was brought to 6d70517 (only ``flow/eco.tcl`` changed), and
``make signoff SIGNOFF_FLAGS=--record THREADS=14`` went on from the ECO. The
repair did exactly what it had done before (45 slew violations, 30 buffers
and 3 resized cells, 16 long nets with 8 buffered and 8 sized up, 14 Vt
swaps and 1 buffer removed for 32 setup endpoints, 109 hold buffers, 158
cells placed), so removing the wires changed nothing in the timer. The
router then took the path of the first route.

.. table:: The ECO's router in r32 from the guides alone

   ====== ============ ============== ===============
   Pass   Violations   ECO with wires First route
   ====== ============ ============== ===============
   0      88,439       89,833         88,469
   1      16,745       17,628         17,056
   2      13,909       14,711         13,920
   3      459          1,228          487
   4      18           817            19
   5-48   6            803 to 797     6
   49     0            797            0 at pass 50
   ====== ============ ============== ===============

It ended with no violation after 1 h 50 min on 14 threads (peak 37.9 GB
with the ECO's timer in the same session), with 1,383,573 um of wire and
2,291,607 vias. The incremental global route wrote no congestion report.

8 Final database and sign-off
=============================

The final stage, the GDS and the feed points followed, and the sign-off
command ran beside the own checks. The next table gives sign-off's figures
and the own checks' on the final database.

.. table:: r32 after its ECO

   ============================== ===================================================
   Check                          Result
   ============================== ===================================================
   Setup, SS, func                +4.3 ps worst slack (shift: +3.74 ns)
   Hold, FF, func and shift       +8.5 ps worst slack
   Slew, capacitance, fanout      4 pins over 120 ps at SS in both modes, none at
                                  FF; no capacitance or fanout violation
   Static drop                    1.27% on VDD (8.86 mV), 1.34% on VSS (9.39 mV)
   DRC, LVS                       pass (DRC on 130 of 648 windows)
   Clock slew, own check          57.5 ps at SS, 51.6 ps at FF, both modes
   Core skew, own check           51.6 ps at SS, 33.2 ps at FF
   Trunk share, own check         89.5% core (266 nets, 10,289.5 um), 97.5% hclk
   Free M7 tracks                 0 of 351 M7 segments on the 1,873 reserved tracks
   SLVT share                     2.8% (R 43,999, L 130,488, SL 5,106)
   Scan shift                     16 of 16 chains
   Pin order                      645 pins, 14 of 14 items
   ============================== ===================================================

The four slew pins are ``shot0_tdata`` ports 27, 32, 39 and 28 (127.3,
125.9, 125.2 and 120.6 ps). Their output buffers stand beside the merger's
output registers, about 55 um from the pins on the east edge. In the ECO's
timer port 28 was at 120.25 ps, and the step for long nets sized its
buffer up from BUFx4 to BUFx6f, which still read 120.6 ps on the new route.
The other three were under 120 ps there, and the step, which took only
nets over the limit, left them.

Two changes to the step followed. It now takes every data net over the
limit less the slew margin, 108 ps (8b776ee), and a net that drives an
output port gets a BUFx6f at the port's pin, so that the long wire no
longer carries the port's 10 fF (01989af). On r32's final database in a
scratch session the step took 13 nets (27 pins over 108 ps): 8 buffered
at their ports, 2 at their drivers and 3 drivers sized up, with none left
over 108 ps in its own timer, where changed nets are estimated from
placement. Neither change has been through a route.

Sign-off's verdict was ``SIGNOFF FAIL fracturer (not signed off): 24
passed; failed: ir, slack; open: electrical``. The slack and drop checks
failed only because the pending rows for them had nothing left to cover,
which sign-off reports as a row to remove, and both rows were then removed.
The routing check passed (6 of 6 items, 9,889 s), and so did the goals
(workload 1,900 shots per 1,000 cycles in 2,251 cycles). The run wrote its
16 figures to ``runs/signoff.csv`` (power 79.9 mW, an estimate on the
SRAMs' stated power). Among the own checks only the trunk share failed,
so ``make signoff`` ended with ``signoff: failed: check-routing signoff``.

9 Not run
=========

The functional SDC of the hand-off was not read back against sign-off's
figures on r32, as it was on r25. The ECO changes of 8b776ee and 01989af
were tried on r32's final database in a scratch session only, and have not
been through a route. A clone of main, ``r33``, holds copies of r32's
stages up to the detailed route, whose content stamps match main's, so that
its ``make signoff`` starts from the ECO.

