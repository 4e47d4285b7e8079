.. ------------------------------------------------------------------
.. specification.rst   fracturer specification and implementation plan
.. ------------------------------------------------------------------

==================================
Olite-FRAC fracturer specification
==================================

1 The design
============

The fracturer turns polygon figures from the pattern decompressor into shots
for a variable-shaped-beam writer that exposes each pattern twice, in two
passes whose grids are offset by half a subfield. It is one flat block,
``fracturer``, on ASAP7 at 850 MHz, with four fracture lanes and twelve SRAM
macros. It is signed off at the long-life grade: timing at SS 0.63 V 100 C
with 5% OCV and a 6% aging derate, 120 ps data slew, 60 ps clock slew, and
clock trunks on M5 and M6.

A figure enters on the 256-bit figure stream, is dealt to a lane, and is cut by
the lane's sweep into trapezoids between its edges. The lane's clipper cuts each
trapezoid on the grid of each pass into shots that lie inside one stripe and
one subfield and within the maximum shot size. Thin pieces at seams (slivers)
are either merged into a neighbouring shot held in a seam list or moved to the
other pass, where the same area is interior. Each pass's shots leave on their
own 128-bit stream in stripe order.

The ports, registers and records are given in the interface reference. This
document gives the function that a model needs to predict every shot, then
the architecture, clocking, memories, floorplan and test.

2 Main figures
==============

The table gives the figures that set the design. They follow from the product
requirements and are derived in the sections named.

.. table:: Main figures

   ================================== ===================== ===========
   Figure                             Value                 Section
   ================================== ===================== ===========
   Core clock                         850 MHz, 1.176 ns     8
   Register clock                     200 MHz, 5.0 ns       8
   Lanes                              4                     7.1
   Shots per lane per cycle           0.5, sustained        7.1
   Shots per 1,000 cycles, both       1,900 at least        7.1
   Subfield                           4,096 units square    4
   Stripe                             65,536 units high     4
   Maximum shot size M                1 to 2,048            4
   Sliver threshold T                 0 to 255, T <= M/2    4
   Vertices per figure                3 to 32               interface
   Active edges per lane              32                    7.2
   Sliver to final shot, idle bank    6 cycles at most      7.4
   Seam bank request rate             one per 2 cycles      7.4
   ================================== ===================== ===========

3 Fracture overview
===================

For each accepted figure the block runs three steps.

1. The sweep (section 5) cuts the figure into trapezoids with horizontal lower
   and upper edges, each bounded left and right by figure edges.
2. The clipper (section 6) cuts each trapezoid on the grid of pass 0 and on the
   grid of pass 1 into pieces, and classifies each piece.
3. Each piece becomes a shot of its pass, is held in a seam list, is merged into
   a held shot, or is split into the other pass (section 6.3 to 6.5).

Each pass exposes the figure with its own dose, so every point of a figure
gets the dose of pass 0 plus the dose of pass 1 of its class, whichever pass
writes each part.

4 Geometry
==========

Coordinates are unsigned 24-bit integers on the writer's address grid. Let
``(ox_p, oy_p)`` be the shadow copy of pass p's offset, and q the other pass.

* The vertical lines of pass p lie at every x with ``x mod 4096 = ox_p mod 4096``.
* The horizontal lines of pass p lie at every y with ``y mod 4096 = oy_p mod 4096``.
* The stripe lines of pass p are its horizontal lines with
  ``y mod 65536 = oy_p mod 65536``.
* A subfield of pass p is a square between two neighbouring vertical and two
  neighbouring horizontal lines of pass p. A stripe is the band between two
  neighbouring stripe lines.

Because the offsets differ by 2,048 modulo 4,096, the vertical lines of both
passes together lie every 2,048 units, at ``x mod 2048 = ox_0 mod 2048``.

A trapezoid (or piece) is given by its lower edge's y (``yb``), its height
``h > 0``, the x of its lower-left corner (``xl``), its lower width ``wb >= 0``
and its left and right slants ``sl`` and ``sr`` in {-1, 0, +1}. Its left edge
runs from ``xl`` at ``yb`` to ``xl + sl*h`` at ``yb + h``, its right edge from
``xl + wb`` to ``xl + wb + sr*h``, and its upper width is
``wt = wb + (sr - sl)*h >= 0``. Its width is ``max(wb, wt)``. A piece with
``wb = wt = 0`` has no area and is never emitted.

A piece touches a line when it shares an edge of positive length with it: its
lower edge with ``wb > 0`` lies on a horizontal line, its upper edge with
``wt > 0`` lies on a horizontal line, or a vertical side (slant 0) lies on a
vertical line. Its extent across a horizontal line is ``h``, and across a
vertical line its width.

