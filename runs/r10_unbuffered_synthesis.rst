.. ------------------------------------------------------------------
.. r10_unbuffered_synthesis.rst   synthesis without ABC's buffering
.. ------------------------------------------------------------------

=====================================
r10 Synthesis without ABC's buffering
=====================================

1 Run
=====

The RTL of commit 7efad40 was synthesized with ``buffer -c`` taken out of
``flow/abc.script`` (the gates are still sized) and taken through
``make place`` (four threads) in a work tree. The reference is the same
RTL with the committed script, placed by ``make place`` on main (it repeats
r09).

2 Figures
=========

.. table:: Synthesis and placement with and without ABC's buffering

   ============================== ============== ==============
   Figure                         with buffering without
   ============================== ============== ==============
   Cells at synthesis             175,132        161,310
   Cell area at synthesis (um2)   30,392         29,371
   Buffers added in placement     12,182         20,229
   Placed setup WNS at SS (ps)    -421.2         -496.5
   Placed setup TNS at SS (ns)    -440.6         -568.0
   Placed hold WNS at FF (ps)     -12.6          -12.7
   ============================== ============== ==============

3 Decision
==========

ABC's buffers are about 14,000 of the synthesized cells, and the
placement's electrical repair puts most of them back (8,000 more buffers
there), but it buffers for slew and load only, so the worst path loses
75 ps. The committed script keeps its buffering until placement repairs
timing as well. The cell count stays over the ceiling either way, so the
size has to come out of the lanes' logic.
