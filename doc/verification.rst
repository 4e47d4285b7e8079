.. ------------------------------------------------------------------
.. verification.rst   testbench checks and runs of the fracturer
.. ------------------------------------------------------------------

====================================
Olite-FRAC fracturer: verification
====================================

1 Testbench
===========

The top-level testbench ``fracturer_tb`` drives the block through its ports
only. It feeds the figure stream, consumes both shot streams, and reaches the
registers through an AHB-Lite master on ``hclk``. Every beat that the block
accepts is also given to the reference model ``frac_model_pkg``, and each
stripe that the block closes is compared with the model's stripe of the same
pass. The bench checks the rules of the specification on every shot as well,
without the model, so that a fault shared by the block and the model is still
seen.

``clk`` runs at the period given by ``+period_ns`` (1.176 ns) and ``hclk`` at
5.0 ns from a phase drawn for each run. The two clocks have no common period
within a run, so every phase of one against the other occurs. The figure
stream has random gaps, during which ``fig_tdata`` and ``fig_tlast`` carry
random values, and both shot consumers drop ``tready`` at random or in bursts.
The workload run is the exception, with no gaps and both consumers always
ready.

The figures, the geometry and the dose tables of a run draw from a random
stream of their own, seeded from the run's name and ``+seed``. The traffic
(gaps, idle data, ready timing, idle AHB cycles, reset times, dose writes in
traffic) and the dose-sum points draw from a second stream with the same
seed. A change in the block's latency therefore moves only the traffic's
draws and leaves the patterns of a run as they were. The split gave the
workload run a new draw of its figures, with 1,011 shots per 1,000 cycles
against 937 at the same RTL, so workload figures from before and after it
are not comparable.

A run passes when its last line is ``BENCH PASS``. Any failed check prints an
``ERROR`` line with the figure, the shot records involved and their positions
on the writer's grid, and the run then ends with ``BENCH FAIL``. A run also
fails when it waits 10,000 core cycles for the streams to drain, for room in
the beat queue or for a beat to be taken, with no beat accepted and no record
given in that time. A watchdog ends a run that passes its simulated time
limit (400 us unless ``+limit_ns`` sets it).

2 Checks
========

The bench applies the checks below in every run. The shot checks of section
6.6 of the specification use the geometry that the bench loaded at enable, not
the model.

.. table:: Checks

   ======================================= =====================================================================
   Check                                   Rule
   ======================================= =====================================================================
   Stripe comparison                       At each stripe-end record, the shots since the previous one equal the
                                           model's stripe as a multiset, and the stripe indices agree
   Stripe order                            The bench derives the expected stripe closes of each pass from the
                                           band lines, markers and end-of-pattern bits, and each stripe-end record
                                           must be the next one of its pass (interface reference, section 2.3)
   Band order                              On each stream, no shot belongs to a band below that of an earlier shot
                                           of the same pattern (interface reference, section 3.3). Shots that a
                                           lower seam list may have held are left out (section 5)
   Stripe-end record                       ``end`` and ``stripe`` set, every other bit zero, ``tlast`` high, and
                                           ``tlast`` never on a shot (interface reference, section 3.2)
   Shot within its stripe and subfield     Every corner of the shot lies in its subfield, ``stripe`` equals the
                                           closed stripe (specification, section 6.6)
   Shot size                               Height and width at most M, height above zero, top width not negative,
                                           some area
   Slivers                                 No shot is a seam sliver of its pass, whatever its flags. No other shot
                                           touches a line of its pass with an extent below T unless it has the
                                           ``corner`` flag, and a ``corner`` shot is a sliver on both grids
   Flags and fields                        Reserved bits zero, slant code ``10`` never used, a merged shot is
                                           neither split nor corner, dose at most 65,535
   Dose sum                                At sample points of every figure, the doses of all shots of both passes
                                           that cover the point add up to the pass 0 and pass 1 doses of the
                                           figures that cover it, and to zero outside them (specification,
                                           section 6.6)
   Stream handshake                        A shot record stays valid and unchanged until it is taken
   Counters                                After each pattern, the five counters equal the model's counts since the
                                           last clear, and the model's drop count equals the number of figures that
                                           the bench built to be dropped
   Enable                                  ``fig_tready`` stays low while the block is disabled or has a
                                           configuration error (interface reference, section 4.3)
   Core reset outputs                      ``fig_tready`` and both ``shot*_tvalid`` low from the second ``clk``
                                           edge after ``rst_n`` falls until the third edge after it rises. An
                                           edge in the same instant as the fall is not counted
   Register port reset                     ``ahb_hreadyout`` high and ``ahb_hresp`` low from the second ``hclk``
                                           edge after ``hresetn`` falls, counted in the same way
   AHB response                            ERROR always takes two cycles, no wait state or ERROR outside a data
                                           phase, a transfer completes within 10 ``hclk`` cycles when no reset
                                           acted in the last 100 ns
   ======================================= =====================================================================

