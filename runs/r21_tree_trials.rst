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

R21_CTS

4 Not run
=========

Global routing on trial 4 was started but had not ended when the record
was written. No run has routed these trees.
