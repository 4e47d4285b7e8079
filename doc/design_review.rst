.. ------------------------------------------------------------------
.. design_review.rst   review findings and their coverage
.. ------------------------------------------------------------------

==================================
Olite-FRAC fracturer design review
==================================

1 Findings
==========

The implementation plan was reviewed before design work by working concrete
cases through it. The table keeps each finding with its failing case, its
severity, the fix that the specification carries, and the test or run that
covers it. Offsets in the cases are (0, 0) for pass 0 and (2,048, 2,048) for
pass 1, with M = 2,048 and T = 200 unless stated. Bench cases are named
``run:case``.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 4 20 24 7 24 21

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One marker cannot close both passes' stripes
     - A rectangle at y 66,000 to 67,000 after the marker at 65,536 belongs to a pass 1 stripe that was closed
     - serious
     - Bands between the stripe lines of both passes, each marker closing only the pass whose line ends the band
     - bench bands
   * - 2
     - A marker is lost with a dropped figure
     - An empty band's marker has no valid vertex
     - serious
     - The marker is a beat of its own, never checked as a figure
     - bench bands
   * - 3
     - Split pieces cross the other pass's subfield lines
     - A 100-high sliver row cut at 2,050 crosses x = 2,048
     - serious
     - Sliver rows are cut at the other pass's lines first
     - bench slivers, cores
   * - 4
     - Edges starting at one vertex tie on x
     - Triangle (0,0), (1000,1000), (0,1000), one winding
     - serious
     - List order by x, then slope rank
     - bench figures
   * - 5
     - A lane cannot average half a shot per cycle
     - Each vertex written to and read back from the buffer
     - serious
     - Edge records; one-beat figures of two edges pass the buffer and the edge
       list in a pair queue; a figure of several spans is checked and emitted in
       one sweep through a hold buffer
     - bench workload, 1,585 against 1,900, goal open (r07)
   * - 6
     - A single-port bank misses the 6-cycle bound
     - An L-shaped figure's holds and sliver collide
     - serious
     - Reads first, write-back buffer, forwarding
     - bench slivers, bank unit bench
   * - 7
     - Gated flops never see the reset
     - Edge list valid bits keep power-up values
     - serious
     - The clock gate is forced open during reset
     - bench both_reset; gatesim not run
   * - 8
     - Geometry changes under figures in flight
     - Pass 1 y offset written to 0 while a figure is in a lane
     - serious
     - Shadow copies taken at enable from idle, writes while enabled get ERROR
     - bench registers
   * - 9
     - The area estimate cannot give 52%
     - 11,370 scan flops alone take 4,144 um2
     - serious
     - Core sized from the flop count, then from synthesis
     - floorplan check, r01, r02
   * - 10
     - The cell table selects three lanes
     - 46,800 cells at three lanes is nearest 50,000
     - serious
     - The count that keeps the streams full is chosen
     - r01 record
   * - 11
     - Seam SRAMs are taller than their rows
     - 41.4 um of row against 42.0 um of macro
     - serious
     - Rows sized from the macro with halos
     - floorplan check, early run
   * - 12
     - An AHB access around a core reset completes on reset registers
     - The request reaches the core two cycles after the reset falls and completes with OKAY
     - minor
     - ERROR for any transfer that saw the core reset
     - bench core_reset
   * - 13
     - A corner piece's dose overflows 16 bits
     - Sum of two 16-bit doses
     - minor
     - 17-bit dose field, and no sum is ever formed
     - bench slivers
   * - 14
     - A repeated vertex passes the angle check
     - dx = dy = 0 gives a zero-length edge
     - minor
     - Repeated vertices are removed before the checks
     - bench figures
   * - 15
     - A slanted side across a vertical line leaves a five-sided piece
     - The cut list had only boundary and size cuts
     - minor
     - Hard row cuts where a slanted side crosses a vertical line
     - bench slivers, cores
   * - 16
     - A piece is both a subfield sliver and near a stripe line
     - It would be split and also held
     - minor
     - A sliver is never held
     - bench slivers
   * - 17
     - Flushing 256 entries stalls every stripe
     - 256 cycles per stripe with lanes idle
     - minor
     - Valid bits in flops, a flush reads only full entries
     - bench workload, goal open (r02)