A shot's band is the one that holds its lower edge, so a shot may touch the
band's upper line. The ``slivers`` run also bounds cycles where the
specification gives a number. Each figure or marker of these checks is sent
with the block at rest (no beat queued and no record for 64 cycles) and both
consumers ready. Each bound compares two cases of one run or counts the
cycles between records in the middle of a steady stream, so that no latency
of the present pipeline enters it.

.. table:: Cycle bounds

   ============================ ==============================================================================
   Bound                        Rule
   ============================ ==============================================================================
   Sliver to final shot         A seam sliver (x 4,196 to 4,796, y 65,486 to 65,536, T = 200) that finds its
                                entry empty leaves as a split shot of pass 1 at most 5 cycles after the pass 0
                                shot of the same rectangle at y 60,000 leaves, each counted from its figure's
                                beat. The sliver reaches the merger within 6 cycles of detection
                                (specification, section 7.4), and the plain piece takes at least one, the
                                merger's register
   Seam bank rate               64 squares of 50 units at x = 6,144 + 4,096 i under the stripe line 65,536 are
                                corner pieces that pass through the pass 0 upper bank and leave on pass 1 as
                                split shots, beside pass 1's own corner pieces, with no shot on pass 0. The
                                split shots 8 to 56 leave within 2 x 48 + 4 cycles (specification, section 7.4)
   Stripe close                 A marker that closes pass 0 with 256 held shots in its upper list ends with its
                                stripe-end record at most 2 x 256 + 8 cycles later than a marker that closes
                                pass 0 with none (specification, section 7.5)
   Stream rate                  Of 400 one-beat rectangles that cross no line, beats 100 to 300 are taken in
                                at most 204 cycles, one a cycle with four cycles of slack (specification,
                                section 7.1)
   ============================ ==============================================================================

Dose sums are taken at points (x + 1/4, y + 1/2), which never lie on an edge of
a figure or shot, so every point is either inside or outside each of them. The
points are drawn in the figure's bounding box and close to the lines of both
grids, to the figure's vertices and to its band lines. The bench keeps the
polygon and both doses of every accepted figure until all the stripes of its
pattern have closed, and checks each pattern after its end-of-pattern marker.

3 Runs
======

The runs are listed in the order in which they are kept in the design
description. Unless stated, the offsets are (0, 0) and (2,048, 2,048) and M is
2,048. The findings are those of the design review.