5 Sweep
=======

5.1 Edges
---------

Each non-horizontal polygon edge becomes an edge record with the x of its lower
end, its lower and upper y, and its slope ``s`` in {-1, 0, +1} (the change in x
for each unit of y). Horizontal edges are dropped. The slope rank orders
slopes as -1 before 0 before +1.

5.2 Events and spans
--------------------

The sweep visits every distinct y at which an edge starts or ends (the event
lines), from the lowest upwards. At each event line ``y``:

1. Edges whose upper y equals ``y`` leave the active list.
2. Edges whose lower y equals ``y`` enter it. The active list is kept in order of
   x at ``y``, then slope rank. An entering edge goes after active edges with the
   same x and slope rank, and edges entering together go in the order of their
   x, then slope rank.
3. If the list is empty and no edge remains, the figure ends.
4. The next event line ``y'`` is the least upper y among active edges and lower y
   among edges still to enter. The span from ``y`` to ``y'`` takes the active
   edges in list order in pairs, first and second, third and fourth, and so on
   (even-odd rule). Each pair gives the trapezoid with ``yb = y``,
   ``h = y' - y``, ``xl`` the first edge's x at ``y``, ``wb`` the second edge's
   x minus the first's, ``sl`` and ``sr`` their slopes. A trapezoid with no
   area is not emitted.
5. Every active edge's x moves by ``s * (y' - y)``.

A figure is dropped (interface reference, section 2.2) if, in any span, the
list holds an odd number of edges, or the x at ``y'`` of some active edge
exceeds that of the edge after it in the list. The check covers every span
before the first shot of the figure leaves.

6 Clipping and sliver resolution
================================

6.1 Rows
--------

Each trapezoid is clipped for each pass p. First it is cut horizontally into
rows.

* Hard cuts lie at every horizontal line of pass p strictly inside
  ``(yb, yb + h)``, and at every y strictly inside it where a slanted side
  crosses a vertical line of either pass.
* Each run between neighbouring hard cuts (or the trapezoid's own edges) of
  height ``H`` is divided into ``n = ceil(H / M)`` rows. With ``H = a*n + b``
  (``0 <= b < n``), the lowest ``b`` rows are ``a + 1`` high and the rest ``a``.

6.2 Pieces
----------

Each row is then cut vertically.

* Cuts lie at every vertical line of pass p whose x is strictly between the
  row's least left-edge x and its greatest right-edge x. A row of height less
  than T whose lower or upper y is that of a horizontal line of pass p (a
  sliver row, whatever the width of that edge) is also cut at every vertical
  line of pass q in that range.
* Each segment between cuts whose width is at most M is one piece.
* A wider segment is parted into a left wedge, a core and a right wedge. A
  slanted left side gives the left wedge, the triangle between that side and the
  vertical line at the greatest x of the side. The core is the rectangle between
  the two wedges' vertical lines (or the segment's vertical sides). The right
  wedge is made the same way. The core, of width ``W``, is divided into
  ``n = ceil(W / M)`` pieces with ``W = a*n + b``, the ``b`` leftmost ``a + 1``
  wide and the rest ``a``. A wedge is as wide as the row is high, so within M.

The pieces of a trapezoid on one pass's grid are taken row by row from the
bottom, and within a row from left to right (left wedge, core pieces, right
wedge). This order decides which of two pieces of one figure that share a seam
list entry stays held. Every piece lies inside one stripe and one subfield of
pass p, and within M.
No vertical cut crosses a slanted side, because the hard cuts of section 6.1
put every crossing on a row edge.

6.3 Classification
------------------

A piece of pass p is a sliver when it touches a line of pass p and its extent
across that line is less than T. It is a horizontal sliver for a horizontal line
and a vertical sliver for a vertical line (it can be both). A horizontal sliver
on a stripe line is a seam sliver. ``ext_p`` is the least extent across the
lines of pass p that the piece touches.

A piece that is not a sliver is near a seam when its upper edge (``wt > 0``)
lies below the stripe line above it by more than 0 and less than T (upper
side), or its lower edge (``wb > 0``) lies above the stripe line below it by
more than 0 and less than T (lower side).

Each piece goes one of these ways.

