.. ------------------------------------------------------------------
.. integration.rst   notes for the chip team that places the block
.. ------------------------------------------------------------------

=======================================
Olite-FRAC fracturer: integration notes
=======================================

1 Block
=======

``fracturer`` is one flat block on ASAP7 with its own power grid up to M9.
The top connects its two clocks, two resets, the figure stream, the two shot
streams, the register port and the scan ports, feeds its supplies on the M9
straps and may route over it on the reserved M7 tracks. The port list,
registers and records are in the interface reference, and the floorplan and
clocking in the specification.

The frozen outline is 359.64 x 179.82 um. The views that these notes describe
are those of run r35 (commit e0477f9), made from its final database. It has
the frozen RTL with the register port change and the corner piece repair.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff/`` from the final
database of one run, after ``make signoff`` or ``make final gds`` and without
running the flow again. Each text view names in its header the run and the
commit that wrote it, and ``README`` in the folder lists every file with its
size and MD5 sum.

.. table:: Hand-off views

   =========================================== =====================================================
   File                                        Contents
   =========================================== =====================================================
   ``fracturer.gds``                           Layout with the kit's cell layouts, streamed by
                                               ``make gds`` through the platform's layer table
   ``fracturer.lef``                           Abstract: pins, M9 supply pins, obstructions
   ``fracturer.v``                             Netlist without supply pins, fill, decap or tap cells
   ``fracturer_pg.v``                          Netlist with supply pins and every cell of the layout
   ``fracturer_max_rc.spef``                   Parasitics for the SS corner
   ``fracturer_min_rc.spef``                   Parasitics for the FF corner
   ``fracturer_ss_0p63v_100c_ocv_aging.lib``   Timing view at SS, 0.63 V, 100 C, derated
   ``fracturer_ff_0p77v_0c_ocv_aging.lib``     Timing view at FF, 0.77 V, 0 C, derated
   ``fracturer_func.sdc``                      Constraints of the functional mode
   ``fracturer_shift.sdc``                     Constraints of the scan shift mode
   ``fracturer.pins``                          Pin order (section 4)
   ``README``                                  List of the views with sizes and MD5 sums
   =========================================== =====================================================

The layout carries the filler and decap cells that the flow places. The kit
has no fill deck and no density rule, so there is no metal fill. The SRAM
macros are empty cells in the stream, because the kit's SRAM views are
abstracts without a layout.

Both parasitic files carry the same extraction, made by OpenRCX with the kit's
one RC rule set, since ASAP7 has no separate maximum and minimum RC figures.
Each names its corner in its header.

The netlists are written by ``write_verilog`` from the final database, one
with ``-include_pwr_gnd``. The abstract is written by ``write_abstract_lef``,
whose obstruction of M7 is then replaced by one that leaves the reserved
tracks open (section 6).

The SDC of each mode is written with ``write_sdc`` after the mode's
constraint files in ``constraints/`` are read on the final database with its
parasitics at SS and FF. It holds the clocks, uncertainties, derates, case
analysis, port budgets, drivers, loads, transition limits, the bounds of the
crossing and the resets, with every figure resolved. Times are in ps and
capacitances in fF, as in the kit's Liberty. Each port budget names, as its
reference pin, the clock pin of the register nearest the clock's mean arrival
at both corners, and each reset bound holds the mean arrival at SS. The
shift mode's SDC holds ``test_mode`` at 1 and leaves ``scan_en`` free,
because OpenSTA passes no clock through a kit clock gate whose test enable
is held at 1. The top times the shift mode with it as it stands, which
times the scan paths and the capture paths at the shift clocks, and sets
no case value on ``scan_en``. On r35
each mode's SDC, read back in OpenSTA with the netlist and each corner's
parasitic file, leaves no endpoint unconstrained. The functional SDC gives
setup +7.88 ps at SS and hold +7.71 ps at FF (sign-off: +7.9 ps and
+7.8 ps), and the shift SDC setup +3,109.85 ps and hold +7.71 ps.

