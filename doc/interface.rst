.. ------------------------------------------------------------------
.. interface.rst   ports, registers and records of the fracturer
.. ------------------------------------------------------------------

=========================================
Olite-FRAC fracturer: interface reference
=========================================

1 Ports
=======

The block has two clock domains. Everything on the figure and shot streams
is sampled on the rising edge of ``clk``, and everything on the register port
on the rising edge of ``hclk``. The port list below is complete.

.. table:: Ports

   =================== ===== ======= ======= =====================================================
   Port                Dir   Width   Clock   Function
   =================== ===== ======= ======= =====================================================
   ``clk``             in    1               Core clock, 850 MHz
   ``rst_n``           in    1               Core reset, active low, asynchronous assertion
   ``hclk``            in    1               Register port clock, 200 MHz, asynchronous to ``clk``
   ``hresetn``         in    1               Register port reset, active low, asynchronous assertion
   ``fig_tvalid``      in    1       clk     Figure beat valid
   ``fig_tready``      out   1       clk     Figure beat accepted when high with ``fig_tvalid``
   ``fig_tdata``       in    256     clk     Four vertices, vertex 0 in bits 63:0
   ``fig_tlast``       in    1       clk     Last beat of a figure or a marker beat
   ``shot0_tvalid``    out   1       clk     Pass 0 record valid
   ``shot0_tready``    in    1       clk     Pass 0 consumer ready
   ``shot0_tdata``     out   128     clk     Pass 0 shot or stripe-end record
   ``shot0_tlast``     out   1       clk     High on each stripe-end record of pass 0
   ``shot1_tvalid``    out   1       clk     Pass 1 record valid
   ``shot1_tready``    in    1       clk     Pass 1 consumer ready
   ``shot1_tdata``     out   128     clk     Pass 1 shot or stripe-end record
   ``shot1_tlast``     out   1       clk     High on each stripe-end record of pass 1
   ``ahb_hsel``        in    1       hclk    AHB-Lite slave select
   ``ahb_haddr``       in    12      hclk    Byte address
   ``ahb_htrans``      in    2       hclk    Transfer type, NONSEQ and SEQ start a transfer
   ``ahb_hwrite``      in    1       hclk    Write when high
   ``ahb_hsize``       in    3       hclk    Transfer size, only 3'b010 (word) is legal
   ``ahb_hwdata``      in    32      hclk    Write data, in the data phase
   ``ahb_hready``      in    1       hclk    Previous transfer complete on the bus
   ``ahb_hreadyout``   out   1       hclk    Data phase of this slave complete
   ``ahb_hrdata``      out   32      hclk    Read data
   ``ahb_hresp``       out   1       hclk    ERROR response when high
   ``scan_en``         in    1               Scan shift enable, 0 in functional mode
   ``test_mode``       in    1               Test mode, bypasses the reset synchronizers
   ``scan_in``         in    16              Scan chain inputs
   ``scan_out``        out   16              Scan chain outputs, driven low in the RTL
   =================== ===== ======= ======= =====================================================

Every output but ``scan_out`` comes straight from a flop, and no input reaches
an output in the same cycle, in functional or test mode.

Both AXI4-Stream interfaces follow the usual rules. A beat or record moves in
a cycle in which valid and ready are both high. Once ``shot*_tvalid`` is high
it stays high, with ``shot*_tdata`` and ``shot*_tlast`` unchanged, until the
record is taken. ``fig_tready`` may change in any cycle and does not wait for
``fig_tvalid``.

2 Figure stream
===============

2.1 Vertex format
-----------------

Each beat carries four vertex slots. Slot ``i`` lies in
``fig_tdata[64*i+63 : 64*i]``.

.. table:: Vertex slot

   ======== =========== ============================================================
   Bits     Field       Meaning
   ======== =========== ============================================================
   23:0     ``x``       x on the writer's address grid, unsigned
   47:24    ``y``       y on the writer's address grid, unsigned
   53:48    ``dose``    Dose class, index into both dose tables
   54       ``valid``   The slot holds a vertex
   55       ``marker``  Band-end marker
   56       ``eop``     End of pattern, read only on a marker beat
   63:57    reserved    Must be zero in a valid vertex
   ======== =========== ============================================================

2.2 Figures
-----------

A figure is the sequence of beats up to and including the beat with
``fig_tlast`` high. Its vertices are the valid slots in beat order and slot
order. The figure's dose class is the ``dose`` field of slot 0 of its first
beat. Every beat but the last holds four valid vertices, and the last holds
one to four, filled from slot 0 upwards. A figure has at most eight beats.

Before the checks, a vertex with the x and y of the one before it is removed,
and the last vertex is removed while it has the x and y of the first. The polygon closes from the last
vertex back to the first. A figure is dropped whole, before any of its shots
leaves, and counted in ``DROP_COUNT`` if any of the following holds.