.. table:: Piece outcomes

   ============================================= ======================================================
   Piece of pass p                               Outcome
   ============================================= ======================================================
   Not a sliver, not near a seam                 Shot of pass p
   Not a sliver, near a seam                     Held in the seam list of pass p and that side
   Seam sliver, not a vertical sliver            Merge request to the seam list of pass p and that side,
                                                 resolved as in section 6.5 if it does not merge
   Any other sliver                              Resolved as in section 6.5
   ============================================= ======================================================

6.4 Seam lists
--------------

Each pass has a lower and an upper seam list of 256 entries. An entry holds one
shot. The entry of a piece is ``64*lane + (((xe - ox_p) >> 4) mod 64)``, where
``lane`` is the lane that fractured the piece (interface reference, section 2.4)
and ``xe`` is the x of the left end of the edge that a merge would share, with
the shift taken in 25-bit signed arithmetic. For a hold that is the piece's
edge facing the stripe line (its upper edge on the upper side, its lower edge
on the lower side). For a merge request it is the sliver's edge facing away
from the line (its lower edge on the upper side, its upper edge on the lower
side), so a sliver looks up the entry of the shot that it can merge with. The entry's lane field keeps
lanes apart, so the outcome never depends on how the lanes' requests
interleave. Each list serves the requests of each entry in the order of the
lane's sweep.

* A hold to an empty entry stores the piece. A hold to a full entry sends the
  held shot to its pass's stream (it is displaced) and stores the piece.
* A merge request succeeds when the entry is full and the held shot H and the
  sliver S meet all of these: they have the same dose and slants, S's edge that
  faces away from the stripe line is exactly H's edge that faces the line (same
  y, same left x, same width), and ``T <= h_H + h_S <= M``. H then grows to
  cover S, keeps its entry, and is marked merged. Otherwise the entry is
  unchanged and S is resolved as in section 6.5.
* When pass p's stripe closes, every full entry of pass p's two lists is sent to
  pass p's stream and the lists are emptied.

Every band of a stripe but the one that starts on its lower line lies at least
2,048 units above that line, so only that first band reaches the stripe's lower
list. The block therefore empties the lower lists of both passes at every close
(section 7.5), which sends each lower list's entries within their own stripe
and changes no shot.

The merged shot is one trapezoid inside one subfield, within M, and no sliver.
An upper-side merge keeps H's lower edge and takes S's upper edge. A lower-side
merge keeps H's upper edge and takes S's lower edge.

6.5 Split and corner pieces
---------------------------

A sliver S of pass p that is not merged is first cut into pieces that each lie
inside one subfield of pass q. A horizontal sliver already does, because its
row was cut at pass q's vertical lines. A vertical sliver that holds a
horizontal line of pass q strictly inside its height is cut there in two. Each
piece S' then goes one way.

* If S' is not a sliver on pass q's grid, it becomes a shot of pass q with pass
  p's dose and the ``split`` flag. This is a split shot.
* If S' is also a sliver on pass q's grid, it is a corner piece, with pass p's
  dose and the ``corner`` flag. A corner piece that is a seam sliver of pass p
  becomes a shot of pass q with the ``split`` flag, and one that is a seam
  sliver of pass q becomes a shot of pass p. Any other corner piece becomes a
  shot of pass p when ``ext_p >= ext_q``, and otherwise a shot of pass q with
  the ``split`` flag.

A piece less than T high on a stripe line of one pass touches no horizontal
line of the other, because the offsets differ by 2,048 modulo 4,096 in y. A
corner piece is therefore never a seam sliver of both passes, and it never
leaves as a seam sliver. A corner piece is the only shot that can leave the
block as a sliver. Each corner piece carries the dose of the pass that
fractured it. The other pass's
own piece over the same area, if also a sliver in both grids, is a corner piece
of its own, so the dose sum holds.

6.6 Invariants
--------------

Every shot lies inside one stripe and one subfield of its pass and within M. No
shot that leaves is a seam sliver of its pass, and no other shot that leaves is
a sliver of its pass unless it has the ``corner`` flag. At
every point of an accepted figure, the doses of all shots of both passes that
cover it add up to the figure's pass 0 dose plus its pass 1 dose.

7 Architecture
==============

7.1 Data flow and lane count
----------------------------

Data flows from west to east. The input distributor registers the figure
stream, tracks the band, looks up both doses and deals each figure to its lane.
Each lane turns the figure into edge records, sweeps them with a 32-entry active
edge list, and clips the trapezoids into pieces for both passes. Pieces for the
seam lists cross a lane-to-bank crossbar to four seam banks (pass 0 lower, pass
0 upper, pass 1 lower, pass 1 upper). Each pass has an output merger that takes
shots from the four lanes and the four banks and drives its stream through a
skid buffer.