2 Second review
===============

A second reading of the plan found the cases below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 20 24 7 24 21

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - 18
     - A merge accepts a sliver whose union with the held shot is not one trapezoid
     - A held 1000 x 950 rectangle and a 50-high trapezoid with 45 degree sides above it
     - serious
     - A merge needs the same slants and an exact shared edge
     - bench slivers case (a)
   * - 19
     - The last stripe of a pass never closes
     - The last band ends at 2^24 on a pass 0 line only
     - serious
     - End-of-pattern flag on the marker closes both passes
     - bench bands case (b)
   * - 20
     - A corner piece leaves as a seam sliver
     - Any corner piece on a stripe line that is wider on that pass's grid: a 30 x 50 rectangle at x 2,048 on y 65,536 left on pass 0 as two seam slivers, and the L shape (5,000, 65,536) to (6,154, 66,536) as two 10 x 50 pieces at x 6,144
     - serious
     - A corner piece leaves on the pass on which it is no seam sliver, with the ``split`` flag when it changes pass (specification, section 6.5)
     - bench slivers (both figures after both resets, seam bank rate case) and the seam sliver check on every shot of every run; eight of the twelve runs fail on the cutter before the fix
   * - 21
     - A stripe closes before split slivers from the other pass arrive
     - A pass 1 bank delivers a split shot for pass 0 after pass 0's tlast
     - serious
     - Band barrier before every close
     - bench slivers case (d), cores
   * - 22
     - Crossing edges are accepted
     - The bowtie (0,0), (101,101), (0,101), (101,0)
     - serious
     - Order check over all spans before the first shot leaves
     - bench figures case (e)
   * - 23
     - Reset assertion is asynchronous to the logic behind it
     - hresetn falls just before an hclk edge during a write
     - serious
     - A retiming flop after each synchronizer
     - reset_sync; crossings not run


3 Throughput review
===================

The workload run fell short of the stream goal, and a reading of its idle
cycles against the barrier states found the cases below.

.. list-table:: Throughput review
   :header-rows: 1
   :widths: 4 20 24 7 24 21

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - 24
     - The pass that does not close waits while the closing pass flushes
     - Workload run, 1,686 shots per 1,000 cycles: each stream idles about 145 cycles in the flush states, and a closing bank gives one shot every other cycle
     - serious
     - Lower lists flush at every close, since only the first band of a stripe reaches them, and a flush reads one entry a cycle
     - bench workload, bank unit bench
   * - 25
     - One busy stream stops both passes of a lane
     - Workload run: in about 150 cycles of the run state one stream idles while every lane waits on a full outcome register of the other pass
     - serious
     - A six-entry output pool in each lane that either shot channel fills, one shot a cycle, each channel leaving from its oldest entry
     - bench workload, clipper unit bench
   * - 26
     - The flush waits for the band's last shots to leave
     - Workload run: at each band end both streams idle about 13 cycles, from the band's last shot through the drain's idle samples to the first flushed shot
     - serious
     - The flush starts once no lane cuts and the crossbar is empty, and the drain counts a flushing bank as empty and leaves the mergers out
     - bench workload, distributor unit bench
   * - 27
     - The stripe-end record and the next stripe's shots wait on trips through the distributor
     - Workload run: a closing stream idles about three cycles between its last flushed shot and its stripe-end record, and three more before the next stripe's first shot
     - moderate
     - The close comes at the drain's end, each bank reports its flush to its own merger, and the closing merger holds back the lanes' shots itself until its record is picked
     - bench workload, merger unit bench
   * - 28
     - The stripe indices leave the distributor straight from the band-line carries
     - Placement at SS: the indices' flops sat by the mergers, and the carries' long wire reached the band-line flops too, -464.9 ps
     - serious
     - The indices take a stage of their own after the carries, so that only flops drive the long wire
     - placement timing report

