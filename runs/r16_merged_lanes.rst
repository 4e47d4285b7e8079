.. ------------------------------------------------------------------
.. r16_merged_lanes.rst   placement of the reworked loader, lists and clipper
.. ------------------------------------------------------------------

=======================================================
r16 Placement of the reworked loader, lists and clipper
=======================================================

1 Run
=====

``make place`` (four threads) on main at commit e744a1a, which merges
four units' changes since 2b2fbb8:

- Loader: the pair queue is a head register and a ring written in place,
  and the arrival order comes from flops. The 45 degree test works from
  each edge's differences.
- Edge list and sweep: decoded reads instead of indexed ones, one adder
  for x at the upper line per side, one clock gate per entry, and fewer
  stored fields.
- Distributor and clipper: the next band is dealt while the closing
  passes flush, and the cutter's cut slivers share one cursor adder.
- Bench: band order on each stream, the slope-rank tie, cycle bounds and
  crossing figures.

The bench (12 of 12) and the unit benches pass on this commit.

2 Figures
=========

.. table:: r13 against r16

   ============================== ================ ================
   Figure                         r13 (2b2fbb8)    r16 (e744a1a)
   ============================== ================ ================
   Cells at synthesis             168,033          150,620
   Die                            not recorded     353.16 x 176.58 um
   Utilization at the floorplan   not recorded     52.14%
   Setup at SS, WNS               -237.6 ps        -55.5 ps
   Setup at SS, TNS               -382.2 ns        -2.04 ns
   Hold at FF, WNS                -12.8 ps         -11.9 ps
   Shift setup at SS              not recorded     +3,616.2 ps
   SLVT share                     1.1%             1.2%
   Workload (shots per kcycle)    1,642            1,686
   ============================== ================ ================

Placed setup is within the -59 ps of the specification's 5% for the first
time. The worst paths now start in static registers or cross between
units:

::

   u_regs.geometry_inverted[81]  to  u_lane0.u_clipper.divider_part[11]           -55.5 ps
   u_lane2.u_edges.walk_y_upper_inverted[0][0]  to  u_lane2.u_sweep.candidate[44]  -48.2 ps

The first is the maximum shot size into the size divider's start compare,
the second the least upper end that the sweep now finds as a pair moves
into its stage. Hold at FF is the placed design's usual -12 ps on ideal
clocks, which the tree's hold repair takes.

The cell count is 620 over the ceiling. Of the placed design's 172,717
instances, 34,627 are buffers and inverters, 31,624 flops and clock gates,
and 8,345 taps and end caps.