The distributor carries each vertex slot with one reserved bit, set when any
reserved bit is set. It checks the vertices of the beat at its head against
the band lines once for all lanes, and hands each slot to the lanes with y
relative to the band's lower line, the dose class and ``eop`` bit cleared, and
that reserved bit set when the vertex has a reserved or ``eop`` bit set or
lies outside the band. The lanes test only that bit.

The figure inputs reach only flop inputs, through a few gates whose other
inputs and selects come from flops. They reach neither ``fig_tready``'s flop
nor a clock gate's enable. A beat goes to the input register, or to a one-beat
skid entry while the input register stays full, and each valid flop takes
``fig_tvalid`` and ``fig_tready``. The input register, the skid entry and the
one-hot dose selects load whenever a beat could arrive for them, whether or
not one does. ``fig_tready`` is set for a cycle only when the skid entry would
still be free after a beat in the cycle before, so it may fall for a cycle in
which no beat was offered.

The shot streams' ready inputs likewise reach no clock gate's enable. Each
merger's output register and skid entry are clocked whenever a record could
move into them, and the output register keeps a record that has not been taken
through a hold mux. A skid entry clocked in a cycle whose output record is
taken is not marked valid and is never read.

Both streams are full at one shot per cycle each. A one-beat rectangle that
crosses no line gives two shots (one per pass), and the distributor takes at
most one beat per cycle, so the streams fill when each of four lanes finishes a
rectangle every four cycles, which is half a shot per cycle per lane. The lane
count is set from the cell count at the first synthesis (section 12).

7.2 Units
---------

.. table:: Units

   ==================== ======================================================================
   Module               Function
   ==================== ======================================================================
   ``fig_distributor``  Input registers, band and marker tracking, figure checks on beats,
                        dose lookup, dealing in turn, band barrier and stripe close
   ``frac_lane``        One lane: loader, vertex buffer, edge list, sweep, clipper
   ``lane_loader``      Edge records, repeated-vertex removal, figure checks, vertex buffer
                        writes, queue of pair figures, arrival order
   ``edge_list``        32 active edges in order, one insert per cycle, expiry, x write-back
   ``lane_sweep``       Event loop, x at each span's upper line, order check, trapezoids
                        between edge pairs, pair figures, hold buffer
   ``pass_clipper``     Rows and pieces for both passes, classification, split pieces,
                        output pool of both shot channels
   ``pass_cutter``      Row and segment walks that both passes take in turn, outcome
                        register of each pass
   ``size_divider``     Equal parts of a run or a core, one quotient bit per cycle
   ``seam_xbar``        Requests from the lanes to the four banks, round-robin per pass
   ``seam_bank``        One seam list: valid bits in flops, two SRAMs, read-modify-write
                        pipeline with a one-entry write-back slot, forwarding and a
                        two-entry shot queue
   ``shot_merger``      One pass: arbitration over lanes and banks, record format, counts,
                        stripe-end record, skid buffer
   ``frac_regs``        Registers, shadow copies, dose tables with one lookup shared by the
                        figures and register reads, counters served in turn by one adder,
                        core-side handshake
   ``ahb_bridge``       AHB-Lite slave and the request side of the handshake
   ``sram_128x64``      Wrapper of the vertex buffer macro
   ``sram_256x64``      Wrapper of the seam list macro
   ``clock_gate``       Wrapper of the integrated clock gate, reset forced into the enable
   ``sync_2ff``         Two-flop synchronizer
   ``reset_sync``       Reset synchronizer with a retiming flop for each unit
   ==================== ======================================================================

7.3 Lane
--------

The loader turns each pair of consecutive vertices into an edge record of 64
bits (x at the lower end, lower and upper y relative to the band's lower line,
slope) and writes it to the vertex buffer, which holds the edge tables of up
to four queued figures of 32 edges. A one-beat figure of exactly two edges, a
pair figure such as a rectangle, costs neither an SRAM cycle nor an edge list
cycle. The loader puts its two edges in list order and queues it in one of
six flop entries, enough to keep dealing to the other lanes while a lane
clips a figure of many shots, and the sweep loads it straight into the stage that checks
and emits a pair of edges. A queue of one bit for each figure keeps the arrival
order across pair figures and buffer figures. Every other figure's records are
written in vertex order. The loader sorts the records of a figure of up to
eight edges by lower y as it writes them, one figure at a time, and hands the
order to the sweep as the figure's reads start. The sweep sorts any other
figure by lower y with the edge list's own insert in a first pass over the
records. Either way the order is kept as 32 five-bit indices. The sweep takes
the next figure's facts from its first read, so the buffer region is free for
the next figure while the current one is swept and clipped.

