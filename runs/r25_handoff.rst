.. ------------------------------------------------------------------
.. r25_handoff.rst   hand-off views of r25's final database
.. ------------------------------------------------------------------

========================================
r25 Hand-off views of the final database
========================================

1 Run
=====

``make handoff FINAL_VIEWS= RUN=r25 THREADS=3`` ran at commit e9476e2 on a
copy of r25's final database (``6_final.odb``, ``6_final.def``,
``6_final.spef``, ``6_final.gds``). ``FINAL_VIEWS=`` takes the copy as it
stands, because its stamps are those of 21c139d and make would otherwise
rebuild the flow from synthesis. The target took 23 minutes, most of it in
the two SDC sessions (7 and 3 minutes) and the two Liberty sessions (6
minutes each), each under 5 GB.

2 Findings
==========

r25's own Liberty views carried no derate. ``write_timing_model`` ignores
``set_timing_derate``: at FF a view written with derates of 0.5 early or 2.0
late is the same file as one written without, and ``shot0_tvalid``'s
clock-to-output at 1.44 fF was 374.5 ps, the underated figure. Each table is
now moved by the change that the derates make to the timer's figure for its
arc. Without derates these figures reproduce the written setup and hold
constraints within 0.001 ps on 1,236 of 1,238 arcs and the clock tree paths
exactly. The two others are the reset pins, whose arcs come from the
``set_max_delay -ignore_clock_latency`` bounds.

::

   timing_model: slow  setup_rising          620 tables moved by    10.1 to    57.3 ps
   timing_model: slow  rising_edge           510 tables moved by    25.8 to    74.0 ps
   timing_model: fast  hold_rising           618 tables moved by     7.3 to    36.6 ps
   timing_model: fast  rising_edge           510 tables moved by   -35.0 to   -11.2 ps

r25's abstract covered M7 whole (``write_abstract_lef -bloat_occupied_layers``),
so the top had none of the reserved tracks. The new cover leaves a lane of
0.096 um open on each of the 1,840 reserved tracks, over 99.8% of their
length, and closes it at 400 places where a supply via stack of r25's grid
stands on a reserved track.

::

   handoff: abstract written, M7 covered by 2240 rectangles, 1840 reserved tracks open over 99.8% of their length

3 Checks
========

.. table:: Checks of the views

   ====================================== ==============================================================
   Check                                  Result
   ====================================== ==============================================================
   ``make check-pin-order``               14 of 14 items pass, 645 pins
   ``make check-pin-order-bad``           the unedited file passes, and all 7 bad cases fail with
                                          their own reason
   Functional SDC read back at SS         -53.3 ps WNS, -1.27 ns TNS, sign-off's r25 figures
   Functional SDC read back at FF         +0.4 ps hold WNS, sign-off's r25 figure
   Liberty views read by OpenSTA          both read without error
   Stream read by KLayout                 top cell ``fracturer``, 353.16 x 176.58 um, 110,107 decap,
                                          101,423 filler and 8,011 tap cells, 12 empty SRAM cells
   ====================================== ==============================================================

4 Not checked
=============

No top-level design has used the views. The Liberty views were not timed
against the flat block in a top-level session, the netlist with supply pins
was not compared with the stream by LVS, and the stream is r25's, whose DRC
and LVS stand in ``signoff/pending``. The shift mode has no Liberty view.