.. table:: Runs

   ================================ ======================================================================= ====================
   Run                              Covers                                                                  Finding or rule
   ================================ ======================================================================= ====================
   ``+test=workload``               Reference workload, drawn for seeds 1 to 20, one pattern each: four     5, 17, 33, spec. 11
                                    bands, 400 figures each, 90% rectangles, 6% 45-degree figures, 4%
                                    rectilinear figures. No gaps, both consumers ready. Each draw is
                                    measured on its own, and ``FIGURE shots_per_kcycle`` and ``FIGURE
                                    cycles`` give the least figure of the twenty and its window. It is
                                    also the power activity run
   ``+test=bands``                  T = 200. Stripe order over bands of both passes, the rectangle at y     1, 2, spec. 2.3
                                    66,000 to 67,000, a figure across 131,072, field-edge figures at y 0
                                    to 100 (pass 1 stripe -1) and near 2\ :sup:`24`, every band of the
                                    field with a marker (most empty), the last band with end of pattern,
                                    a figure with a 300 by 100 edge and the marker bit, a two-beat figure
                                    with the marker bit in slot 0, a pattern after end of pattern, and
                                    offsets away from zero and across the 16-bit wrap
   ``+test=slivers``                T = 200: the rectangles x 100 to 4,000 and x 0 to 3,800 cut at their    3, 6, 13, 15, 16, 20,
                                    band lines, four holds from four lanes and a sliver that merges into    cases (a) to (d)
                                    lane 0's hold (upper and lower side), back-to-back slivers on one
                                    entry, merges at exactly M, one over M and under T, a 45-degree merge,
                                    corner pieces at doses of 65,535, 45-degree figures across subfield
                                    columns, slivers at subfield lines within T of a stripe line.
                                    T = 100: the chamfered figure under 65,536, the L-shaped corner, split
                                    slivers as the last figure before the markers at 65,536 and 67,584.
                                    M = 40 and T = 20. Then a hold in each of the 256 entries of all four
                                    seam lists, so that every list flushes full. Then the cycle bounds
                                    (section 2) with both consumers ready. Last, after both resets at
                                    their minimum length with the register defaults, the 30 x 50
                                    rectangle at x 2,048 on y 65,536 and the L shape (5,000, 65,536) to
                                    (6,154, 66,536) with its 10 x 50 foot at x 6,144, whose corner pieces
                                    must leave on pass 1
   ``+test=figures``                The tie triangle in both windings, a diamond, edges from one vertex,    4, 14, case (e),
                                    repeated vertices, the bowtie, and one figure for every drop rule of    interface 2.2
                                    the interface reference, figures touching at a point, figures with no
                                    area, 29 and 32 vertices, 14 active edges, every slant pair, and a
                                    two-beat figure whose crossing edges fail the sweep's check. Three
                                    figures whose edges meet at an event line out of slope rank order and
                                    go on, within one pair, mirrored, and across two pairs, each with a
                                    vertical edge from the meeting point, in every lane. A rectilinear
                                    figure whose vertical edges cross horizontal ones, and a triangle
                                    whose 45-degree edge crosses a horizontal one. In each lane, six
                                    figures of up to eight edges whose lower ends lie one or two units
                                    apart, which the loader's sort must order. Also M = 1 with T = 0, and
                                    M = 2,048 with T = 0
   ``+test=random +seed=1``         Random figures over 3 to 8 bands per pattern, six patterns, each with   1, 3, 6, 15, 16,
                                    random legal geometry (M 200 to 2,048), random illegal figures, a dose  interface 4.4
                                    change between figures in traffic
   ``+test=random +seed=2``         As above with M from 8 to 300 and small figures                         as above
   ``+test=random +seed=3``         As above with M from 300 to 700, so that runs and cores are divided     as above
   ``+test=cores``                  M = 500, T = 100. Each case four times in a row, one for each lane,     spec. 6.1, 6.2, 6.5,
                                    and again moved by half a subfield onto the other grid: trapezoids, a   7.3, 7.5
                                    parallelogram and triangles with 45-degree sides wider than M (wedges
                                    with and without a core), a core narrower than T on a column line
                                    across the other pass's row line and a vertical sliver across it,
                                    equal rows and cores and parts with remainders, a rectilinear figure
                                    of three beats, 14 active edges, a figure whose 32 edges are all
                                    active in one span, edges crossing inside one span of a figure of two
                                    spans. Then large figures of two beats whose last beat adds no edge,
                                    and one with no area, for lane 0 with small figures for the others,
                                    so that they meet a full lane queue. Last, holds and seam slivers at
                                    both lines of six bands just before their markers, with both streams
                                    in bursts
   ``+test=registers``              Reset values, read back, reserved bits, ERROR on undecoded, unaligned   8, interface 4
                                    and wrong-size transfers and on writes to ``STATUS``, cycles that start
                                    no transfer (not selected, IDLE, BUSY, ``hready`` low), back-to-back
                                    transfers, illegal geometry at enable, geometry writes while enabled,
                                    counters cleared at rest and in traffic, enable cleared within a
                                    pattern and resumed, dose writes in traffic
   ``+test=core_reset``             ``rst_n`` alone in traffic at 20 ns and longer, reads during reset,     7, 12, interface 5
                                    an access in the first ``hclk`` cycle after release, a 20 ns reset
                                    asserted at each core cycle of one register write, and accesses
                                    started at each core cycle around the release. A reset 0 to 45 core
                                    cycles, in steps of three, after lane 3 takes a run that it divides at
                                    M = 500, followed by the same run. After each reset the bench reloads
                                    geometry and doses and resets the model
   ``+test=ahb_reset``              ``hresetn`` alone in traffic, a transfer offered during reset, an       12, interface 4.1,
                                    access in the first cycle after release, a 20 ns reset at each core     interface 5
                                    cycle of one register write. Stripes and counters must be unaffected.
                                    Last, ``hresetn`` low for its minimum of 4 ``hclk`` cycles, then a
                                    write and a read whose address phase is the first ``hclk`` cycle
                                    after the release, at four phases of ``clk`` (section 3.1), first
                                    with the block disabled and idle (``OFFSET0`` and ``OFFSET1``), then
                                    in traffic (dose rows 48 to 51)
   ``+test=both_reset``             Both resets at 20 ns from a random start state, together in traffic,    7, 12, interface 5,
   ``+verilator+rand+reset+2``      each alone at its minimum length, and the pair at each core cycle of    spec. 8
                                    one register write. Last, test mode: ``rst_n`` must clear
                                    ``fig_tready`` and the valids at the first ``clk`` edge, and
                                    ``hresetn`` must raise ``ahb_hreadyout`` in a wait state before any
                                    ``hclk`` edge, then traffic in test mode and after it
   ================================ ======================================================================= ====================