The edge list inserts one edge per cycle. The insert compares the new edge's x
and slope rank against all 32 entries, which gives a thermometer code of the
entries that stay in place, and each entry then keeps its value, takes its
lower neighbour's or takes the new edge. This is the block's hardest path (a
24-bit compare, a select and a shift in one cycle with the aging derate on top)
and it is registered on both sides.

The sweep runs the order check of section 5.2 over all spans before the first
trapezoid of a figure leaves. A figure of one span is checked in the cycle that
emits it. A figure of several spans is checked and emitted in one sweep, and
its trapezoids wait in a hold buffer of five entries until the last span has
passed the check. A figure with more trapezoids than that drops them from the
buffer, finishes the sweep as a check only, and is swept again to emit. A
figure whose edges are all vertical is emitted without the buffer, because its
order cannot change and a closed outline always gives an even count.

The clipper takes trapezoids into an input register, whose flop alone gives
the sweep its ready, and moves each on to a held register, which each pass
takes in its own turn. The next one moves on in the cycle of the second take. One cutter serves
both passes. Its row walk (measure and emit) and its segment walk (setup and
fire) each have two stages, and the passes trade stages every cycle, so a
trapezoid that gives one piece in each pass takes two cycles. Each pass has
an outcome register, and a pass whose piece finds that register still full
holds both walks for the cycle. Both shot channels (pass 0, pass 1) leave the
lane through one output pool of six entries, which takes one shot a cycle
from either channel. The cutter thus runs ahead of a busy stream by up to six
shots while the other stream takes its shots at once. Each channel leaves from
its oldest entry, and the merger's grant moves only that read. An entry keeps
no merged flag and 16 bits of dose, since a lane's piece is never merged and
its dose has no carry. Runs and cores in equal parts share one
divider, which keeps its last result until a requester takes it. The divider
holds a copy of M for itself and the cutter, which follows the shadow copy one
cycle later and drops the kept result when it changes. The shadow copies load
only while the block is idle, and ``fig_tready`` rises no earlier than two
cycles after the load, so no figure meets the older value.

7.4 Seam banks
--------------

Each bank keeps its list in two ``fakeram_256x64`` macros side by side (low and
high halves of a 128-bit entry) on one address, with the valid bits in flops,
so a reset clears the list at once and a flush reads only full entries. An
entry is the held piece itself. A request passes through a request register at
the lane, the crossbar's choice, the SRAM read, the decision, and the
write-back, and its shot enters the merger's register. A sliver therefore
reaches its final shot within 6 cycles of detection when its bank is idle.

The crossbar has one choice register for each pass, which names the lane whose
request goes to one of the pass's two banks. The bank takes the payload from the
lane's own request register in the cycle that it accepts it, and the lane holds
it until then. A merge request's fallback is the sliver itself with the flags of
its resolution (section 6.5), so only those flags reach the bank.

No request's SRAM read follows another read in the next cycle, so the SRAM's
own read register holds the entry until the decision, and the decision needs
no copy of it. Reads take the SRAM port first, and a write waits at most one cycle in a
one-entry write-back slot. A request to an entry that the decision in progress
or the slot is about to change takes the slot's word by forwarding and adds no
stage, so back-to-back requests to one entry behave as if served one at a time.
The merge test compares the two edges in carry-save form, with no adder after
the SRAM. A bank accepts one request every two cycles, whichever entries the
requests hit, while its merger takes each shot within a cycle. Shots leave
through a two-entry queue, and the bank takes a request only when its decision
will find a free entry, so no decision waits and the merger's ready moves the
queue alone. A flush read needs no decision. Its word stays at the SRAM's
output until the queue has a free entry, which takes it in the cycle of the
next flush read, so a flush gives one shot a cycle.

7.5 Band barrier and stripe close
---------------------------------

At a band end the distributor stops dealing. Once no lane cuts and the crossbar
is empty, no further request can reach a seam bank, and the distributor tells
the banks of each closing pass and the lower banks of both passes to flush. A
bank finishes the requests that it holds and lets its shot queue empty before
it flushes. The lower bank of a pass that does not close holds only final
entries (section 6.4), and its flush gives that pass's stream work while the
closing pass flushes. The drain ends when every lane and the crossbar hold
nothing of the band and each bank is idle or flushing. The mergers keep their
records in order, so the drain does not wait for them. The distributor then
asks each closing pass's merger to close, moves its band lines on to the next
band and opens its input, so that the next band's figures are dealt while the
banks flush.

