.. ------------------------------------------------------------------
.. r22_dose_pick.rst   placement of main with the dose pick change
.. ------------------------------------------------------------------

=======================================
r22 Placement with the dose pick change
=======================================

1 Run
=====

``make place`` (four threads) and ``make fourstate`` from a clean build
folder on commit 75d3e13, whose RTL is that of 251c6e6: the lane timing
changes of r19 and the distributor's dose pick, which now loads on any
first beat so that the port's marker bit and ``fig_tlast`` leave the
pick register's path. Units, the 12 bench runs and the mutant check (28
of 30, 15 of 20) pass on that RTL.

2 Figures
=========

.. table:: r21 against r22, placed, sign-off's func view

   ============================== ================ ================
   Figure                         r21 (6d577f3)    r22 (75d3e13)
   ============================== ================ ================
   Cells at synthesis             149,113          149,081
   Setup at SS, WNS               -48.7 ps         +36.7 ps
   Setup at SS, TNS               -0.63 ns         0
   Hold at FF, WNS                -11.9 ps         -11.9 ps
   Placed instances               171,327          170,954
   SLVT share                     1.1%             1.2%
   ============================== ================ ================

Setup at SS is met after placement for the first time. The worst paths
are now ``fig_tdata[247]`` into ``fig_tready`` (+36.7 ps) and the lane 2
loader's pending flag into its pair register (+54.0 ps), where r21's
were the five paths from ``fig_tdata[55]`` into ``dose_pick``
(-48.7 ps). Hold is repaired after the tree, not here. The four-state
reset check passed on the synthesized netlist:

::

   fourstate: PASS every control output known and at its idle value after reset, build/fracturer/1_synth.v

The layout picture of this placement (``doc/images/r22_place.png``) shows
the lanes spread east well past the middle of the die, up to the seam
banks, while the strip east of the banks stays nearly empty. The placer
packs to its target density of 0.62 and leaves the rest of the core
free, and r20's tree and repair then added their buffers into the packed
part. A lower target density, which would use the east strip, is the
next change to judge at global routing.

3 Not run
=========

No tree, routing or later stage was run on this RTL.
