.. ------------------------------------------------------------------
.. r33_release.rst   release run with buffers at the ports
.. ------------------------------------------------------------------

=========================================
r33 Release run with buffers at the ports
=========================================

1 Run
=====

Run r33 is ``make gds THREADS=14`` and then ``make signoff
SIGNOFF_FLAGS=--record THREADS=14`` in a clone of main. The clone's build
folder held copies of run r32's stages up to the detailed route, which r32
had built from an empty folder at 9366cad. The commits since then change
only the ECO, the documents, the records and the pending rows, so the
content stamps of those stages matched and the ECO was the first stage to
run. The ECO, the final database and the GDS ran at 7f5edae.

The run was split in two so that the slew of the final database could be
read before the sign-off command read ``signoff/pending``. A timer session
on ``6_final.odb`` with its extraction, one corner and mode a session,
listed no slew, capacitance or fanout violator at SS or FF in either mode.
The electrical row was then removed (0d9d897), and ``make signoff`` went
on from the GDS at that commit.

2 The ECO
=========

The ECO's timer read r32's figures before any repair (setup -19.0 ps,
-99.2 ps in all, hold +0.13 ps, 77 slew, capacitance and fanout
violations), since the database was the same. The repair then did what
r32's had done, except in the step for long nets, which now takes every
data net over 108 ps, the limit less the 10% margin, and buffers an output
port's net at the pin.

.. table:: The ECO's repair in r32 and r33

   ============================ ============================== ==============================
   Step                         r32 (6d70517)                  r33 (7f5edae)
   ============================ ============================== ==============================
   Slew repair                  45 violations, 30 buffers,     the same
                                3 resized
   Long nets                    16 over 120 ps: 8 buffered at  26 over 108 ps: 17 buffered at
                                the driver, 8 sized up         the port, 8 at the driver,
                                                               1 sized up, none left
   Setup                        14 Vt swaps, 1 buffer removed, the same
                                +10.3 ps
   Hold                         109 buffers, +10.0 ps          the same
   Cells placed                 158, at most 7.9 um            168, at most 7.9 um
   ============================ ============================== ==============================

The router drew every net again from the guides, as in r32, and ended
with no violation after 45 passes.

.. table:: The ECO's router in r32 and r33

   ====== ============ ============
   Pass   r33          r32
   ====== ============ ============
   0      88,783       88,439
   1      16,800       16,745
   2      13,843       13,909
   3      516          459
   4      19           18
   5-43   8 to 6       6
   44     0            6 (0 at 49)
   ====== ============ ============

It took 1 h 58 min on 14 threads, with a peak of 38.3 GB, and left
1,383,669 um of wire and 2,289,968 vias.

3 Own checks and views
======================

The own checks ran beside the sign-off command on the final database. The
table gives their figures.

.. table:: Own checks on r33's final database

   ============================== ===================================================
   Check                          Result
   ============================== ===================================================
   Clock slew                     56.8 ps at SS, 50.7 ps at FF, both modes (r32
                                  57.5 and 51.6)
   Core skew                      50.1 ps at SS (350.0 to 400.1 ps), 32.3 ps at FF
   Trunk share                    89.5% core (266 nets, 10,283.6 um; 469.8 um on
                                  M3, 502.6 um on M4), 97.5% hclk; fails
   Free M7 tracks                 0 of 329 M7 segments on the 1,873 reserved tracks
   SLVT share                     2.8% (R 43,999, L 130,505, SL 5,106)
   Derates                        8 as specified in both modes
   Floorplan and scan targets     70 of 70 items
   Four-state reset               pass
   Scan shift                     16 of 16 chains
   Pin order                      645 pins, 14 of 14 items
   ============================== ===================================================

``make signoff`` built the views through the pin order check. Their
headers name commit 0d9d897 without a modified mark. The pin order is
r32's line for line, and so are the abstract's supply pins.

The functional SDC of the views, read back in OpenSTA with the netlist and
one corner's parasitic file a session, gave setup +5.35 ps at SS and hold
+8.20 ps at FF, which are sign-off's figures of this run (r32: +4.31 and
+8.53 ps, also sign-off's).

4 Sign-off
==========

