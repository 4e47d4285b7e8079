.. ------------------------------------------------------------------
.. release_notes.rst   release 1.0 of the fracturer block, draft
.. ------------------------------------------------------------------

===================================
Olite-FRAC fracturer: release notes
===================================

1 Release 1.0
=============

Release 1.0 hands ``fracturer`` to chip integration. It has not been cut,
and these notes are a draft. The release is the run of ``make signoff``
that begins with an empty build folder at the release commit, followed by
``signoff run --release``.

Run r35 at commit e0477f9 is the candidate. It has the frozen RTL of
3f47496 with the register port change of 8ad8703 and the corner piece
repair of 85d2b77, and the shift constraints of 541ccb5, which leave
``scan_en`` free. The sign-off command's verdict on it is ``SIGNOFF OPEN
fracturer (not signed off): 27 passed; open: goals; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The goals check is
open on the throughput, 1,797 shots per 1,000 cycles against 1,900, the
least of the workload run's draws of the reference workload for seeds 1 to
20. The project's own trunk share check fails, with 90.0% of the core clock
trunk on M5 and M6 against the 95% of the specification, which three clock
trees have missed. Both stand in ``signoff/pending`` with their figures and
causes. Every other own check passed on r35. ``signoff run --release``
allows no open item and was not run, so the release is not cut.

2 Run r35
=========

Run r35 is ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clone
of main begun with an empty build folder at 541ccb5. It stopped in the
clock tree stage and in the ECO, and went on from the stage that stopped
at ccc8cc5 and 8de5c29. Its first sign-off read setup -6.7 ps at SS and
two port slews over 120 ps, and the Vt swap stage of e0477f9 mended both
on the ECO's route. The run record r35 gives its figures in full.

3 Results
=========

The table gives the main targets of the specification against r35.
Figures on paths through the SRAMs, the power and the drop rest on the SRAM
views, which are typical only, and are estimates.

.. table:: Results of the release candidate (run r35)

   ============================== ======================= ==============================
   Target                         Specification           r35
   ============================== ======================= ==============================
   Setup at SS, func, aged        slack >= 0 at 850 MHz   +7.9 ps (estimate)
   Hold at FF, func and shift     slack >= 0              +7.8 ps (estimate)
   Data slew                      120 ps                  no pin over at SS or FF,
                                                          117.2 ps worst
   Clock slew                     60 ps                   59.2 ps at SS, 51.4 ps at FF
   Core skew                      80 ps                   45.9 ps at SS, 40.4 ps at FF
   Trunk share on M5 and M6       at least 95%            90.0% core, 97.4% ``hclk``
   Static drop                    2% per rail             1.30% VDD, 1.39% VSS
                                                          (estimate)
   SLVT share                     at most 32%             3.0%
   Throughput                     1,900 shots per 1,000   1,797 least of seeds 1 to 20
                                  cycles                  (bench at d8ca4c1)
   DRC, LVS                       clean                   pass
   ============================== ======================= ==============================

4 Open items
============

The table gives each item that limits what the top can rely on. The
integration notes (section 10) give the same items with their effect at
the ports.

.. table:: Open items of the release candidate

   ============================== =================================================
   Item                           State
   ============================== =================================================
   Throughput                     1,797 shots per 1,000 cycles, the least of 20
                                  draws, against 1,900, in ``signoff/pending``;
                                  the fixed dealing order loads the lanes unevenly
   Trunk share                    90.0% against 95%, in ``signoff/pending``; the
                                  trunk's pin landings and the tap nets between
                                  close drivers hold about 10% of its wire on M2
                                  to M4
   SRAM views                     typical only, so every timing, power and drop
                                  figure is an estimate
   SRAM layouts                   empty cells in the stream, merged by the top
   Shift mode                     no Liberty view; the top times it on the
                                  netlist with its SDC
   ============================== =================================================

5 Changes since the first hand-off
==================================

The first views were made from run r25, before the RTL freeze. Release 1.0
differs from them as listed below.

- Frozen RTL with four lanes (3f47496), and the register port bridge
  leaving its reset with ``hresetn`` (8ad8703).
- Power grid with supply via stacks of eight cut rows for the deck's M6
  width rule, and M5 straps 7.296 um apart.
- Clock trunk of taps on M5 and M6 feeding clustered gate copies, with skew
  met by cell choice, in place of the tree builder's tree.
- Repair on the global route's parasitics with a slew margin, and an ECO on
  the extracted routed database that repairs slew, setup and hold, buffers
  long nets at their drivers or output pins, and routes every net again
  from the guides.
- An abstract whose M7 cover leaves every reserved track open.
- Corner pieces leave on the pass on which they are no seam sliver
  (85d2b77), and the shift SDC leaves ``scan_en`` free (541ccb5).
- A Vt swap stage after the ECO gives the cells of the last setup paths
  and the drivers of pins near the slew limit a faster Vt of the same
  size, which keeps every wire (e0477f9).

6 Rebuilding
============

``make signoff`` in a clean checkout of a commit rebuilds every stage from
the RTL, runs the own checks and the sign-off command, and writes the views
through ``make handoff``. A build folder whose stages carry matching
content stamps is reused, as r35 reused its own stages after each change.
A checkout of e0477f9 rebuilds r35 with ``THREADS=12``. The views' headers
and the list in their ``README`` name the run and the commit.
