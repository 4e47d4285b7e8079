.. ------------------------------------------------------------------
.. r20_tree_repeaters.rst   tree repeaters, repair and global routing
.. ------------------------------------------------------------------

==============================================
r20 Tree repeaters, repair and global routing
==============================================

1 Run
=====

``make grt`` (eight threads) from synthesis on main's RTL of 70aeca6
(r18's), in a work tree of commit 7c42b1a with the global routing script
of commit 0f77d32. It was meant as the first pass to GDS and a whole
sign-off run, and it ended at global routing, which had not converged
after about 80 minutes. The tree stage was started three times: once
with the old slew repair, once when a repeater round stopped on
``EST-0104`` (an estimate straight after resizing and buffering in one
round), and once more after the first balancing round had not ended in
35 minutes, because ``insert_buffer`` estimates the clock nets again for
every buffer. Balancing buffers are now made in the database.

2 Clock tree
============

The slew repair now gives a driver at its largest size repeaters. It
runs ahead of the balancing and again after it.

::

   check_clock: func  slow  clk   54743 pins  worst slew  130.7 ps at u_regs.core_alive$_DFF_P_/CLK  over 60 ps: 3
   check_clock: func  slow  hclk    114 pins  worst slew   27.1 ps at clkbuf_3_1_0_hclk/A  over 60 ps: 0
   check_clock: func  slow  clk    31011 sinks  arrival 495.1 to 613.1 ps  skew 118.1 ps (limit 80)

.. table:: Tree against r15, placement parasitics at SS

   ================================ ================ ================
   Figure                           r15              r20
   ================================ ================ ================
   Clock pins over 60 ps, core      48               3
   Worst slew, core                 118.0 ps         130.7 ps
   Clock pins over 60 ps, hclk      8                0
   Worst slew, hclk                 149.3 ps         27.1 ps
   Core skew                        53.2 ps          118.1 ps
   Balance buffers                  6,097            7,470
   ================================ ================ ================

The repeaters cleared the long wires from both clock pins. Two faults
came with them. The repeaters of the repair after the balancing delayed
their leaves, which gave the 118.1 ps of skew, and a balance buffer
placed at its leaf's driver left a long wire to the register
``u_regs.core_alive``. The tree now balances again after the last
repeaters, and its last repair only resizes.

3 Repair after the tree
=======================

The electrical repair added 1,820 buffers and resized 996 cells. Hold
repair found 5,070 endpoints and added 10,092 buffers. The block then had
193,936 instances at 61% utilization, 56,533 of them buffers and
inverters.

.. table:: Timing after the repair, placement parasitics, sign-off's views

   ====== ====== ============== ============== ==============
   Mode   Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)
   ====== ====== ============== ============== ==============
   func   slow   -310.4         -29.3          +22.9
   func   fast   +129.2         0              +8.7
   shift  slow   +3,707.1       0              -13.6
   shift  fast   +4,188.5       0              -17.1
   ====== ====== ============== ============== ==============

Every failing setup path ends at a clock gate or behind one:

::

   -310.4 fig_tlast                            u_dist.u_pick_gate.u_cell
   -215.1 u_lane3.u_sweep.state[3]$_SDFF_PP0_  u_lane3.u_list_gate.u_cell
   -207.6 fig_tlast                            u_dist.dose_pick[9]$_SDFF_PP0_

The list gate's clock arrives at 255.5 ps and the sweep's registers' at
534.5 ps, because the balancing delayed only the leaves below each gate.
The gate's enable path thus lost 279 ps to the tree. The balancing now
walks from the root down and takes the delay above a gate wherever all
registers below it are early (r21). The pick register's enable no longer
depends on the marker bit and ``fig_tlast`` (commit 251c6e6). The two
shift hold misses are ``hresetn`` into the hclk reset synchronizer. The
electrical report still lists slew misses after the repair, the worst
265 ps at ``u_bank3.decide_word[19]``, and on the pass 1 stream ports.

4 Global routing
================

The first global route gave all 11,879 clock nets the clock layers, M5
and M6, and still had overflow after 30 rounds, when the router took the
trunk rule off 147 nets (68 of them edge list entry clocks) and started
again. A trial on three nets showed that the router gives the clock
range only to nets typed as clocks, so the leaves (2,845 nets) were
routed as signals in the second try, and the 8,374 tree nets that span
under 10 um as well in the third. The third was stopped after 103
minutes, in its fifth round of 30 iterations, with the trunk rule taken
off 264 nets by then. Its congestion report was not written, so where
the overflow lies was not read.

The likely cause is density. Placement packs to 0.62 locally, and the
tree and its repair then added about 21,000 cells there, 10,092 of them
hold buffers, where r14 routed without overflow before any hold repair.
The hold buffers were traced to their endpoints:

.. table:: Hold buffers of r20 by endpoint

   ========================================== ==========
   Endpoint                                   Buffers
   ========================================== ==========
   Seam bank SRAM inputs                      2,536
   Vertex buffer SRAM inputs                  749
   Scan inputs of the next flop in a chain    1,709
   Distributor data inputs                    717
   Lane data inputs (loader, sweep, clipper)  1,473
   Other endpoints, not broken down           2,908
   ========================================== ==========

A third of them serve the SRAM inputs, which need about 50 ps of hold
and sit in the channels between each bank's pair of macros. The trunk
rule also went to all 9,032 tree nets, though 8,376 of them span under
10 um and 333 span 30 um or more.

5 Next
======

- The tree of r21, with far fewer balance buffers and late gate clocks.
- A lower placement density, and the hold buffers' count and place read
  before the next global route.
- The slew misses that the repair leaves, and the shift hold at
  ``hresetn``.