Findings 9, 10 and 11 concern the area, the lane count and the macro rows.
They are checked by the synthesis and floorplan runs, not by this bench.

3.1 Transfers after a register port reset
-----------------------------------------

The last part of the ``ahb_reset`` run holds the register port to this rule:
a transfer whose address phase is the first ``hclk`` cycle after ``hresetn``
rises is taken, at once or with wait states, and completes with OKAY and its
full effect. ``+test=ahb_release`` runs that part alone. Each case is taken
at four phases of ``clk``, at which the edge that samples the address lies 0
to 0.30 ns, 0.29 to 0.59 ns, 0.59 to 0.88 ns or 0.88 to 1.18 ns after a
rising edge of ``clk``. At the first and third phase ``hresetn`` falls and
rises 0.25 ns after an ``hclk`` edge, and at the others 0.25 ns before one.
The table counts the ``hclk`` edges of one case from the last edge before
the fall.

.. table:: Cycles of one case

   ============================ ==================================================================
   ``hclk`` edge                Bench and check
   ============================ ==================================================================
   Before                       For a read, the register gets a new value of at least 0x100 by an
                                ordinary write, which a read checks, and a read of ``STATUS``
                                then leaves other data on the bus
   0                            ``hresetn`` falls after this edge and stays low for exactly 4
                                cycles (20 ns), so edges 1 to 4 see it low
   5                            First edge with ``hresetn`` high. The master drives a NONSEQ word
                                transfer with ``ahb_hsel`` high
   6                            The address phase ends. ``ahb_hreadyout`` must be high at this
                                edge, since no data phase is open, and the case fails if the
                                address phase ends later. A write drives ``ahb_hwdata`` from here
   7 and later                  The data phase ends at the first edge with ``ahb_hreadyout``
                                high. The response must be OKAY, and ERROR fails the case. A read
                                must give the new value. A write is read back by the next
                                transfer, which must give the value written
   ============================ ==================================================================

With the block disabled and idle, the writes go to ``OFFSET0`` and the reads
to ``OFFSET1``, with values drawn at random. In traffic the block is enabled
and the figures are drawn as in the workload run, with dose classes 0 to 47,
in two bands. The figure stream has gaps in 5 to 30% of cycles, pass 0's
consumer is always ready and pass 1's is ready in 80 to 95% of cycles. The
writes go to rows 48 to 51 of ``DOSE0`` and the reads to
the same rows of ``DOSE1``, which no figure uses. At least one figure beat
must be taken and one shot record must leave between the fall of ``hresetn``
and the end of the transfer, and the stripes, dose sums and counters of the
pattern are checked against the model as in every run. The number of wait
states is not bounded, and ``+verbose`` prints it with the times of each
case.

