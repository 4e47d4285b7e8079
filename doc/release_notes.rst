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

Run r33 at commit 0d9d897, with the frozen RTL of 3f47496 and the register
port change of 8ad8703, was the candidate until two defects were found in
it. A corner piece on a stripe line can leave it as a seam sliver narrower
than the sliver threshold, against the block's invariant, and its shift
SDC holds ``scan_en`` at 1, which stops the clock at every clock gate in
the timer. The cutter is repaired at 85d2b77 and the shift constraints at
541ccb5. Run r35 rebuilds the block with both repairs from an empty build
folder. It reached its GDS, and its sign-off reads a setup miss of 6.7 ps
at SS and two port slews over 120 ps, which stand in ``signoff/pending``
(record r35), so the figures below are r33's.

The sign-off command's verdict on r33 was ``SIGNOFF PASS fracturer: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``,
and ``signoff run --release`` on the same database, with the lock check
run, gave ``SIGNOFF PASS fracturer: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``.
Its goals check then read the throughput of one draw of the reference
workload (seed 1, 1,900). The block is not signed off. The project's own
trunk share check fails, with 89.5% of the core clock trunk on M5 and M6
against the 95% of the specification, which three clock trees have missed.
The throughput misses too: the workload run now draws the reference
workload for seeds 1 to 20, and the least figure is 1,797 shots per 1,000
cycles against 1,900. Both stand in ``signoff/pending`` with their figures
and causes. Every other own check passed on r33.

2 Run r33
=========

Run r33 is ``make gds THREADS=14`` and then ``make signoff THREADS=14`` in
a clone of main. Its stages up to the detailed route are those of run
r32, which began with an empty build folder at 9366cad. The commits since
then change the ECO, the documents, the records and the pending rows, and
leave the content stamps of every earlier stage as they were, so r33 ran
the ECO, the final database, the GDS, the own checks and the sign-off
command. The run record r33 gives its figures in full.

3 Results
=========

The table gives the main targets of the specification against r33.
Figures on paths through the SRAMs, the power and the drop rest on the SRAM
views, which are typical only, and are estimates.

.. table:: Results of release 1.0 (run r33)

   ============================== ======================= ==============================
   Target                         Specification           r33
   ============================== ======================= ==============================
   Setup at SS, func, aged        slack >= 0 at 850 MHz   +5.4 ps (estimate)
   Hold at FF, func and shift     slack >= 0              +8.2 ps (estimate)
   Data slew                      120 ps                  no pin over at SS or FF
   Clock slew                     60 ps                   56.8 ps at SS, 50.7 ps at FF
   Core skew                      80 ps                   50.1 ps at SS, 32.3 ps at FF
   Trunk share on M5 and M6       at least 95%            89.5% core, 97.5% ``hclk``
   Static drop                    2% per rail             1.27% VDD, 1.34% VSS
                                                          (estimate)
   SLVT share                     at most 32%             2.8%
   Throughput                     1,900 shots per 1,000   1,900 at seed 1; 1,797 least
                                  cycles                  of seeds 1 to 20 (bench at
                                                          d8ca4c1)
   DRC, LVS                       clean                   pass
   ============================== ======================= ==============================

4 Open items
============

The table gives each item that limits what the top can rely on. The
integration notes (section 10) give the same items with their effect at
the ports.

.. table:: Open items of release 1.0

   ============================== =================================================
   Item                           State
   ============================== =================================================
   Seam slivers                   r33 lets a corner piece on a stripe line leave as
                                  a seam sliver; repaired at 85d2b77 for r35
   Shift SDC                      r33's holds ``scan_en`` at 1 and leaves the gated
                                  registers unclocked; repaired at 541ccb5 for r35
   Throughput                     1,797 shots per 1,000 cycles, the least of 20
                                  draws, against 1,900, in ``signoff/pending``;
                                  the fixed dealing order loads the lanes unevenly
   Trunk share                    89.5% against 95%, in ``signoff/pending``; the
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

6 Rebuilding
============

``make signoff`` in a clean checkout of a commit rebuilds every stage from
the RTL, runs the own checks and the sign-off command, and writes the views
through ``make handoff``. A build folder whose stages carry matching
content stamps is reused, as r33 reused r32's stages. A checkout of 0d9d897
rebuilds r33. The views' headers
and the list in their ``README`` name the run and the commit.