Each bank reports the end of its flush to its own pass's merger. A closing
merger holds back the lanes' shots from the close on, since the lanes hold
nothing of the closing band by then, takes the flushed shots of any bank, and
sends the stripe-end record once both banks of its pass have ended their
flushes and no bank offers a shot. The lanes' shots of the next stripe follow
the record at once. Each lane keeps its seam requests in its request register
until the stripe-end records have been issued, which ends the barrier. The next
band's end is taken only after that. Split shots of the closing band that
travel to the other pass have therefore left before the close, and no shot of
a band can follow its stripe's ``tlast``, while the pass that does not close
goes on with the next band's shots. A merger's hold starts in the cycle after
the close request, and the first shot of the next band reaches a merger at
least ten cycles after that request. A lane whose pool is full of a closing
pass's shots holds its cutter, so each lane gets about six trapezoids into the
next band. The flush reads only full entries, one a cycle, so a barrier costs
the pipeline's drain plus one cycle per held shot of the fuller bank of a
closing pass. At the end of a pattern both passes close and the input stays
shut until the records have been issued.

The band end is decided on the registered copy of its beat, so ``fig_tready``
falls in the second cycle after that beat is accepted, and one more beat may
be taken in the cycle between. That beat waits in the input register and
enters the head two cycles after the band lines move, as the first beat taken
after the band change would. It may itself end a band, so the input stays shut
until every band end taken has moved the band lines on.

7.6 Memories
------------

.. table:: Memories

   ================================ =================== ======= =================
   Use                              Macro               Count   Size (um)
   ================================ =================== ======= =================
   Vertex buffer, one per lane      ``fakeram7_128x64`` 4       16.72 x 21.60
   Seam lists, two per bank         ``fakeram_256x64``  8       16.72 x 42.00
   ================================ =================== ======= =================

Both macros have every pin on their left edge on M4. Their Liberty views are
typical only, so every figure that rests on them is an estimate. The kit ships
no usable behavioural model of either, so the project keeps its own, with a
plain write, a registered read, and the kit's pin names.

7.7 Register file
-----------------

The two dose tables are 128 rows of flops, each row behind its own clock gate.
Each table is read through one multiplexer, selected by two one-hot groups of
eight that the distributor registers from the figure's class. A register read
of a row claims the multiplexers. The distributor then holds ``fig_tready`` low
for one cycle, so that no lookup falls two cycles later, and selects the read's
row in that cycle.

The five counters gather their events in pending counts of five bits. One
adder adds a pending count into its counter each cycle, for each counter in
turn, or for the counter that a register access reads or clears.

8 Clocks, resets and modes
==========================

.. table:: Clocks

   ====== ============== ======= ============ ===============================
   Mode   SDC clock      Port    Period       Setup / hold uncertainty
   ====== ============== ======= ============ ===============================
   func   ``core_clk``   clk     1.176 ns     35 ps / 8 ps
   func   ``ahb_clk``    hclk    5.0 ns       150 ps / 8 ps
   shift  ``shift_clk``  clk     10.0 ns      150 ps / 8 ps
   shift  ``shift_hclk`` hclk    10.0 ns      150 ps / 8 ps
   ====== ============== ======= ============ ===============================

``ahb_clk`` is asynchronous to ``core_clk``. Setup is timed at SS with maximum
RC, and hold at FF with minimum RC. Cells are derated 0.95 early and 1.11 late
(5% OCV plus 6% aging), nets 0.95 and 1.05, and the SRAM macros, whose views
are typical only, 0.90 and 1.16.

The only crossing is the register port. The bridge raises a request with the
address, write data and direction held stable. The register file sees it
through a two-flop synchronizer, performs the access, holds the read data
stable and raises the acknowledge. The bridge sees the acknowledge through a
two-flop synchronizer, ends the AHB transfer and drops the request, and the
register file drops the acknowledge when it sees the request low. A new request
waits until the synchronized acknowledge is low. A synchronized copy of a
core-alive flag, cleared by the core reset, tells the bridge that the core was
in reset during a transfer, which then ends with ERROR.

Each domain has a reset synchronizer: two DFFASRHQNx1 flops with asynchronous
assertion and synchronous release, followed by plain retiming flops. The core
synchronizer has one retiming flop for each unit it resets (each lane, each
seam bank, each merger, the crossbar, the distributor and the register file),
so that each copy drives the flops of one unit from beside them and no flop
drives the reset across the whole die. Every other flop uses its unit's
retimed reset synchronously, so both edges of every reset are timed, and the
copies give the same latency as a single retiming flop. The ``clock_gate`` wrapper forces its enable high while its domain's
reset is asserted, so that gated flops see the reset. In test mode
(``test_mode`` = 1) the synchronizers are bypassed and the reset port drives
the logic directly.