4 Running
=========

``make bench`` builds the bench with Verilator (``--binary --timing``) from
the file lists in the design description and runs every run in it, each with
``+period_ns`` added last. It fails when any run does not end with
``BENCH PASS``. The logs are kept in ``build/bench``. The bench also takes
these plusargs.

.. table:: Plusargs

   ================== ================================================================
   Plusarg            Effect
   ================== ================================================================
   ``+test=NAME``     Run to execute, ``workload`` when absent
   ``+seed=N``        Seed of the stimulus, 1 when absent
   ``+period_ns=P``   Period of ``clk`` in ns
   ``+limit_ns=T``    Simulated time after which the watchdog ends the run
   ``+verbose``       Notes on geometry, counts and dose-sum points
   ``+model_only``    Runs the stimulus through the model alone and applies the shot,
                      stripe-order and dose-sum checks to the model's stripes
   ================== ================================================================

The bench drives every input of the block from its top module at the clock
edges, and the object that holds the stimulus and the checks only samples the
ports. The AHB master is registered, so the first transfer after a reset has
its address phase in the first full ``hclk`` cycle after the release.

The model-only mode needs no working block. It checks the model against the
bench's own rules and the stimulus against the model, and is kept for that.
Register checks are skipped in it.

5 Limits
========

The 6-cycle bound of a sliver to its final shot (design review, finding 6)
counts from a detection inside the lane, so the bench bounds it only against
a plain shot of the same piece (section 2). The sliver's own path may use up
to 5 cycles more than the plain shot's without failing the bound.

Shots held in a lower seam list leave after the next stripe close of either
pass (specification, section 6.4), which can be after shots of the next band.
The interface reference (section 3.3) has every shot of a band leave
after all shots of the bands before it, so the band order check leaves out
the lower-side holds (wb > 0, lower edge above the stripe line by more than 0
and less than T) and the merged shots whose lower edge lies on the stripe
line. Without that exception the ``slivers``, ``cores`` and
``random +seed=1`` runs fail the check on such shots.

The drop rule of the specification (section 5.2) sees a crossing only where
non-horizontal edges change order, since horizontal edges are dropped before
the sweep (section 5.1), and a figure whose edges are all vertical is
emitted without the hold buffer, since its order cannot change (section
7.3). The interface reference (section 2.2) drops a figure in which any two
edges cross. The model and the block follow the specification and fracture
by the even-odd rule a rectilinear figure whose vertical edges cross its
horizontal ones, and a figure whose 45-degree edge crosses a horizontal
one, and the ``figures`` run expects that.

A counter cleared in the same cycle as it counts can only be bounded from
the ports, not checked exactly. Where a reset falls in the last
three ``hclk`` cycles of a transfer, the bridge cannot see it through its
synchronizer in time, so the bench accepts OKAY there and requires ERROR only
for earlier resets. An access that starts within four ``hclk`` cycles after
``rst_n`` releases may get ERROR (interface reference, section 4.1), so the
bench accepts ERROR there, and if the access ends with OKAY its data must be
right.

Some faults change only what the ports leave free. The order of shots within
a stripe is free (interface reference, section 3.3), so the round-robin order
of the output mergers is not checked. The number of times a lane sweeps a
figure shows only in cycles, which the bench does not bound for single
figures. The sweep's slope rank tie check drops a figure one span before
the order check would, so a fault in it shows at the ports only where an
edge that enters at the meeting point takes the place of an edge in a list
left out of order, as in the tie figures of the ``figures`` run. The band
barrier's wait for idle seam banks is not seen either, not even by the band
order check. The
flush waits for the bank's own pipeline, and the stripe-end record for the
end of both flushes of its pass and for the merger's bank inputs, while a bank
of the other pass passes its last shot on before the barrier's two idle
samples end. The ``cores`` run sends seam traffic right
before markers with both streams in bursts to keep that case exercised.

