.. ------------------------------------------------------------------
.. r21_tree_trials.rst   tree balancing trials on main's placement
.. ------------------------------------------------------------------

=============================================
r21 Tree balancing trials on main's placement
=============================================

1 Run
=====

``make ci-flow`` (four threads) on commit 6d577f3, main with the lane
timing changes of r19, then ``make tree`` four times on branch ``tree``
from that placement, each followed by ``scripts/check_clock.tcl`` on
placement parasitics at SS (``SPEF=estimate``). The placement read
-48.7 ps and -0.63 ns at SS in sign-off's func view, and every check of
the CI flow passed, ``signoff run --early`` included. The worst paths ran
from ``fig_tdata[55]`` into the distributor's ``dose_pick``, which r22
takes on.

2 Trials
========

Each trial changed the tree stage only.

.. table:: Tree trials, func at SS, placement parasitics

   ===== ================ ========================================== ========= ========== ======== ============
   Trial Source           Change                                     Balance   Pins over  Worst    Core skew
                                                                     buffers   60 ps      slew
   ===== ================ ========================================== ========= ========== ======== ============
   1     work tree        balancing from the root down               2,966     26         130.3 ps 45.0 ps
   2     work tree        and a split of spread repeater loads       2,360     22         130.7 ps 40.2 ps
   3     596dcc5          and a third repeater and balancing pass    2,809     not read   not read not read
   4     629865a          and SRAM clock pins 50 ps early            2,961     0          59.2 ps  76.3 ps
   ===== ================ ========================================== ========= ========== ======== ============

Trials 1 and 2 ran from the work tree of branch ``tree`` before their
changes were committed in 32948be. Trial 3 stopped when the trunk rule
read a setting added to the settings file after the run had read it, so
no database came out of it. Trial 1 read:

::

   check_clock: func  slow  clk   45729 pins  worst slew  130.3 ps at balance_2174/A  over 60 ps: 26
   check_clock: func  slow  clk    31011 sinks  arrival 607.6 to 652.5 ps  skew 45.0 ps (limit 80)

All 26 pins were the inputs of balance buffers on two nets that a BUFx24
drives over up to 104 um. Trial 2 cut such loads in two halves with a
repeater each, but the second balancing made the same nets again and
only a resizing pass followed it, so trial 3 adds a third pass with
repeaters. Trial 4 passes the project's clock check before routing:

::

   check_clock: func  slow  clk   45715 pins  worst slew   59.2 ps at clkbuf_sram_u_bank1_u_ram_lo_u_macro/Y  over 60 ps: 0
   check_clock: func  slow  hclk    118 pins  worst slew   32.8 ps at clock_repeater_1812633/A  over 60 ps: 0
   check_clock: func  slow  clk    31011 sinks  arrival 477.6 to 553.9 ps  skew 76.3 ps (limit 80)
     earliest u_bank1.u_ram_hi.u_macro/clk
   check_clock: func slow passed

The skew now spans from an SRAM clock pin, which the balancing brings 50
ps ahead of the registers on purpose, so the SRAM advance takes most of
the skew limit. With 4 ps left before routing, the advance is too large,
and 30 ps is the next value to judge. The trunk rule went to 310 of the
4,519 tree nets, those of 30 um or more.

3 Repair after the tree
=======================

``make cts`` (ten threads) on trial 4's tree. The electrical repair
added 1,894 buffers and resized 1,035 cells. Hold repair found 5,584
endpoints and added 8,249 buffers (r20: 5,070 and 10,092). The block then
had 188,286 instances at 60% utilization, 50,501 of them buffers and
inverters.

.. table:: Timing after the repair, placement parasitics, sign-off's views

   ====== ====== ============== ============== ==============
   Mode   Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)
   ====== ====== ============== ============== ==============
   func   slow   -291.3         -7.5           +15.2
   func   fast   +134.3         0              +8.5
   shift  slow   +3,643.3       0              +5.3
   shift  fast   +4,140.1       0              -14.4
   ====== ====== ============== ============== ==============

161 endpoints fail setup at SS (r20: TNS -29.3 ns). The worst 17 are the
dose pick register and its gate, fed from ``fig_tdata[55]`` through the
marker bit, which this RTL still has and r22's removes. Next come the
distributor's ``fig_tready`` (-188.0 ps), ``lookup_valid`` and
``units_idle`` from the figure port, which r22 does not change. The rest
are led by clock gate enables and the loaders' sort:

::

   u_lane3.u_clipper.u_held_gate.u_cell/ENA            -115.34
   u_lane0.u_loader.g_sort[2].u_sort_gate.u_cell/ENA   -105.80
   u_lane0.u_loader.g_sort[5].u_sort_gate.u_cell/ENA    -92.30
   u_lane2.u_edges.g_entry[0].u_gate.u_cell/ENA         -80.93
   u_lane2.u_loader.b_pending[4]$_DFFE_PP_/D            -63.04

.. table:: Failing endpoints by kind

   ================================================ ==========
   Endpoint                                         Count
   ================================================ ==========
   Loader sort keys, pair register, pending flags   106
   Loader sort gate enables                         25
   Distributor (dose pick and its gate, others)     20
   Edge list entry gate enables                     4
   Other                                            6
   ================================================ ==========

The gates' enables still lose about a subtree's delay, since each gate
drives its own small tree, so its clock comes that much before its
registers'. Setup repair after the tree has been off since r11 and is on
again (commit dfddccd). The shift hold miss is now ``rst_n`` into the
core reset synchronizer, which the constraints of commit 96fa256 give to
the flow's hold repair along with ``hresetn``.

4 Global routing
================

Global routing on trial 4 was started and was still in its extra
iterations against overflow when the record was first written. Its log,
read afterwards, shows that it converged in its second round of extra
iterations, after the router took the trunk rule off one net
(GRT-0273), in 24 minutes 23 seconds. The run was stopped after that,
in the stage's closing steps, so it wrote no database.

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lane1.u_edges.g_entry\[18\].entry_clk
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1243728        620562           49.90%             0 /  0 /  0
   M3             1986442        911837           45.90%             0 /  0 /  0
   M4             1652160        548254           33.18%             0 /  0 /  0
   M5             1717991        198950           11.58%             0 /  0 /  0
   M6             1231328        152023           12.35%             0 /  0 /  0
   M7              912879         12786            1.40%             0 /  0 /  0
   Total          8744528       2444412           27.95%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:24:23

The leaves and short tree nets routed as signals (2,844 and 3,872 nets)
and the trunk rule on 310 nets thus cured the overflow of r20, at the same
placement density. No run has routed these trees in detail.
