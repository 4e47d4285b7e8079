.. ------------------------------------------------------------------
.. table.rst   table of flow runs
.. ------------------------------------------------------------------

==========
Run table
==========

Each row is one run of the flow. Slack is at the slow corner (SS, 1.11 late
derate, setup uncertainty 35 ps) as the sign-off constraints read it, hold at
the fast corner, on the database of the stage reached with estimated wires
(from the clock tree on, with propagated clocks and the clock wires on M5).
Figures that rest on the SRAM views are estimates, because those views are
typical only. DRC is marked n/r while the block is not routed, and r14's is
the detailed router's count after its third pass, where it was stopped.
r23's and r25's rows give sign-off's routed timing and the router's
count after its last pass, and the cell area after the tree's repair.
r26's row gives sign-off's routed figures and the router's count after its
last pass, with its ECO stopped.
r27's row is CI's placement, which has no electrical repair. r28's row gives
the trunk's trial 7 after the tree's repair (flow view), before the repair
on the global route. r29's row gives the flow's view (test inputs free)
after the repair on the global route, and the router's count after its
second pass, where it was stopped. r30's row gives the ECO's view of the
extracted detailed route before its repair, and the router's count after
its last pass. r31's row gives the flow's view after the repair on the
global route, and r32's and r33's sign-off's routed timing after the ECO,
the ECO router's count after its last pass, and the final cell area
without fill, decap and tap cells. r34's row gives the flow's view after
the repair on the global route, where its detailed route was stopped.
r35's row gives sign-off's routed timing after the ECO and the Vt
swaps, the ECO router's count after its last pass and the final cell
area; it began at 541ccb5. A record of each run that decided
something is beside this table.

.. table:: Runs

   ====== ============ ============= ========= ============ ============== ========== ========== ======= ============ ====================================
   Run    Source       Stage         Cells     WNS (ps)     TNS (ns)       Hold (ps)  Overflow   DRC     Cell area    Record
   ====== ============ ============= ========= ============ ============== ========== ========== ======= ============ ====================================
   r01    work tree    placement     350,461   -1,248       -19,090        -12.6      not run    n/r     52,516 um2   r01_first_synthesis.rst
   r02    c702de1      placement     280,222   -579.0       -330.0         -12.7      not run    n/r     44,793 um2   r02_ci_trial.rst
   r03    296fc52      floorplan     225,453   not placed   not placed     not placed not run    n/r     33,953 um2   r03_smaller_units.rst
   r04    6bf48cb      placement     225,028   -333.6       -502.3         -12.8      not run    n/r     38,998 um2   r04_ci_landing.rst
   r05    9cdfcd0      placement     189,256   -184.2       -21.9          -12.6      not run    n/r     36,567 um2   r05_area_mapping.rst
   r06    2bd152f      clock tree    189,256   not read     not read       not read   not run    n/r     not read     r06_clock_tree.rst
   r07    cf30673      placement     174,103   -754.1       -2,507.2       -12.5      not run    n/r     34,923 um2   r07_merged_units.rst
   r08    work tree    global route  171,633   -1,111       -12,999        not met    not read   n/r     not read     r08_first_full_pass.rst
   r09    7ad95fe      placement     175,132   -421.2       -440.6         -12.6      not run    n/r     35,082 um2   r09_ci_landing.rst
   r10    work tree    placement     161,310   -496.5       -568.0         -12.7      not run    n/r     not read     r10_unbuffered_synthesis.rst
   r11    3efac08      global route  175,132   -1,181       -13,881        -152       0          n/r     not read     r11_first_routing_pass.rst
   r12    65d2a9d      placement     167,570   -150.5       -328.1         -11.9      not run    n/r     not read     r12_merged_units.rst
   r13    2b2fbb8      clock tree    168,033   -237.6       -382.2         -12.8      not run    n/r     not read     r13_flat_clock_gates.rst
   r14    c495c4d      detailed rt.  168,033   -379.4       -522.7         -98.8      0          31,892  not read     r14_first_detailed_route.rst
   r15    34ba40d      clock tree    168,033   -396.4       -451.5         +8.3       not run    n/r     not read     r15_leaf_balancing.rst
   r16    e744a1a      placement     150,620   -55.5        -2.04          -11.9      not run    n/r     33,473 um2   r16_merged_lanes.rst
   r17    462253c      placement     149,405   -54.5        -2.20          -11.9      not run    n/r     33,413 um2   r17_port_buffers.rst
   r18    63103c2      placement     149,813   -31.5        -0.91          not read   not run    n/r     not read     r18_front_timing.rst
   r19    051bf76      placement     150,614   -15.0        -0.19          not read   not run    n/r     not read     r19_lane_timing.rst
   r20    7c42b1a      global route  148,545   -310.4       -29.34         +8.7       not conv.  n/r     36,520 um2   r20_tree_repeaters.rst
   r21    629865a      global route  149,113   -291.3       -7.53          +8.5       0          n/r     35,901 um2   r21_tree_trials.rst
   r22    75d3e13      placement     149,081   +36.7        0              -11.9      not run    n/r     33,309 um2   r22_dose_pick.rst
   r23    e991da5      signoff run   149,081   -94.9        not read       -1.9       0          74,077  36,009 um2   r23_first_release_pass.rst
   r24    db78e44      clock tree    149,081   -52.5        -0.18          +7.3       not run    n/r     37,666 um2   r24_split_gates.rst
   r25    21c139d      signoff run   149,383   -53.3        -1.27          +0.4       0          13,304  37,284 um2   r25_release_pass.rst
   r26    6dc1629      signoff run   154,100   -42.2        -1.05          -0.5       0          0       32,276 um2   r26_frozen_route.rst
   r27    ea56b17      CI placement  154,100   not read     not read       not read   not run    n/r     27,902 um2   r27_ci_lanes.rst
   r28    e248184      global route  154,100   0.0          0              -10.9      0          n/r     not read     r28_clock_trunk.rst
   r29    b572e07      detailed rt.  154,369   0.0          0              -14.8      0          15,501  not read     r29_trunk_clusters.rst
   r30    1426c14      detailed rt.  154,369   -16.8        -0.08          -1.5       0          0       not read     r30_power_grid.rst
   r31    e2336ee      global route  154,369   0.0          0              -14.8      0          n/r     not read     r31_clock_vt_first.rst
   r32    6d70517      sign-off      154,369   +4.3         0.00           +8.5       0          0       28,696 um2   r32_release_candidate.rst
   r33    0d9d897      sign-off      154,369   +5.4         0.00           +8.2       0          0       28,698 um2   r33_release.rst
   r34    7d22c43      global route  154,369   0.0          0              -14.8      0          n/r     not read     r33_release.rst
   r35    e0477f9      sign-off      155,041   +7.9         0.00           +7.8       0          0       28,759 um2   r35_repairs.rst
   ====== ============ ============= ========= ============ ============== ========== ========== ======= ============ ====================================