6 Four-state reset check
========================

The bench above runs in Verilator, where every flop starts at 0 or 1, so an
output that only a missing reset leaves undefined cannot show there.
``make fourstate`` therefore simulates the synthesized netlist in Icarus
Verilog, where every flop and every SRAM word starts at X. It reads the kit's
cell models in ``$FLOW_HOME/platforms/asap7`` and the project's models of the
SRAM macros, the reset flop and the clock gate. Icarus cannot let a source
module override a library module, so the script reads the kit files through a
copy in a temporary folder from which the two modelled cells are cut. The
kit ships R models only, and the copy also names each cell for the L flavour,
which has the same function.

The bench ``fourstate_tb`` runs ``clk`` at 1.176 ns and ``hclk`` at 5.0 ns,
holds ``rst_n`` and ``hresetn`` low for 20 ns, the minimum of both resets
(interface reference, section 5), and then runs 64 core cycles. The figure
stream and the register port are idle, ``scan_en`` and ``test_mode`` are 0,
and both consumers hold ``tready`` low, so that a valid flop that lost its
reset cannot be drained to a known value. From the second rising edge of each
clock on, where the bench's reset checks also start, the outputs below are
sampled at every falling edge of their clock.

.. table:: Outputs of the four-state check

   =================== ========= ============================
   Output              Clock     Rule
   =================== ========= ============================
   ``fig_tready``      clk       Known and low
   ``shot0_tvalid``    clk       Known and low
   ``shot0_tlast``     clk       Known
   ``shot1_tvalid``    clk       Known and low
   ``shot1_tlast``     clk       Known
   ``ahb_hreadyout``   hclk      Known and high
   ``ahb_hresp``       hclk      Known and low
   ``scan_out``        clk       Known in every bit
   =================== ========= ============================

The check ends with ``fourstate: PASS`` or ``fourstate: FAIL`` and a reason.
A missing netlist or kit file, a compile error, a simulation without a verdict
and a time-out (20 minutes for each step) all fail it. The logs are kept in
``build/fourstate``.

``make fourstate-bad`` makes a copy of the netlist in which the flop of
``shot0_tvalid`` loses its reset, by tying high the gate input that pass 0's
merger reset (``merger_rst_n[0]``) feeds through buffers, and requires the
check to fail on ``shot0_tvalid``.

The netlist of commit ea9e69c fails the check on ``shot0_tlast`` and
``shot1_tlast``, which stay X until the first record of their stream. Each is
taken straight from the ``stripe_end`` bit of the merger's output register,
which has no reset. The other six outputs pass.

7 Coverage
==========

``signoff run signoff/fracturer.toml --only design,bench,coverage`` measures
line and branch coverage over all twelve runs together, against a bar of 90%
for each.

.. table:: Coverage

   ===================================== ========================== ==========================
   Bench                                 Lines                      Branches
   ===================================== ========================== ==========================
   Commit ea9e69c                        99.33% (1,780 of 1,792)    98.18% (810 of 825)
   Test-mode case and three exclusions   99.55% (1,780 of 1,788)    98.78% (811 of 821)
   Commit c495c4d                        99.58% (1,902 of 1,910)    98.96% (860 of 869)
   Commits 80be85b to 9e99fa6            99.58% (1,902 of 1,910)    98.96% (860 of 869)
   ===================================== ========================== ==========================

Every module but ``lane_sweep`` reaches all its counted lines and branches
in both runs of the present RTL. ``lane_sweep`` reaches 385 of 393 lines
(97.96%) and 196 of 205 branches (95.61%). These module figures are counted
from the coverage data of the sign-off run, with the points that it leaves
out dropped, which gives its totals.

An exclusion in the sign-off configuration leaves out every point of the lines
that it matches, so only three lines with no reachable arm are excluded: the
``default`` items of the AHB bridge's and the sweep's state machines, and the
select of the pass that would begin with a single edge record. The points
below stay in the count. Each shares its line with a reachable arm, or rests
on the present pipeline timing, which RTL changes can move.