* A beat breaks the slot rules above, or the figure has more than eight beats.
* A valid vertex has a reserved bit or its ``eop`` bit set.
* Any slot of any beat has its ``marker`` bit set. The band still ends after
  the figure's last beat, as for a marker beat (section 2.3).
* Fewer than three vertices remain.
* An edge is neither horizontal, vertical, nor at 45 degrees (``|dx| = |dy|``).
* A vertex lies below the band's lower line or above its upper line.
* Two edges that are not horizontal cross, or the active edges change order
  between two sweep events (specification, section 5.2). Edges may touch at a
  point or overlap along a length without crossing. Horizontal edges leave the figure before the sweep
  (specification, section 5.1), so a crossing with one is not seen and the
  figure is fractured.

A figure with no area (all its vertices on one line, say) gives no shots and is
not dropped.

2.3 Bands and markers
---------------------

The field runs from y = 0 to y = 2\ :sup:`24`. The stripe lines of pass p lie at
every y with ``y mod 65536 = OFFSET_p.y mod 65536``. The band lines are the stripe
lines of both passes, with the field edges 0 and 2\ :sup:`24` added. A band runs
from one band line to the next. At the default offsets the bands are
alternately 2,048 and 63,488 units high.

Figures arrive in bands of rising y. Each vertex of a figure lies on or between
its band's lines. A band ends with a marker beat, which is a beat that starts a
group (it is the first beat after reset or after a beat with ``fig_tlast``) and
has ``fig_tlast`` high and the ``marker`` bit of slot 0 set. Its other fields are
ignored and it is never checked as a figure.

At the end of a band whose upper line is a stripe line of pass p, pass p's
current stripe closes. When the marker's slot 0 also has ``eop`` set, the
current stripe of each pass closes, whether or not the band's upper line is a
stripe line of that pass, and the next band starts again at y = 0. The first
band after reset starts at y = 0, and the band that ends at 2\ :sup:`24` ends
with an end-of-pattern marker. A pass's current stripe is the one that
contains the band, with index ``floor((band_lower - OFFSET_p.y) / 65536)``.

When a stripe closes, all shots of that stripe leave before its stripe-end
record, which carries ``tlast``. Every close sends exactly one stripe-end
record, so a stripe with no shots still ends with ``tlast``. After a marker the
block takes no beat until every shot of the band has reached its stream's
merger, apart from the shots held in the seam lists that the band end empties
(both lists of each closing pass and the lower list of the other pass). Up to
three shots of the band may then still wait in a stream's output registers.
Beats of the next band may be taken while the lists are flushed, and their
shots of a closing pass leave after that pass's stripe-end record. After
an end-of-pattern marker the block takes no beat until each stripe-end record
waits in its stream's output registers, with at most two records of the stream
before it.

``fig_tready`` may still be high in the cycle after a band end's beat (a
marker, or the last beat of a figure with a ``marker`` bit set) is accepted,
and is low from the cycle after that. A beat taken in that cycle belongs to
the next band, or after an end-of-pattern marker to the next pattern, and is
held until the block takes beats again. The rules above apply from the beat
after it.

2.4 Dealing order
-----------------

Figures are dealt to the four lanes in turn, lane 0 first, in the order in
which their first beats are accepted. Each figure waits for its own lane.
Markers are not dealt. The turn returns to lane 0 after reset and after each
end of pattern. The turn decides which part of a seam list a figure's shots
may use (specification, section 6.3), so it is part of the shot outcome.

3 Shot streams
==============

3.1 Shot record
---------------

Each pass has its own stream in its own grid. All positions in a record are
relative to the pass offset. Indices are taken from ``x - OFFSET_p.x`` and
``y - OFFSET_p.y`` in 25-bit signed arithmetic, so the partial stripes and
subfields at the field edges of pass 1 have negative indices.

.. table:: Shot record

   ========== ================ ============================================================
   Bits       Field            Meaning
   ========== ================ ============================================================
   127        ``end``          0 for a shot
   126        ``corner``       Sliver in both passes, sent where it is no seam sliver (section 6.5)
   125        ``split``        Exposes area fractured on the other pass's grid
   124        ``merged``       A held shot that took in a sliver
   123:116    reserved         Zero
   115:107    ``stripe``       Stripe index, signed
   106:94     ``subfield_x``   Subfield column, signed
   93:90      ``subfield_y``   Subfield row within the stripe, 0 to 15
   89:77      ``corner_x``     x of the lower-left corner, relative to the subfield origin
   76:64      ``corner_y``     y of the lower edge, relative to the subfield origin
   63:52      ``width``        Width of the lower edge
   51:40      ``height``       Height
   39:38      ``slant_left``   Left edge: 00 vertical, 01 +45 degrees, 11 -45 degrees
   37:36      ``slant_right``  Right edge, coded as ``slant_left``
   35:19      ``dose``         Dose, the dose-table value of the area's figure and pass
   18:0       reserved         Zero
   ========== ================ ============================================================