The bridge takes its reset from the synchronizer's copy or from the ``hresetn``
pin, whichever is high, so that its reset asserts through the synchronizer and
releases with the pin. AHB-Lite releases ``hresetn`` synchronously to ``hclk``,
and the port's input budget times that release at the bridge's flops as data.
The bridge therefore takes a transfer on the first edge after the release, as
an AHB-Lite slave must. Its request to the register file waits for the
synchronizer's copy, three edges later, so that the core has answered or
dropped a request that the reset cut off before the next one rises.

9 Floorplan
===========

The outline is a 2:1 rectangle, long side east-west, sized for 52% utilization
(standard cells and macros over the core area) at the first floorplan, and
fixed at RTL freeze. The frozen RTL's netlist (154,100 cells, synthesis and
floorplan of commit 4a05820) fills 51.94% of the fixed core after the scan
swap.

.. table:: Outline

   ============ ===================== ==============
   Item         Size                  Area
   ============ ===================== ==============
   Die          359.64 x 179.82 um    64,670.5 um2
   Core         355.32 x 175.50 um    62,358.7 um2
   Core margin  2.16 um on each side
   ============ ===================== ==============

Units are placed from the data flow.

.. table:: Regions

   ========================= ================ ============== ===============================================
   Region                    x (of width)     y              Contents
   ========================= ================ ============== ===============================================
   Input                     0 to 0.09        all            Distributor, next to the ``fig_*`` pins
   Lanes                     0.09 to 0.50     four bands     Lane 0 north, vertex buffer at the west end
                                                             with pins facing east, then loader, edge list,
                                                             sweep and clipper
   Registers                 0.09 to 0.50     south strip    Register file and bridge, next to the AHB pins
   Pass 0 banks              0.50 to 0.90     north row      Four 256x64 macros in two facing pairs, each
                                                             bank's logic in the channel between its pair
   Pass 1 banks              0.50 to 0.90     south row      The same for pass 1
   Crossbar and mergers      0.50 to 1.00     middle band    Crossbar between the bank rows, each merger
                                              and east strip next to its stream's pins
   ========================= ================ ============== ===============================================

Pins are on M4 on the east and west edges and on M5 on the south edge. The
figure stream spreads over the whole west edge, pass 0 over the north half of
the east edge and pass 1 over the south half. The AHB, scan, clock and reset
pins lie on the south edge, with ``clk`` at its middle. Macros have halos for
pin access and hold buffers, and the channels between bank pairs carry soft
placement blockages.

Signals route on M1 to M7, with M1 for pin access only. Every third M7 track
across the block is kept free for the top by routing obstructions. Power uses
M1 and M2 rails, M5 and M6 straps at a pitch that leaves room for the clock
trunks, via stacks through M7 without straps, and an M8 and M9 mesh whose M9
straps are the supply pins. The M5 straps stand between reserved M7 tracks,
so that no via stack lands on one, and the M8 straps at a quarter of the M9
pitch. The static drop is at most 2% per rail, with 2 mW for each SRAM, fed
at points no more than 40 um apart.

The grid as built on the frozen floorplan (floorplan of run r30) is given in
the next table. Each layer holds one VDD and one VSS strap per pitch.

.. table:: Power grid

   ====== ========= ========== ========= ======= ================================================
   Layer  Direction Width (um) Pitch     Straps  Role
   ====== ========= ========== ========= ======= ================================================
   M1, M2 east      0.018      0.54      2,251   Rails on every row boundary
   M5     north     0.12       7.296     98      Straps between reserved M7 tracks, 38 of their
                                                 0.192 um pitches apart
   M6     east      0.288      10.8      34      Straps that take the rails' current to M5
   M8     east      1.6        5.4       65      Mesh under M9, a quarter of its pitch
   M9     north     1.6        21.6      33      Supply pins
   ====== ========= ========== ========= ======= ================================================

M7 has no strap. The M5 straps reach M8 through via stacks at each crossing,
3,185 in all, each with eight rows of cuts. With more rows the stack's landing
on M6 follows its cut array across the 1.6 um M8 strap and is 1.54 um tall,
where the rules allow 0.64 um across the direction of M6. Eight rows at the
0.078 um cut pitch give a 0.60 um landing.