.. table:: Points not reached

   ================================================= ==================================================================
   Point                                             Reason
   ================================================= ==================================================================
   ``lane_sweep``, pair without a right edge, and    A closed figure crosses a span between two event lines an even
   the failure on an odd active count in a span      number of times
   ``lane_sweep``, settle to the next event with     With no records left, a span ends at the least upper end of its
   no edge expired and no records left               edges, so an edge always expires there
   ``lane_sweep``, a pass that begins with one       A closed figure has no edge records or at least two
   edge record
   ``lane_sweep``, a slot figure taken before its    A slot record lands in the cycle of its read, before the figure
   first record is queued, from idle and at merge    can be taken
   ``lane_sweep``, insert waiting for a record       Four reads in flight keep the queue one record a cycle ahead
   ``lane_sweep``, flush waiting for reads in        A check fails at least four cycles after the last record was
   flight                                            taken, and reads land within three
   ``seam_bank``, forwarding from the write-back     Requests come at most every second cycle and a decision that
   tail                                              writes never stalls, so the head's write reaches the SRAM no later
                                                     the next decision and the tail is never loaded
   ================================================= ==================================================================

8 Scan shift
============

``make scan-shift`` simulates the gate netlist of a stitched database in shift
mode. ``SCAN_DB`` names the database (``build/fracturer/6_final.odb`` when
absent) and ``SCAN_CHAINS`` its chain file (``build/fracturer/scan_chains.txt``).
OpenROAD writes the netlist to ``build/scan_shift``, and Verilator builds it
with the bench ``tb/scan_shift_tb.sv``, the kit's combinational models where
they lie in ``$FLOW_HOME``, a fixed copy of the kit's sequential models and
the models in ``rtl/models``. ``SCAN_SEED`` sets the pattern, 1 when absent.

