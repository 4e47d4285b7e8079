.. ------------------------------------------------------------------
.. integration.rst   notes for the chip team that places the block
.. ------------------------------------------------------------------

=======================================
Olite-FRAC fracturer: integration notes
=======================================

1 Block
=======

``fracturer`` is one flat block with its own power grid up to M9. The top
connects its clocks, resets, two streams, the register port and the scan
ports, feeds its supplies and keeps its reserved tracks free. The port list,
registers and records are in the interface reference.

2 Clocks and resets
===================

``clk`` runs at 850 MHz and ``hclk`` at 200 MHz, with no phase relation. The
top must not balance them against each other. Both clock pins are on the south
edge, ``clk`` at its middle.

``rst_n`` and ``hresetn`` may assert at any time, without a clock, and each
assertion is synchronized inside. ``rst_n`` may also release at any time.
``hresetn`` must release synchronously to ``hclk``, no later than 2.5 ns after
a rising edge, as AHB-Lite requires, because the bridge leaves reset with the
pin and takes a transfer on the next edge. The bus may start a transfer to the
block in the first ``hclk`` cycle after ``hresetn`` rises. ``rst_n`` must stay
low for at least 20 ns and ``hresetn`` for at least four ``hclk`` cycles.

3 Streams
=========

The figure stream's pins lie along the west edge and are budgeted to arrive
530 ps after the clock at the block's registers. The shot streams leave on the
east edge, pass 0 on the north half and pass 1 on the south half, and are
budgeted for a consumer across the chip that needs them 590 ps before the next
edge. The register port is budgeted at 2.0 ns in and out of ``hclk``.

4 Power and routing
===================

The supplies are the block's M9 straps. The top must feed each rail at points
no more than 40 um apart, because the static drop of 2% per rail is met only
with feeds at that spacing. Every third M7 track across the block is reserved
for the top's own routes, and the block routes no signal on M8 or M9.

5 Test
======

In shift mode ``scan_en`` and ``test_mode`` are held at 1, and the sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz on both
clock pins. Chain 0 holds the ``hclk`` domain. In functional mode both test
inputs must be tied to 0.

6 Views
=======

The block is handed over as the views below, which ``make gds`` writes into
``build/fracturer/`` from a clean checkout. No routed database has been
made yet, so none of them has been written for the current design.

.. table:: Hand-off views

   ========================= ==================================================
   File                      Contents
   ========================= ==================================================
   ``6_final.gds``           Layout, with the kit's cell layouts merged
   ``6_final.lef``           Abstract, with the reserved M7 tracks as obstructions
   ``6_final.v``             Netlist without fill, decap and tap cells
   ``6_final.spef``          Extracted parasitics
   ``6_final_slow.lib``      Timing view at SS, written in a session of its own
   ``6_final_fast.lib``      Timing view at FF, written in a session of its own
   ``6_final.pins``          Pin order: each pin's edge, order along it, layer and place
   ========================= ==================================================

The constraints with the aging derates are ``constraints/func.sdc`` and
``constraints/shift.sdc`` in the repository, one for each mode.