The netlist and the parasitic files serve a flat timing of the chip with the
block's own cells, and the Liberty views a timing with the block as one cell
(section 8). The SDC gives the block's constraints as its sign-off read them,
and the budgets in it are those that the top must meet (section 5).

3 Clocks and resets
===================

``clk`` runs at 850 MHz and ``hclk`` at 200 MHz, with no phase relation. The
top must not balance them against each other. Both clock pins are on the south
edge, ``clk`` at its middle. The table gives each clock's period and its mean
arrival at the block's registers, measured on the database of r35.

.. table:: Clocks

   ====== ============== ========= ============= ================ ================
   Port   SDC clock      Mode      Period        Mean arrival SS  Mean arrival FF
   ====== ============== ========= ============= ================ ================
   clk    ``core_clk``   func      1.176 ns      345.4 ps         219.2 ps
   hclk   ``ahb_clk``    func      5.0 ns        114.4 ps         74.7 ps
   clk    ``shift_clk``  shift     10.0 ns       345.4 ps         219.2 ps
   hclk   ``shift_hclk`` shift     10.0 ns       114.4 ps         74.7 ps
   ====== ============== ========= ============= ================ ================

``rst_n`` and ``hresetn`` may assert at any time, without a clock, and each
assertion is synchronized inside. ``rst_n`` may also release at any time.
``hresetn`` must release synchronously to ``hclk``, no later than 2.5 ns after
a rising edge, as AHB-Lite requires, because the bridge leaves reset with the
pin and takes a transfer on the next edge. The bus may start a transfer to the
block in the first ``hclk`` cycle after ``hresetn`` rises. ``rst_n`` must stay
low for at least 20 ns and ``hresetn`` for at least four ``hclk`` cycles.

The table sums up the rules around each reset. The interface reference
(section 5) gives each reset's effect in full.

.. table:: Resets

   =========== ============= ==================== ================================================
   Reset       Minimum       Clocks while low     Effect at the ports
   =========== ============= ==================== ================================================
   ``rst_n``   20 ns         ``clk`` and ``hclk`` ``fig_tready`` and both ``shot*_tvalid`` low
                                                  from within two ``clk`` edges of assertion
                                                  until the third edge after release. AHB
                                                  transfers get ERROR, and so may one that
                                                  starts within four ``hclk`` cycles after
                                                  release.
   ``hresetn`` 4 ``hclk``    ``hclk``             ``ahb_hreadyout`` high, ``ahb_hresp`` low and
               cycles                             no transfer taken from the second ``hclk``
                                                  edge after assertion until release. The core
                                                  keeps running.
   =========== ============= ==================== ================================================

The 20 ns of ``rst_n`` are four ``hclk`` cycles, so that the bridge's copy of
the core reset always sees it, and cover the 16 ``clk`` cycles that the reset
synchronizer, the clock gates and the pipeline need. The minimum lengths hold
with both clocks running at their rates. The rules after each reset,
including the four ``hclk`` cycles after ``rst_n`` releases in which a
transfer may get ERROR, hold while the ``clk`` period is at most half the
``hclk`` period (the rated clocks give 0.24). The interface reference (section
4.1) derives the limit from the handshake's cycles: the core's answer to a
request that ``hresetn`` cut off takes up to seven ``clk`` cycles against six
``hclk`` cycles, and the end of the ERROR window after ``rst_n`` four ``clk``
cycles and two ``hclk`` cycles against four ``hclk`` cycles. Assertion needs no timing. The
release of each reset has a budget like an input of its clock (section 5),
and in the shift mode the reset pins drive the flops directly and are timed
as data.

4 Pin order
===========

``fracturer.pins`` is written by ``flow/pin_order.tcl`` from the final
database and from the functional SDC as the timer wrote it back. It lists
every signal pin once, edge by edge (west, east, south) and along each edge
in order, west and east from south to north and south from west to east.
``make check-pin-order`` holds it against the abstract and the database, and
its bad cases (``make check-pin-order-bad``) must fail. The table gives its
columns.

