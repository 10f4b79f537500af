.. ==========================================================================
.. 001_first_synthesis.rst   First synthesis of the full block
.. ==========================================================================

======================
Run 1: First Synthesis
======================

1 Result
========

The whole RTL at ``BAND_ROWS`` = 16 was synthesized at SS with LVT and RVT
cells (``make synth`` at commit 99fbf3e). The figures are given below.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Cells                       39,872, including 10 macros and 12 ICGx1
Registers                   9,061 flip-flops
Area                        29,284 um2, of which 5,893 um2 standard cells
Estimated setup slack       +11.6 ps (the synthesis tool's layout estimate)
Run time                    about 15 s on 8 threads
==========================  ===============================================

2 Decisions
===========

The specification plans about 50,000 cells. At ``BAND_ROWS`` = 8 the ring
loses four macros and about 760 cells, so 16 rows stay nearest to the
planned size and keep the ten macros. The count lies 20% under the plan,
because the geometry fits in 11 stages instead of 20 and carries fewer
pipeline registers. The design is neither padded nor cut, and the
specification's floorplan section now derives the outline from this run.

A trial with SLVT cells allowed gave 15.2% SLVT cells and 9 ps less
estimated slack than LVT and RVT alone, so synthesis keeps SLVT out and
leaves the SLVT budget of 25% to placement repair.

The worst estimated path runs from the filter's pair select
(``u_filter.upper_pair_q``) through the vertical pass to
``u_filter.camera``, with 11.6 ps to spare.