The bench holds ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` at 1 and
shifts all sixteen chains at once at 100 MHz on both clocks, ``hclk`` a quarter
period behind ``clk``, for the longest chain plus 128 cycles. Each chain gets
its own pseudo-random bit stream on ``scan_in`` at the falling edge, and
``scan_out`` is read 1 ns before the rising edge. The functional inputs take
random values every cycle.

.. table:: Scan shift checks

   ======================= ==========================================================================
   Check                   Rule
   ======================= ==========================================================================
   Bits at the ports       From cycle L on, every ``scan_out`` bit equals the ``scan_in`` bit of L
                           cycles before, inverted when L is odd, L being the chain file's count
   Length at the ports     The one delay and polarity at which ``scan_out`` repeats ``scan_in`` over
                           at least 64 cycles is L, with L's polarity
   Flop order              In each of the last 64 cycles the QN of flop i (from 0 at ``scan_in``)
                           holds the bit that went in i + 1 cycles before, inverted i + 1 times
   Flop count              The netlist has as many scan flops as the chain file lists, each once
   ======================= ==========================================================================

Each chain prints one line with its clock, its count in the chain file, the
length and polarity seen at the ports, the wrong bits and the wrong flops, and
the run ends with ``scan_shift: PASS`` or ``scan_shift: FAIL``. A failing chain
also names its first wrong flop, which is where a break lies. A missing file
or variable, a build error, a failed or stopped simulation and a time-out
(1,800 s for the build, 600 s for the run) fail the target as well.

The kit's flop table, which Verilator evaluates in the active region, lets a
new value pass through a whole chain in one edge. The copy of
``asap7sc7p5t_SEQ_RVT_TT_220101.v`` that the script writes to
``SCAN_KIT_COPY`` (``/tmp/fracturer_scan_kit``) has a nonblocking flop in its
place and leaves out the two cells that ``rtl/models`` defines. The kit models
hold the R flavour alone, so the netlist copy names L and SL cells as R cells.
The scan enable tree gives each buffer the name of its output net, which
Verilog does not allow, so those buffers take the suffix ``_cell``.

A build takes 5.5 to 6.5 minutes and 8 GB on two cores for the present
netlist, and a run on an unchanged netlist under 20 s, since a build whose
sources hash as before is used again.

``make scan-shift-bad`` breaks a copy of ``SCAN_DB`` and of ``SCAN_CHAINS`` in
``/tmp`` with ``tests/cases/scan_shift_bad/break_chains.tcl``. Two flops of
chain 3, at 10% and 50% of its length, swap their SI nets; the flop at half of
chain 9 takes its own D net on SI; and two flops of chain 5, at a quarter and
three quarters of its length, trade places in the chain file alone. The target
passes only when ``make scan-shift`` fails on chains 3, 5 and 9 alone, sees
chain 3 at the length that the swap leaves, and fails chain 5 on its two flops
with every bit at the ports right.

The simulation has no delays and two states. Shift timing is left to the
shift-mode timing reports, and a flop that would go to X is not seen. Only
shift is simulated: a scan enable stuck at 1 and the capture cycle are not
checked.

9 Mutant check
==============

``make signoff-function`` runs the sign-off's mutant check on the top bench.
It draws 30 mutants over all modules and 20 in control logic from the
synthesized netlist, and a mutant is caught when some run fails or hangs
with it. The bars are 85% and 70%.

.. table:: Mutant check

   ========================================== ============== ============== ================
   Bench                                      All            Control        Run
   ========================================== ============== ============== ================
   Commit 7efad40                             25 of 30       16 of 20       signoff-function
   Commit 37fca04                             27 of 30       16 of 20       signoff-function
   Commit 2bb529c                             27 of 30       16 of 20       signoff-function
   ========================================== ============== ============== ================

The draw of commit 2bb529c leaves seven survivors: numbers 0, 23, 93, 100
and 109, which are the first, second, fourth, fifth and seventh rows of the
table below, and two more. Number 3, lane 3's edge list with
``walk_advance`` never loaded, keeps that flop's power-up value. Every run
but ``both_reset`` starts the flops at 1, with which single-span figures
also write back their x. In an earlier draw the random start of
``both_reset`` caught it. Number 90, lane 1's ``walk_last_rank`` loaded in
every cycle but a pair evaluation, gave the same ranks in a copy of the RTL
with that change: in every walk of lane 1 in the ``figures`` run a cycle
without evaluation lies between two pairs, and that cycle loads the rank
that the evaluation would have loaded. The tie figures go to every lane for
it.

The sort-key figures catch a key bit of lane 0's sorter entry 4 written
inverted, which hangs lane 0, and the full seam lists catch an empty flag of
pass 0 upper entry 205 held set, whose hold is then never flushed. The seven
mutants that survive change nothing at the ports but cycles, as below.

.. table:: Surviving mutants

   ================================================ ===================================================================
   Mutant                                           Reason it is not seen
   ================================================ ===================================================================
   Pass 0 merger, priority mask bit of the pass 0   That bank is served only when no source above the last grant
   upper bank stuck at 0                            waits. Each figure waits for its own lane and a lane waits for its
                                                    bank, so the bank cannot wait for long, and the barrier still
                                                    waits for its shots. Only the order within a stripe changes,
                                                    which is free (interface reference, section 3.3)
   Lane 3 loader, the kept term of                  A figure of several spans whose edges are all vertical is then
   ``written_slanted`` stuck at 1                   checked and held like a slanted one. Vertical edges never change
                                                    order and a closed outline gives even counts, so the check passes
                                                    and only the cycles change
   Pass 1 upper bank, forwarding from the decision  It acts only when a request reads the entry that the decision of
   in progress removed                              the request two cycles before writes. Requests two cycles apart
                                                    come from two lanes, whose entries differ in the lane field
                                                    (specification, section 6.4). One lane's requests reach a bank
                                                    at least three cycles apart, since its outcome register reloads
                                                    only after the crossbar has taken it
   Lane 2 edge list, entry 31's removal term        The prefix OR already sets that bit whenever any entry leaves, and
   stuck at 1                                       the sweep removes only then
   Distributor, the band barrier's bank idle        Section 5 above
   flags stuck at 1
   Distributor, dose select clock gate open         The dose-table multiplexers read the select only in the cycle
                                                    after a load that the gate enables anyway
   Lane 3 divider, start without the cutter's       A division may start while the cutter holds, but the requests and
   accept                                           totals hold with it and a result is given only with the accept
   ================================================ ===================================================================