.. table:: Columns of the pin order file

   ========== ===========================================================
   Column     Contents
   ========== ===========================================================
   edge       ``west``, ``east`` or ``south``
   order      Place along the edge, from 0
   pin        Port name, one bit a row
   direction  ``input`` or ``output``
   layer      Pin layer
   x_um, y_um Centre of the pin shape from the die's lower left corner
   clock      SDC clock of the port's budget, or of the clock pin itself
   max_ps     ``-max`` input or output delay in the functional mode
   min_ps     ``-min`` delay, and ``-`` on the clock pins
   ========== ===========================================================

Every pin is 0.024 um wide and 0.24 um deep, on an M4 track on the west and
east edges and on an M5 track on the south edge. The table sums up the order
of r35 by edge.

.. table:: Pin order by edge (run r35)

   ====== ========= ============================================== ===== ===================
   Edge   Order     Pins, in order                                 Layer Span (um)
   ====== ========= ============================================== ===== ===================
   west   0-127     ``fig_tdata[255]`` to ``fig_tdata[128]``       M4    y 2.508 to 88.572
   west   128-130   ``fig_tvalid``, ``fig_tready``, ``fig_tlast``  M4    y 89.244 to 90.588
   west   131-258   ``fig_tdata[127]`` to ``fig_tdata[0]``         M4    y 91.260 to 177.324
   east   0-127     ``shot1_tdata[127]`` to ``shot1_tdata[0]``     M4    y 2.508 to 87.564
   east   128-130   ``shot1_tlast``, ``shot1_tready``,             M4    y 88.236 to 89.580
                    ``shot1_tvalid``
   east   131-133   ``shot0_tvalid``, ``shot0_tready``,            M4    y 90.252 to 91.596
                    ``shot0_tlast``
   east   134-261   ``shot0_tdata[127]`` to ``shot0_tdata[0]``     M4    y 92.268 to 177.324
   south  0-15      ``scan_in[15]`` to ``scan_in[0]``              M5    x 34.668 to 50.700
   south  16-20     ``scan_en``, ``test_mode``, ``rst_n``,         M5    x 51.756 to 56.028
                    ``hresetn``, ``hclk``
   south  21-106    ``ahb_hsel``, ``ahb_haddr[11:0]``,             M5    x 57.132 to 147.948
                    ``ahb_htrans[1:0]``, ``ahb_hwrite``,
                    ``ahb_hsize[2:0]``, ``ahb_hready``,
                    ``ahb_hwdata[31:0]``, ``ahb_hreadyout``,
                    ``ahb_hresp``, ``ahb_hrdata[31:0]``
   south  107-122   ``scan_out[15]`` to ``scan_out[0]``            M5    x 149.052 to 165.084
   south  123       ``clk``                                        M5    x 179.820
   ====== ========= ============================================== ===== ===================

Buses run from their highest bit at the start of their stretch. The north
edge has no pin.

5 Port budgets
==============

Every budget counts from the clock's mean arrival at the block's registers,
which the SDC takes as the arrival at its reference pin. The top must deliver
each input no later than its ``-max`` delay after that arrival and no earlier
than its ``-min`` delay, and must bring each output from the pin to its
destination within the ``-max`` delay before the next such edge, on a path no
shorter than the ``-min`` delay. The table gives the functional mode's
budgets.

.. table:: Port budgets, functional mode

   ==================================================== ===== ============ ======= ===== =====
   Ports                                                Dir   Clock        Max     Min   Load
   ==================================================== ===== ============ ======= ===== =====
   ``fig_tvalid``, ``fig_tdata``, ``fig_tlast``         in    ``core_clk`` 530 ps  0
   ``fig_tready``                                       out   ``core_clk`` 530 ps  0     5 fF
   ``shot0_tready``, ``shot1_tready``                   in    ``core_clk`` 590 ps  0
   ``shot*_tvalid``, ``shot*_tdata``, ``shot*_tlast``   out   ``core_clk`` 590 ps  0     10 fF
   ``ahb_*`` inputs                                     in    ``ahb_clk``  2.0 ns  0
   ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``     out   ``ahb_clk``  2.0 ns  0     5 fF
   ``rst_n``, ``scan_en``, ``test_mode``                in    ``core_clk`` 588 ps  0
   ``scan_in[15:1]``                                    in    ``core_clk`` 588 ps  0
   ``scan_out[15:1]``                                   out   ``core_clk`` 588 ps  0     5 fF
   ``hresetn``, ``scan_in[0]``                          in    ``ahb_clk``  2.5 ns  0
   ``scan_out[0]``                                      out   ``ahb_clk``  2.5 ns  0     5 fF
   ==================================================== ===== ============ ======= ===== =====

