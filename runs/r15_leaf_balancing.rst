.. ------------------------------------------------------------------
.. r15_leaf_balancing.rst   leaf balancing and hold repair after the tree
.. ------------------------------------------------------------------

=================================================
r15 Leaf balancing and hold repair after the tree
=================================================

1 Run
=====

``make tree`` and ``make cts`` (four threads) on r13's stitched placement,
the RTL of 2b2fbb8, with the flow of the ``flow`` branch: the new
balancing, hold repair on, clock wires estimated on M5 in the repair, and
the reset ports' bound after the tree. ``make stage-reports STAGE=4_cts``
then read the repaired database in sign-off's func and shift views, and
``scripts/check_clock.tcl`` read the tree on placement parasitics at SS.
Three earlier tries are not in the figures. The first also delayed the
subtrees of leaf nets that feed tree cells, and its second round read
452.7 to 571.5 ps. The second was stopped when placement started again
on an edited constraint file. The third stopped on a buffer name, since
insert_buffer appends a number to the name that it is given.

2 Balancing
===========

The r13 balancing buffered a whole branch against its siblings' latest
sink, at every level, which delayed the latest branch too. The new one
buffers only leaves whose sinks arrive over 30 ps before the latest sink
of the core tree, ahead of the leaf's driver, or ahead of the leaf's own
sinks where its net also feeds tree cells.

.. table:: Core sink arrivals at SS, placement parasitics

   ======= ========================== ==========================
   Round   r13, branches (ps)         r15, leaves (ps)
   ======= ========================== ==========================
   before  400.0 to 490.7             400.0 to 490.7
   1       444.2 to 548.4             452.7 to 507.0
   2       510.5 to 604.8             476.3 to 519.7
   after   567.5 to 647.4             467.4 to 520.6
   ======= ========================== ==========================

::

   check_clock: func  slow  clk   53494 pins  worst slew  118.0 ps at clkbuf_1_0_0_clk/A  over 60 ps: 48
   check_clock: func  slow  hclk    110 pins  worst slew  149.3 ps at clkbuf_3_5_0_hclk/A  over 60 ps: 8
   check_clock: func  slow  clk    31782 sinks  arrival 467.4 to 520.6 ps  skew 53.2 ps (limit 80)

The skew is within the limit before routing, and the latency is 127 ps
less than r13's. The cost is 6,097 balancing buffers against r13's 929,
since 2,114 of the 2,866 leaves were moved in the first round. The slew
limit still fails at the top of both trees: the sizing rounds left 15
drivers at their largest size, and the worst pins are inputs of the first
trunk buffers, behind long wires from the root.

3 Repair after the tree
=======================

The electrical repair added 1,518 buffers. Hold repair found 5,227
endpoints and inserted 8,075 hold buffers in 17 minutes, where r11's had
not ended its first pass after 45 minutes.

.. table:: Timing after the repair, placement parasitics, sign-off's views

   ====== ====== ============== ============== ==============
   Mode   Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)
   ====== ====== ============== ============== ==============
   func   slow   -396.4         -451.5         +21.4
   func   fast   +146.3         0              +8.3
   shift  slow   +3,615.4       0              +25.2
   shift  fast   +4,161.0       0              +5.4
   ====== ====== ============== ============== ==============

Hold is met at both corners in both modes. The worst setup paths are the
loader's order read into its pair queue, which the merged loader RTL
removes. The reset port's path now has +189.9 ps (r14: -308.2 ps).

The repair stage's own report read -1,005.7 ps. That view times scan_en
and test_mode as data, and at the core period the scan enable's paths to
every flop fail by that much. The flow now repairs setup and reports with
both held low, as sign-off does, and leaves them free for hold repair,
so that the shift paths keep their hold buffers. The report still lists
169 slew and capacitance violations after the electrical repair, most of
them on the seam banks' held-piece nets and on the shot stream ports.

4 Next
======

- The trunk's first buffers need repeaters or a larger root buffer near
  the pins, and the ``hclk`` tree the same.
- Slew and capacitance misses after the repair need a look at why
  repair_design leaves them.
- The tree on the merged RTL, with the trunk at the kit's listed widths.