4 Closure review
================

The design at RTL freeze, after its first full pass to a routed layout, was
read again against the port rules and the layout targets. The findings below
are each covered by a bench case or a routed run.

.. list-table:: Closure review
   :header-rows: 1
   :widths: 4 20 24 7 24 21

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - 29
     - A transfer just after the port's reset is dropped
     - A write whose address phase is the first ``hclk`` cycle after ``hresetn`` rises gets OKAY and has no effect, since the bridge left reset on the third edge
     - serious
     - The bridge leaves reset with the pin, whose release AHB-Lite makes synchronous, and its first request to the core waits for the synchronized reset
     - bench ahb_reset (a write and a read in that cycle, alone and in core traffic, at the minimum reset length, at four clock phases), regs unit bench
   * - 30
     - The clock tree cannot meet the trunk rule as built
     - r25: 4,842 of 5,628 tree nets span under 10 um, made of gate copies and balance chains, and route on M2 to M4, so 76.2% of the core trunk lies on M5 and M6
     - serious
     - A trunk of taps on M5 and M6 feeding clustered gate copies, skew met by cell choice (r29, r30); open, since pin landings and tap nets between close drivers hold about 10% of the wire off M5 and M6
     - routed run, trunk share in check_routing; open (r25 76.2%, r30, r32 and r33 89.5% core and 97.5% hclk, r35 90.0% and 97.4%)
   * - 31
     - The routed design has no slew repair
     - r25: 9,199 pins over 120 ps at SS, the worst (298 ps) on a 50-load scan enable net that read 115 ps on placement parasitics
     - serious
     - Repair on the global route's parasitics with a slew margin and pinned passes, and an ECO stage on the extracted routed database whose repair times the nets that it changes on placement estimates and buffers every net within the slew margin of the limit, at an output port's pin or at the driver
     - r26 repair on the global route (2,961 slew violations mended); r30, with 25% of the limit in hand there, has 68 slew, capacitance and fanout violations on its extracted route before the ECO (r26 2,231), and r32 77; after r32's ECO sign-off reads 4 shot0_tdata ports over at SS (worst 127.3 ps), none at FF; in r33 the step buffered 17 nets at their ports and 8 at their drivers, and sign-off's electrical check passes with no pin over 120 ps at SS or FF in either mode; in r35 two ports read 134.1 and 120.2 ps after the ECO's route, and the Vt swap stage after the ECO (e0477f9) gave their output buffers a faster Vt, after which sign-off's electrical check passes (worst pin 117.2 ps)

5 Release review
================

The release candidate was read again against the invariants, the hand-off
views and the throughput goal. Finding 20 above was revised in the same
review.

.. list-table:: Release review
   :header-rows: 1
   :widths: 4 20 24 7 24 21

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - 32
     - The shift mode's SDC stops the clock at every clock gate
     - The shift mode held ``scan_en`` at 1, and the timer passes no clock through a kit clock gate whose SE is held high, so the hand-off's shift SDC left 37,746 endpoints unconstrained on r35's placement
     - serious
     - ``scan_en`` is free in the shift mode and held at 0 in func
     - CI ``check-sdc``, which reads the shift mode's sign-off view, the one the hand-off writes, and fails on the old constraints
   * - 33
     - The throughput goal read one draw of the reference workload
     - Seeds 1 to 20 give 1,797 to 1,910 shots per 1,000 cycles, 17 of them below 1,900; the goal read seed 1 alone (1,900)
     - serious
     - Open: the fixed dealing order loads the lanes unevenly, and a band end then drains one lane alone at one shot a cycle; the barrier itself costs about 20 cycles a band end
     - bench workload, least of 20 draws; open, in ``signoff/pending``