The first sign-off run of r33 was started at 0d9d897 by ``make -n
signoff``, which was meant to list the commands only. The sign-off recipe
holds ``$(MAKE)`` for the own checks, and make runs such a line even under
``-n``, so the command ran in the background without ``--record``. The
``make signoff`` started seconds later found the folder in use, stopped
its own sign-off run with ``SIGNOFF ERROR: another run is using ...; give
another --out``, and ran the own checks. The first run went on to the end
(1 h 39 min). The recipe now calls the sub-make through a variable, so
that ``make -n signoff`` only prints it (e36a26b). The first run's verdict
was::

   SIGNOFF PASS fracturer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A second ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on the same
database and commit was stopped after five minutes, to leave the machine
to ``signoff run --release``. The two flags cannot share a run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``runs/signoff.csv`` therefore still holds r32's figures, which lie within
2% of r33's, as the first run's record check found. The release run, with
the locked limits linked beside the clone so that the lock check runs
(``PASS lock 2 of 2``), started at 17:06 and took 1 h 28 min. It compared
its figures with r32's record and met the release bars::

   SIGNOFF PASS fracturer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are the first run's (setup +5.35 ps, hold +8.20 ps, drop
1.34%, power 79.9 mW).

The table gives sign-off's figures on r33 against r32's.

.. table:: Sign-off on r32 and r33

   ============================== ======================= =======================
   Figure                         r32 (6d70517)           r33 (0d9d897)
   ============================== ======================= =======================
   Verdict                        FAIL (ir, slack on      PASS
                                  stale rows; electrical
                                  open)
   Setup, SS, func                +4.3 ps                 +5.4 ps
   Setup, SS, shift               +3.74 ns                +3.75 ns
   Hold, FF, func and shift       +8.5 ps                 +8.2 ps
   Slew over 120 ps               4 ports at SS           none
   Static drop VDD, VSS           1.27%, 1.34%            1.27%, 1.34%
   Power (estimate)               79.9 mW                 79.9 mW
   Cell area                      28,696 um2              28,698 um2
   Routing check                  pass, 9,889 s           pass, 5,937 s
   Throughput                     1,900 per 1,000 cycles  1,900 per 1,000 cycles
   ============================== ======================= =======================

The table gives the worst path of each mode at its sign-off corner, from
the first run's timing reports.

.. table:: Worst paths in sign-off (r33)

   ====== ====== ====== ========= ========================================= ====================================================
   Mode   Check  Corner Slack     Startpoint                                Endpoint
   ====== ====== ====== ========= ========================================= ====================================================
   func   setup  SS     +5.4 ps   ``u_lane1.u_sweep.g_queue[0].``           ``u_lane1.u_edges.entry_x_high[500]``
                                  ``entry_inverted[54]``
   shift  setup  SS     +3.75 ns  ``rst_n``                                 ``u_lane3.u_clipper.u_input_gate.u_cell_split1``
   func   hold   FF     +8.2 ps   ``u_lane3.u_clipper.held_trap[8]``        ``u_lane3.u_clipper.u_cutter.measure_thread[121]``
   shift  hold   FF     +8.2 ps   ``u_lane3.u_clipper.held_trap[8]``        ``u_lane3.u_clipper.u_cutter.measure_thread[121]``
   ====== ====== ====== ========= ========================================= ====================================================

The lock check was N/A in the first run, with no locked limits beside the
clone. The block is not signed off, because the own trunk share check
fails (89.5% against 95%). The first ``make signoff`` ended with
``signoff: failed: check-routing signoff``, the second item being its own
stopped launch of the command.

5 Not run
=========

r33 began from r32's stages, not from an empty build folder, so it is the
candidate for release 1.0 and not the release. The release run, r34, began
at 7d22c43 in a new clone with an empty build folder (``make cts
THREADS=4``, as r32's first part, then ``make route THREADS=14``). Its
netlist and its databases through ``5_1_route.odb``, the global route after
its repair, have the same MD5 sums as r32's, and so do its content stamps.
Its detailed route was killed by the kernel's out-of-memory handler at 28
GB, beside the ``--release`` trial, and resumes from the stamps. No top-level design has
used the views. The Liberty views were not timed against the flat block in
a top-level session, and the netlist with supply pins was not compared
with the stream by LVS. The shift mode has no Liberty view.