On the figure stream the block's input paths have 611 ps, the period less the
530 ps budget and 35 ps of uncertainty. On the shot streams the block
delivers each output within 551 ps of the clock, which leaves the 590 ps
budget for the route across the chip and the consumer's setup. The AHB port
leaves 2.0 ns of each 5.0 ns ``hclk`` cycle to the bus on each side. In the
shift mode every port has half of its 10 ns clock, 5,000 ps, on
``shift_clk`` or ``shift_hclk``.

The top drives each input, the clock pins too, with at least a BUFx2 and
loads each output with no more than the table's load. Clock paths are held to
60 ps of slew and data paths to 120 ps at every corner, so the top's clock
drivers must meet 60 ps at the clock pins.

6 Routing over the block
========================

The block routes its signals on M1 to M7, with M1 for pin access, and its
supplies on M1, M2 and M5 to M9. Every third M7 track across the block is
reserved for the top. The reserved tracks are those of index 0, 3, 6 and so
on of the M7 grid, which starts at x = 0.016 um with a pitch of 0.064 um, so
they lie at x = 0.016 + 0.192 k um. The block's own M7 wires keep off them,
and none of the 296 M7 segments of r35's route lies on one (``make
check-routing``).

In the abstract M7 is covered whole except for an open lane 0.096 um wide on
each reserved track, the track's minimum-width wire (0.032 um) with the
layer's spacing (0.032 um) on each side. On r35 the 1,873 reserved tracks are
open over 100.0% of their length, since the grid sets its M5 straps between
reserved tracks and no supply via stack lands on one.

M1 to M6, M8 and M9 are covered whole. The supply pins lie on M9 under that
cover, and the top reaches them from the Pad layer through V9.

7 Power
=======

The supplies are the block's M9 straps, which are its only supply pins. The
table gives them as the abstract of r35 holds them.

.. table:: Supply pins (run r35)

   ===== ======= ========== ================== ============= ==================
   Net   Straps  Width      First strap centre Pitch         y span
   ===== ======= ========== ================== ============= ==================
   VDD   16      1.6 um     x 14.96 um         21.6 um       2.151 to 177.669
   VSS   17      1.6 um     x 4.16 um          21.6 um       2.151 to 177.760
   ===== ======= ========== ================== ============= ==================

The top must feed each rail at points no more than 40 um apart along every
strap. The block's drop analysis places its sources the same way, on every
M9 strap every 40 um from 1 um above its south end, 80 points on VDD and 85
on VSS for the frozen outline. ``scripts/power_sources.tcl`` writes them from
the database into ``signoff/power_sources.toml``.

The specification limits the static drop to 2% of each rail, with 2 mW for
each SRAM at full activity. The block's sign-off measures its own drop from
ideal sources at those points and holds it to the whole 2%. In a hierarchy the
drops of the levels add, so the top's drop from its supply to the feed points
and the block's drop must together stay within 2%. The top may therefore use
only what the block leaves. On r35, with the M5 straps 7.296 um apart,
sign-off's drop is 1.30% on VDD and 1.39% on VSS at 83.7 mW, which leaves
the top 0.61 points of VSS and 0.70 points of VDD. These figures are estimates, since the
SRAMs' power is only the 2 mW that the specification states. Once the top
states its drop at the feed points, the block's limit becomes 2% less that
figure.

8 Timing models
===============

The two Liberty views model the block in the functional mode, one corner
each, and carry the specification's derates. The table gives the derates.

.. table:: Derates in the timing models and the SDC

   ======================= ======= =======
   Applied to              Early   Late
   ======================= ======= =======
   Cells (OCV and aging)   0.95    1.11
   Nets                    0.95    1.05
   SRAM macros             0.90    1.16
   ======================= ======= =======