The M5 pitch is set by the static drop. Each rail reaches every M5 strap
that it crosses through single cuts from M2 to M5, and over the loaders'
clock gates and flops those stacks carry most of the drop. At a pitch of
10.752 um they held 11 of the 16.1 mV (2.30%) at the worst cell of run r26.
At 7.296 um the same layout and power drop 9.4 mV (1.34%), which leaves the
top 0.66 points of the 2% (record r30). A pitch of 5.376 um gives 1.09%, but
doubles the straps and stacks that the clock trunks and signals share.

The core clock tree starts at the pin on the south edge. Every register hangs
on a cluster driver: a clock gate copy at the centre of its cluster of up to 28
registers within 45 um of half perimeter, a leaf buffer for a cluster of
ungated registers, or a buffer beside an SRAM clock pin. A gate's registers are
cut first wherever they leave a gap of more than 10 um, since a leaf net across
such a gap can take a long detour on the global route, and then into the fewest
clusters that hold them. The drivers are cut in halves of equal load, across the
longer side of each part, until a part fits one tap driver. A root buffer at
the pin feeds the top node in the middle of the block, and each node stands
half way between the two halves below it, so that the top levels form a spine
on M6 along the middle band with M5 branches into the lane bands and bank
rows. The taps feed the drivers by long nets, and every register sees the same
number of stages from the pin. The trunk, from the pin to the drivers' inputs,
runs on M5 and M6 at the smallest widths that the kit lists above double (0.12
um on M5, 0.16 um on M6) with 0.072 um spacing. Leaf nets, which feed only
register and SRAM clock pins, route on the signal layers.

Skew is taken out by the cells' drive and threshold flavour, not by added
buffers. Each trunk cell and each driver takes the size and flavour, among
cells of like input load, that brings its registers closest to one common
arrival, and the SRAM clock pins 30 ps before it for their hold. A clock gate
drives its registers directly, so its own clock comes one gate delay before
theirs, which its enable path needs. After global routing, a driver whose
leaf net is over 55 ps on the routed wires takes the next faster flavour of its
size, and at SLVT the next size. A faster flavour keeps the driver's input
load, where the next size of a gate can raise it fourfold and so slow the tap
above (run r30).
The tree meets 60 ps of slew at every
clock pin at the slow corner and keeps skew within 80 ps over all core-domain
registers and SRAM clock pins. The ``hclk`` tree is built the same way.

As routed in run r35, the core tree has 1,577 cluster drivers and 267 trunk
nets. Its 37,100 pins see at most 59.2 ps of slew at SS, and its 33,422
sinks arrive within 352.0 to 397.9 ps at SS, 45.9 ps of skew. Of its trunk
wire, 90.0% lies on M5 and M6, short of the 95% target, because each trunk
pin takes a via stack with landings and jogs on M2 to M4 (record r29).

10 Test
=======

The block is full scan with muxed-D scan flops, swapped in and stitched by the
project's own database script. It has 16 chains. Chain 0 holds the ``hclk``
domain's flops and chains 1 to 15 the core's, balanced within one flop. No
chain ends on a synchronizer's first stage, and the SRAMs are not in the
chains. The clock gates take ``scan_en`` on their test enable. In ``func``
mode ``scan_en`` and ``test_mode`` are 0 by case analysis. In ``shift`` mode
``test_mode`` is 1 and ``scan_en`` is left free, because the timer passes no
clock through a kit clock gate whose test enable is held at 1. The shift mode
then times the scan paths and the capture paths at the shift clocks.

11 Reference workload
=====================

The throughput figure comes from one bench run with both consumers always
ready and the default geometry (M = 2,048, T = 100, offsets (0, 0) and
(2,048, 2,048)). The pattern has four bands, two of 2,048 and two of 63,488
units, each with 400 figures at positions drawn uniformly inside the band.
Of the figures, 90% are one-beat axis-parallel rectangles with sides of 64 to
1,024 units, 6% are one-beat 45-degree figures (triangles and trapezoids), and
4% are rectilinear figures of 6 to 12 vertices. Every draw of these
distributions is the reference workload. A draw's figure is the number of
shots accepted on both streams per 1,000 core cycles, from its first accepted
beat to its last stripe-end record. The run draws the workload for seeds 1
to 20, each as a pattern of its own that starts with the block idle, and the
throughput figure is the least of the twenty. The goal is at least 1,900.

12 Size
=======

The cell count at the first synthesis sets the lane count, within 3 to 5, as the
count nearest 50,000 cells among those that keep both streams full on the
reference workload. At half a shot per lane per cycle that is four or five
lanes. The count for each lane count is recorded in the run records.