A slant of +45 degrees moves the edge one unit right for each unit up. The top
edge has width ``width + (s_right - s_left) * height``, with s = +1, 0 or -1,
which is never negative. The lower-left corner is the left end of the lower
edge, which can lie on the subfield's right line when the lower width is zero,
so ``corner_x`` runs from 0 to 4,096. The subfield of a shot is the one that
holds its interior.

3.2 Stripe-end record
---------------------

A stripe-end record has ``end`` = 1, the closed stripe's index in ``stripe``,
``tlast`` high and every other bit zero.

3.3 Order
---------

Each stream carries its stripes in the order in which they close. Within a
stripe the order of shots is free. The shots of one band never leave before
every shot of the bands before it has left, except shots held in a lower seam
list, which leave after the next stripe close of either pass and may follow
shots of the next band (specification, section 6.4).

4 Register port
===============

4.1 Access rules
----------------

The port is an AHB-Lite slave on ``hclk``. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Only aligned word transfers are
legal. Any other size, an address with ``ahb_haddr[1:0]`` not zero, or an
address that no register decodes gets the two-cycle ERROR response and has no
effect. Each transfer is passed to the core domain and back, so it inserts
wait states. A transfer completes within 10 ``hclk`` cycles when ``clk`` runs
at its rate and the core is out of reset.

A core reset during a transfer ends it with ERROR, and a write in it may or
may not take effect. The bridge sees the core reset through a synchronizer, so
a reset that asserts in the last four ``hclk`` cycles of a transfer can leave it
OKAY, and then the access was performed before the reset. While ``rst_n`` is
asserted every transfer gets ERROR, and so can a transfer that starts within
four ``hclk`` cycles after ``rst_n`` releases, with no effect.

From the second ``hclk`` edge after ``hresetn`` asserts until it releases,
``ahb_hreadyout`` is high, ``ahb_hresp`` is low and the port takes no transfer.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires,
and rise no later than 2.5 ns after a rising edge of ``hclk`` (integration
notes). The port takes every transfer whose address phase is sampled on the
first ``hclk`` edge after ``hresetn`` rises or on any later edge, and answers
it by the rules above, with OKAY and its read data or with ERROR. The port
passes no transfer to the core before the fourth edge after the rise, so a
transfer whose address phase is on the first, second or third edge has at most
three wait states more than it would have later. When ``clk`` runs at its rate
and the core is out of reset, it completes within 13 ``hclk`` cycles. A
transfer that has been passed to the core when ``hresetn`` asserts may still
complete in the register file.

The rules around both resets hold while the ``clk`` period is at most half
the ``hclk`` period (the rated clocks give 0.24). The core flag that ends the
ERROR window rises on the fourth ``clk`` edge after ``rst_n`` releases and
reaches the bridge through two ``hclk`` flops, so four ``clk`` cycles and two
``hclk`` cycles must fit in the four ``hclk`` cycles. After ``hresetn`` the
core answers a request that the reset cut off at most seven ``clk`` cycles
after it rose, and the bridge decides on its next request from the
acknowledge as it stood six ``hclk`` cycles after that rise at the earliest,
so seven ``clk`` cycles must fit in six ``hclk`` cycles. At a slower ``clk`` a
transfer just after ``hresetn`` can take the answer of the transfer that the
reset cut off.

4.2 Register map
----------------

The register map lists every register. Reserved bits read as zero and ignore
writes.

.. table:: Registers

   ========== ================ ====== ============ =======================================================
   Address    Name             Access Reset        Fields
   ========== ================ ====== ============ =======================================================
   0x000      ``CTRL``         RW     0x0          bit 0 ``enable``
   0x004      ``STATUS``       RO     0x0          bit 0 ``running``, bit 1 ``busy``, bit 2 ``config_error``
   0x008      ``MAX_SHOT``     RW     0x800        bits 11:0 maximum shot size M
   0x00C      ``SLIVER``       RW     0x64         bits 7:0 sliver threshold T
   0x010      ``OFFSET0``      RW     0x0          bits 15:0 pass 0 x offset, bits 31:16 pass 0 y offset
   0x014      ``OFFSET1``      RW     0x08000800   bits 15:0 pass 1 x offset, bits 31:16 pass 1 y offset
   0x020      ``FIG_COUNT``    RC     0x0          Figures fractured (not dropped)
   0x024      ``DROP_COUNT``   RC     0x0          Figures dropped
   0x028      ``SPLIT_COUNT``  RC     0x0          Shots with the ``split`` flag
   0x02C      ``MERGE_COUNT``  RC     0x0          Slivers merged into held shots
   0x030      ``CORNER_COUNT`` RC     0x0          Shots with the ``corner`` flag
   0x400      ``DOSE0[64]``    RW     undefined    bits 15:0 dose of class k for pass 0, at 0x400 + 4k
   0x500      ``DOSE1[64]``    RW     undefined    bits 15:0 dose of class k for pass 1, at 0x500 + 4k
   ========== ================ ====== ============ =======================================================