Setup is signed off at SS with maximum RC and hold at FF with minimum RC,
and the two views follow that. The SS view is the setup view: its
clock-to-output arcs carry the late delays, and its setup constraints the
late data path against the early capture clock. The FF view is the hold view:
its clock-to-output arcs carry the early delays, and its hold constraints the
early data path against the late capture clock. Each view also holds the other
check at its own corner. The ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of ``clk`` and ``hclk`` give the earliest and the latest derated arrival
at the registers.

The top uses the SS view for setup and the FF view for hold, and must not
derate the block's arcs again (a derate of 1.0 on the block's instance), since
they already hold the block's variation and aging. Its own cells and nets take
the top's derates. ``scan_en`` and ``test_mode`` have no arcs, since they are
held at 0 in this mode, and neither have the 56 constant bits of the shot
records and the 19 input bits that the block does not read (the interface
reference lists them).

Each view is written in an OpenROAD session of its own, from the functional
SDC without its driving cell, which ``write_timing_model`` would otherwise
count into every arc. ``write_timing_model`` leaves every derate out, so its
tables are the underated delays. ``flow/timing_model.tcl`` then moves each
table by the change that the derates make to the timer's figure for that arc:
the port's arrival for clock-to-output, the port's arrival and slack for
setup and hold, and the registers' earliest and latest clock arrival for the
clock tree paths. Transitions are left as they are. On r33, without derates, these
figures reproduced the written setup and hold constraints within 0.001 ps on
1,236 of their 1,238 arcs, and the clock tree paths exactly. The two others
were the reset pins, whose arcs come from the reset bounds and move by the
data path's change alone. A delay table moves by one amount at every load,
which is exact at the SDC's load.

The table compares the timer's arrival of ``shot0_tvalid``, rising, at its
SDC load with and without the derates, which is the shift that the
clock-to-output tables of the two views take.

.. table:: Arrival of shot0_tvalid at its SDC load (run r35)

   ======= ======= =========== =========== ===========
   View    Side    Underated   Shift       Derated
   ======= ======= =========== =========== ===========
   SS      late    552.8 ps    +58.0 ps    610.8 ps
   FF      early   324.4 ps    -29.3 ps    295.1 ps
   ======= ======= =========== =========== ===========

9 Test
======

In the shift mode ``scan_en`` and ``test_mode`` are held at 1, and the sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz on both
clock pins. Chain 0 holds the ``hclk`` domain. In the functional mode both
test inputs must be tied to 0. The shift SDC leaves ``scan_en`` free
(section 2), so a timing of the shift mode at the top covers every scan
flop, the gated ones included.

10 Restrictions
===============

The block is not signed off. The views of run r35 (commit e0477f9) were made
from its final database by ``make handoff``, which ``make signoff`` runs for
its pin order check. The sign-off command's verdict on r35 is open on the
throughput goal alone, and the project's trunk share check fails. Each open
item below limits what the top can rely on.

.. table:: Open items and their effect on the top

   ============================ ======================================= ===== ==========================================
   Item                         Figure                                  Run   Effect on the top
   ============================ ======================================= ===== ==========================================
   Throughput                   1,797 shots per 1,000 cycles, the       bench The streams average less than 1,900 on
                                least of 20 draws of the reference            some draws of the reference workload
                                workload, against 1,900
   Clock trunk layers           90.0% of the core trunk on M5 and M6    r35   None at the ports
                                against 95% (``hclk`` 97.4%)
   SRAM views                   typical only, derated 0.90 and 1.16     all   Every timing figure is an estimate
   SRAM layouts                 empty cells in the stream               all   The top merges the SRAM layouts
   Shift mode timing            no Liberty view                         all   The top times the shift mode on the
                                                                              netlist with its SDC
   ============================ ======================================= ===== ==========================================

The trunk share and the throughput stand in ``signoff/pending`` with their
figures and causes, and the run records in ``runs/`` give the causes of the
others. The throughput figure comes from the bench at commit d8ca4c1 on the
RTL at 85d2b77.
