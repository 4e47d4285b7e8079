.. ------------------------------------------------------------------
.. release_notes.rst   release 1.0 of the fracturer block, draft
.. ------------------------------------------------------------------

===================================
Olite-FRAC fracturer: release notes
===================================

1 Release 1.0
=============

Release 1.0 hands ``fracturer`` to chip integration. It is the frozen RTL of
3f47496 with the register port change of 8ad8703. These notes are a draft
made from the release candidate, run r33 at commit 0d9d897, whose views
``make handoff`` wrote from its final database and which the integration
notes describe with their figures from the same run. The release itself is
the run of ``make signoff`` that begins with an empty build folder at the
release commit, followed by ``signoff run --release``. That run had not
ended when these notes were written, and the figures below are r33's.

The sign-off command's verdict on r33 was ``SIGNOFF PASS fracturer: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``,
and ``signoff run --release`` on the same database, with the lock check
run, gave ``SIGNOFF PASS fracturer: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``.
The block is not signed off, because the project's own trunk share check
fails: 89.5% of the core clock trunk lies on M5 and M6, against the 95% of
the specification. Three clock trees have missed that target, and it
stands in ``signoff/pending`` with its figure and cause. Every other own
check passes.

2 Candidate run
===============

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
   Throughput                     1,900 shots per 1,000   1,900 (2,251 cycles)
                                  cycles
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

6 Rebuilding
============

``make signoff`` in a clean checkout of 0d9d897 rebuilds every stage from
the RTL, runs the own checks and the sign-off command, and writes the views
through ``make handoff``. A build folder whose stages carry matching
content stamps is reused, as r33 reused r32's stages. The views' headers
and the list in their ``README`` name the run and the commit.