RW registers read back what was written. RO registers give ERROR on a write.
RC counters are 32 bits, wrap, and clear on any write. The dose tables are not
reset, so they must be loaded before the first figure.

4.3 Enable and geometry
-----------------------

``MAX_SHOT``, ``SLIVER``, ``OFFSET0`` and ``OFFSET1`` are the geometry
registers. A write to one of them while ``CTRL.enable`` is 1 gets ERROR and
changes nothing. The block is idle when it holds no beat, figure, shot or band
state, and the next band starts at y = 0 (after reset or after an end of
pattern). A pattern is open from its first accepted beat until the end of its
end-of-pattern barrier, and the block is not idle while a pattern is open.

A write of ``enable`` = 1 to a block that is idle and not running copies the
geometry registers into shadow copies and checks them. The copies are legal
when 1 <= M <= 2,048, T <= M / 2 (rounded down), and the two offsets differ by
2,048 modulo 4,096 in x and in y. If they are legal, ``running`` becomes 1 and
``config_error`` 0. Otherwise ``enable`` reads back 0, ``running`` stays 0 and
``config_error`` becomes 1. A write of ``enable`` = 1 to a block that is not idle
resumes it with the shadow copies it has. Clearing ``enable`` stops the block
from taking beats from the next cycle, and ``running`` falls when it is idle.
Work already taken continues. The fracturer uses only the shadow copies.

``fig_tready`` is low unless ``running`` and ``enable`` are both 1. ``busy``
is 1 when the block is not idle.

4.4 Dose tables during traffic
------------------------------

A figure takes the doses of its class from both tables in the cycle after the
one in which its first beat is accepted, and keeps them to its end. A
dose-table write takes effect in the core domain in one cycle, and the tables
give the new value from the next cycle on. A figure whose first beat is
accepted in the cycle of the write or later gets the new dose, and every
earlier figure the old one. That cycle is set by the clock crossing, so a
figure that must get the new dose is sent after the write has completed on the
register port.

A register read of a dose-table row uses the same table multiplexers as the
figures, so ``fig_tready`` is low for one core cycle during the read to leave
them free.

4.5 Counters
------------

A counter that is cleared in the same cycle as it counts holds the count of
that cycle's events, so no event is lost. ``FIG_COUNT`` counts a figure when
its sweep has ended, ``DROP_COUNT`` when it is dropped, ``SPLIT_COUNT`` and
``CORNER_COUNT`` when the shot enters its stream's merger and ``MERGE_COUNT``
when the seam bank writes the merged shot. All counts are exact.

5 Resets
========

Each reset can be asserted alone or with the other, at any time.

.. table:: Reset behaviour

   =================== ========================================================================= ==================
   Reset               Effect                                                                    Minimum length
   =================== ========================================================================= ==================
   ``rst_n`` alone     Clears the data path, the register file (dose tables aside), the shadow    20 ns
                       copies and the seam lists. ``fig_tready`` and both ``shot*_tvalid`` are
                       low while the core logic is in reset, which starts within two ``clk``
                       edges of assertion and ends three edges after release. AHB transfers
                       get ERROR.
   ``hresetn`` alone   Clears the AHB bridge. The register file and the data path keep running.  4 ``hclk`` cycles
                       The port takes transfers again from the first ``hclk`` edge after
                       release (section 4.1).
   both                Both of the above.                                                         20 ns
   =================== ========================================================================= ==================

The minimum length of ``rst_n`` is four ``hclk`` cycles, so that the bridge's
synchronized copy of the core reset always sees it, and it also covers the 16
``clk`` cycles that the reset synchronizer, the clock gates and the data path
pipeline need. Outputs are defined from the first ``clk`` edge after ``rst_n``
asserts while ``clk`` runs. After ``rst_n`` releases, the core ignores a register
request that is already high until it has seen it low. After ``hresetn``
releases, the bridge waits until the core's acknowledge is low before it
passes a new transfer.

The bridge leaves reset with ``hresetn`` itself, but its request to the core
waits for the port's reset synchronizer, which releases on the third ``hclk``
edge after the rise. With the four cycles of ``hresetn`` this keeps a request
that the reset cut off at least five ``hclk`` cycles apart from the next one,
which gives the core time to answer or drop it while ``clk`` runs at least
twice as fast as ``hclk`` (section 4.1). In test mode the synchronizer
is bypassed, and the request does not wait.
