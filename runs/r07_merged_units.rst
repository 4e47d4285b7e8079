.. ------------------------------------------------------------------
.. r07_merged_units.rst   CI trial after the unit rework
.. ------------------------------------------------------------------

=====================================
r07 CI trial after the unit rework
=====================================

1 Run
=====

``bash .ci/run`` on a clean clone of commit cf30673 with an empty
environment, after the lane, clipper, register file, bank, crossbar, merger
and distributor changes and the bench's own pattern stream. The model bench,
the unit benches and the twelve bench runs passed. Two steps failed:
``signoff run --only lock,design,bench,mutants`` (mutants 24 of 30 against
26) and the floorplan check's scan item, which took the buffers that repair
put on the per-unit reset wires for logic (the check now passes buffers and inverters
without counting them). The early run passed (placement, sdc, constrained,
exceptions), and so did the SDC, layout, Vt and derate checks.

2 Figures
=========

.. table:: Cells per unit at synthesis, one copy, r03 and r07

   ===================== ========= ========= ======== ========
   Unit                  r03       r07       Flops    Copies
   ===================== ========= ========= ======== ========
   ``edge_list``         14,502    11,627    1,500    4
   ``lane_loader``       9,378     10,267    1,657    4
   ``pass_clipper``      14,842    8,276     1,333    4
   ``lane_sweep``        5,507     7,337     1,369    4
   ``frac_regs``         12,164    5,152     2,514    1
   ``seam_bank``         5,367     3,042     606      4
   ``fig_distributor``   3,400     2,540     857      1
   ``shot_merger``       3,700     1,544     322      2
   ``seam_xbar``         4,985     992       16       1
   ===================== ========= ========= ======== ========

Synthesis gave 174,103 cells (30,200 um2), against 189,256 in r05 with the
same mapping. The outline is 360.72 x 180.36 um at 51.95%. The placed
database holds 197,443 instances (34,923 um2, 56%), 1.0% of them SLVT. The
workload figure is 1,585 shots per 1,000 cycles (937 in r04).

.. table:: Placed timing, r05 and r07

   ============ ======== ============== ==============
   Check        Corner   r05 WNS (ps)   r07 WNS (ps)
   ============ ======== ============== ==============
   func setup   slow     -184.2         -754.1
   func hold    slow     +19.2          +19.6
   func setup   fast     +350.5         +142.6
   func hold    fast     -12.6          -12.5
   shift setup  slow     -442.4         +3,656.9
   ============ ======== ============== ==============

3 Worst path
============

The shift mode passes, since every output now comes from a flop. In the
functional mode the worst path starts at the cutter's pass-turn flop in lane
0, runs through the clipper's combinational ready, the sweep's take decode
and the loader's pair queue, and ends 24 logic cells later at
``u_lane0.u_loader.pair_entry``: the lane's ready chain had become one
cycle. Commit 7ad95fe puts an input register in the clipper whose flop
alone gives the ready.

4 Mutants
=========

Survivors in the draw of 30: the merger's priority mask, the loader's
region select of the slanted flag (killed by the lane unit bench only), the
loader's ``written_slanted`` and one sort-key bit, and two in the seam banks
(a reset term of the empty flags and a forwarding term). The top bench
needs cases for them.
