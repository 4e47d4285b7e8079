.. ------------------------------------------------------------------
.. r05_area_mapping.rst   area-aware mapping, placed at SS
.. ------------------------------------------------------------------

==================================
r05 Area-aware mapping in synthesis
==================================

1 Run
=====

Three ABC scripts were compared on the RTL of commit 6bf48cb, each in a full
``flow/synth.tcl`` run, and the chosen one was taken through the flow to
placement (``make place``, four threads) at commit 9cdfcd0.

2 Figures
=========

.. table:: Synthesis with three ABC scripts

   ================================================ ========= ========== ====================
   Script                                           Cells     Area (um2) Worst unplaced slack
   ================================================ ========= ========== ====================
   delay map, buffering and sizing (r04)            225,028   33,966     +185.6 ps
   area map (``map -a``), no buffering              188,313   30,811     not usable
   ``&nf``, no buffering                            173,555   30,600     not usable
   ``&nf``, buffering and sizing (chosen)           189,256   31,752     +87.4 ps
   ================================================ ========= ========== ====================

The unplaced slack is OpenSTA on the netlist at SS with the sign-off SDC
and no wire load. Without ABC's buffering, nets of several thousand loads
stay unbuffered and the unplaced figure means nothing, so those scripts were
judged on area only.

.. table:: Placed timing, r04 and r05

   ============ ======== ============== ==============
   Check        Corner   r04 WNS (ps)   r05 WNS (ps)
   ============ ======== ============== ==============
   func setup   slow     -333.6         -184.2
   func hold    slow     +19.1          +19.2
   func setup   fast     +337.5         +350.5
   func hold    fast     -12.8          -12.6
   shift setup  slow     -476.3         -442.4
   ============ ======== ============== ==============

Setup TNS at the slow corner fell from -502 ns to -21.9 ns. The outline
shrank to 368.28 x 184.14 um at 52.15%, and the placed database holds
212,805 instances (36,567 um2 of cells, 56%).

3 Worst path
============

The core reset no longer leads: ABC's buffering now splits its fan-out
before placement. The worst path runs from the shadow geometry register
``u_regs.geometry[74]`` to the clipper's divider in lane 0
(``divider_count``), -184 ps. The shift mode still fails on the
port-to-port path through the reset bypass.

4 Decision
==========

The ``&nf`` script with buffering and sizing stays. It saves 16% of the
cells and 7% of the area, and placed timing improved, because fewer and
shorter cells lie on the long nets.
