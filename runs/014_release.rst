.. ==========================================================================
.. 014_release.rst   Release 1.4 run: sync polarity in metal on spares
.. ==========================================================================

===================================
Run 14: Release 1.4
===================================

1 What Changed
==============

Release 1.4 makes the polarity of each output sync programmable with two
new ``CTRL`` bits, ``HSYNC_INVERT`` (bit 2) and ``VSYNC_INVERT`` (bit 3),
as a mask change would be made on a block already taped out: in the metal
layers of release 1.3's layout, with its spare cells, and with every
cell, filler and tap in its place (specification, section 12). Release
1.3's RTL, testbench and constraints stay locked. The change is a patch
(``eco/polarity.patch``) applied to a copy in ``build/polarity/src``,
which carries the RTL, the reference model, the cases, the bench's sync
check, the unit bench and the ``presetn`` bound of the staged spare
flops. The change's stages (``flow/polarity.tcl``,
``flow/polarity_route.tcl``, ``flow/splice_def.py`` and
``flow/polarity_finish.tcl``) rewire the rebuilt final database of
release 1.3, and the change has a sign-off configuration of its own,
``signoff/ptc_polarity.toml``.

The specification's section 12, with the mapping, the connection list
and the list of rerouted nets, was committed in b3343c9, before the
change's run. A trial of the edit and routing stages on a copy of the
working build had been made before that commit, to see that the routing
session from the DEF works at this size. Its mapping is the one the
specification gives.

2 Mapping as Built
==================

The edit stage checks the rebuilt base DEF against run 13's checksum
(b1bd370414b46a149d7a9bdf1a288b77) and stops on a difference. Run 14's
base DEF had that checksum. The stage found every net that it uses by
query from the registers they feed, took each cell from the island
nearest its anchor with a free cell of its kind, and printed the mapping
below, which equals the specification's (section 12.3) cell for cell and
pin for pin (``build/polarity/final/mapping.txt``).

====================  ======  =================  ======================================
Spare                 Island  Change             Function
====================  ======  =================  ======================================
``spare_25_flop_0``   25      ``active_h``       active ``HSYNC_INVERT``
``spare_25_flop_1``   25      ``active_v``       active ``VSYNC_INVERT``
``spare_31_flop_0``   31      ``staged_h``       staged ``HSYNC_INVERT``
``spare_31_flop_1``   31      ``staged_v``       staged ``VSYNC_INVERT``
``spare_25_inv_0``    25      ``copy_n``         inverted copy enable
``spare_25_nor2_0``   25      ``load_h``         staged bit masked by the control leaf
``spare_25_nor2_1``   25      ``load_v``         staged bit masked by the control leaf
``spare_25_inv_1``    25      ``active_h_q``     active bit, uninverted
``spare_26_inv_0``    26      ``active_v_q``     active bit, uninverted
``spare_25_ao22``     25      ``active_h_d``     load or hold of the active bit
``spare_26_ao22``     26      ``active_v_d``     load or hold of the active bit
``spare_39_xor2``     39      ``hsync_out``      delayed hsync XOR active bit
``spare_40_xor2``     40      ``vsync_out``      delayed vsync XOR active bit
``spare_31_inv_0``    31      ``staged_leaf``    FALLBACK leaf 2, uninverted
``spare_31_nor2_0``   31      ``write_load``     CTRL write, leaf low
``spare_31_nor2_1``   31      ``write_hold``     no CTRL write, leaf low
``spare_31_inv_1``    31      ``staged_h_q``     staged bit, uninverted
``spare_32_inv_0``    32      ``staged_v_q``     staged bit, uninverted
``spare_31_ao22``     31      ``staged_h_d``     write or hold of the staged bit
``spare_32_ao22``     32      ``staged_v_d``     write or hold of the staged bit
``spare_32_nor2_0``   32      ``read_select``    CTRL read in the setup phase
``spare_32_nand2_0``  32      ``read_open_n``    read term with the read leaf, inverted
``spare_32_inv_1``    32      ``read_next_2_n``  old read data bit 2, inverted
``spare_40_inv_0``    40      ``read_next_3_n``  old read data bit 3, inverted
``spare_32_oai21``    32      ``read_2``         new read data bit 2
``spare_31_oai21``    31      ``read_3``         new read data bit 3
====================  ======  =================  ======================================

The change uses 26 of the 736 spares, in islands 25, 26, 31, 32, 39 and
40, and 710 remain. With the change, the last ``FALLBACK`` leaf drives 5
loads, the core control leaf 13 and the read leaf 19. The own fanout check found no register over
24 loads on the change's layout. The equiv check proved the change's
netlist equal to the synthesized patched RTL at its first run, so the
nets found by query carry the functions the mapping takes them for.

3 Metal Only
============

Sign-off's ``[frozen]`` check compared the change's layout with release
1.3's final DEF and passed, 10 of 10 items, with the figures below.

============================  =====  ======
Figure                        Value  Goal
============================  =====  ======
``cells_added``               0      0
``cells_removed``             0      0
``cells_moved``               0      0
``cells_resized``             0      0
``nets_rerouted``             48     48
============================  =====  ======

The kept items are the base layers (every cell, filler and tap in its
place), the clock tree (cells, places and sinks), the ports, the pins,
the pin order and the outline, and the layers M8, M9, V7 and V8 are held
whole. The own DEF comparison (``make polarity-def-change``) found 48 of
61,197 net entries changed, exactly the listed ones, and every other
line of the DEF equal to release 1.3's, so every other net keeps its
wires and vias. It failed, as it should, on a list with the copy enable
left off.

The rewired nets were routed in 10 s in a session of their own, read from
the patched DEF, with 61,149 nets held as special wires (1,128,014
shapes). Global routing found no gcell edge short of tracks, and detailed
routing ended with no violation after its fourth pass. The 48 nets carry
1,300 um of wire: 15 um on M2, 18 on M3, 401 on M4, 471 on M5, 322 on M6
and 70 on M7.

``make polarity-masks`` compared the top cells of the two GDS files, the
vias placed as cells counted as shapes of their layers. The 180,308 cell
instances are equal, and the layers below changed, which are the masks
that a respin of release 1.3 to release 1.4 needs.

=====================  ==============================================
Layers                 Against release 1.3
=====================  ==============================================
M1 to M7, V1 to V6     changed: 13 masks (M1 by the landing pads of
                       the new and removed V1 vias)
V7, M8, V8, M9         equal
Base layers, V0        equal
=====================  ==============================================

4 Leads, Skew and Hold
======================

The own clock skew check ran on the change's final layout, extracted, at
SS and at FF, and the worst paths into the SRAM inputs came from ``make
macro-paths`` on the change's sign-off parasitics. The clock nets were
held, and the figures moved by a tenth of a ps at most, through the
coupling of the new wires.

=================================  ================  ================
Figure                             Release 1.3       Release 1.4
=================================  ================  ================
SRAM leads at SS                   11.5 to 19.6 ps   11.6 to 19.7 ps
SRAM leads at FF                   4.6 to 6.2 ps     4.6 to 6.3 ps
Clock skew, SS / FF                38.0 / 24.2 ps    38.0 / 24.2 ps
Hold, func, SS                     +33.0 ps          +33.0 ps
Hold, func, FF                     +7.2 ps           +7.2 ps
SRAM pins, hold at FF              +7.2 ps           +7.2 ps
SRAM pins, setup at SS             +258.1 ps         +258.1 ps
=================================  ================  ================

The worst hold path at FF is still the write data pin of mesh macro 0,
+7.2 ps. The largest distance from a row point to an island is still
29.65 um, since no island moved, and the spare check counts used islands
as islands.

5 Register Comparison
=====================

Sign-off's register comparison with the RTL had been open as a tool row
since release 1.2. Tried again at this release, on release 1.3's layout,
it still left 2,005 registers unmatched. Sign-off's documentation gives
``[[retimed]]`` for registers that the back end moves, under which what
they feed rests on the random runs. Both configurations now list the 209
registers that the layout copies to keep the 24-load rule
(``runs/clones.rst``), and the check passed on both layouts. On the
change's layout, 30,515 of 31,343 compare points were proved, and 828
(the held words of the ring banks, the blend's partial products, the
geometry's stage registers behind the copies and row setup's sums and
products) rest on 64 random runs of 20,000 cycles, with no difference.
No new register is among them. ``make synth-equivalence`` still proves the
synthesized netlist equal to the RTL, and equiv the final netlist equal
to the synthesized one. ``signoff/pending`` is empty.

6 Function
==========

The patched copy's bench keeps its twelve runs. The ``commit`` run takes
each bit through a commit in both directions, both bits at once, the
block disabled, a write refused while a commit is pending, read-back and
the first inverted edge, and the reset runs each reset alone. Every run
passed on the RTL and, in gatesim, on the synthesized patched netlist and
the change's final netlist from three random starts and from all ones.
Release 1.3's locked bench passed on the same two netlists, 24 of 24
(``make polarity-locked-bench``), since none of its cases writes 1 to
``CTRL`` bits 3:2.

The simulation of the patched RTL gave the edges of section 12.2 of the
specification: the active bits load at edge V + 1, the first output
register with the new polarity at V + 2, and the frame that V starts
leaves from V + 31, 32 cycles after it was sampled. The text first
committed had these one edge early, and was corrected before the run.

Sign-off's mutants on the patched RTL caught 29 of 30 and 20 of 20, and
the survivor is release 1.3's, the reset of the blend's first sync delay
leaf. One mutant fell on the new logic and was caught. Coverage was 680 of
680 lines and 262 of 263 branches, the miss being release 1.3's scan
branch of the reset synchronizer. Every patched line and both arms of the
new load condition were hit. The read-back's conditional expression has no
branch point in sign-off's coverage data, and the bench and the mutants
cover it.

7 Release Run
=============

Release 1.4 was made from a clean clone of commit 91e79dd with an empty
build folder. ``make signoff`` ran first, and ``make readback`` and the
release run then side by side. The steps and their results are given
below.

=====================================================  ============  ==============================
Step                                                   Time          Result
=====================================================  ============  ==============================
``make signoff``                                       99 minutes    SIGNOFF PASS on release 1.3's
                                                                     layout (28 checks) and on the
                                                                     change's (30 checks); every own
                                                                     check of both, the DEF
                                                                     comparison and the locked bench
                                                                     passed
``make readback``                                      12 minutes    passed: abstract, constraints,
                                                                     no register untimed, four
                                                                     models
``signoff run signoff/ptc_polarity.toml --release``    24 minutes    SIGNOFF PASS: 31 checks passed,
                                                                     record 18 of 18
=====================================================  ============  ==============================

Run 14 rebuilt release 1.3's final DEF with run 13's checksum
(b1bd370414b46a149d7a9bdf1a288b77), and the change's final DEF (MD5
7476d6f22ce32d752dff5c1c8fe32d57) equals that of the build from which the
views were committed. The nine kept views equal the committed ones, and
run 14's figures equal that build's. These lines are taken from the runs:

.. code-block:: text

   make signoff, release 1.3's layout:
   PASS  rtl          7 of 7 items passed, 1413 s
   PASS  drc          3 of 3 items passed, 2121 s
   SIGNOFF PASS ptc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make signoff, the change's layout:
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  crossings    13 of 13 items passed, 384 s
   PASS  frozen       10 of 10 items passed, 415 s
   PASS  rtl          7 of 7 items passed, 1512 s
           note: not a full proof: 828 of 31343 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2355 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS ptc-polarity: 30 passed; not applicable: antenna, levels, faults, record
   PASS spares                       (26 spares listed as used, largest distance 29.65 um)
   PASS fanout                       (9733 registers, 0 with more than 24 loads)
   PASS clock_skew                   (SS, then FF)
   PASS scan shift: 9729 flops in 16 chains, longest 634
   PASS def_change                   (48 nets differ of 61197, 48 listed)
   PASS  gatesim      24 of 24 items passed, 190 s      (release 1.3's locked bench)

   make readback:
   PASS readback slack: the hand-off constraints time the block as its own do, and no register is untimed
   most pessimistic arc   +1.236 ps
   PASS readback func SS: no figure missing, optimistic by over 1.0 ps or pessimistic by over 18.0 ps

   release run:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptc-polarity: 31 passed; not applicable: antenna, levels, faults

Antenna (the kit has no antenna rules), levels (no macro is a netlist)
and faults (no project fault is listed) had nothing to judge. The goals
held the power to 32.05 mW (30.54 mW), the latency to 32 cycles, the
throughput to one pixel a cycle, the die to 61,210 um2 and the change to
no added, removed, moved or resized cell and 48 rerouted nets.
``signoff/pending`` is empty, so nothing was open.

After the run, ``make readback`` was run on a copy of release 1.4's views
with the hold arcs of ``scan_in[2]`` (``ptc_shift_ss.lib``) and
``apb_psel`` (``ptc_ss.lib``) each lowered by 20 ps, on the working build
whose final DEF equals run 14's. It failed, as it should, in the
``func`` SS and ``shift`` SS model steps (20.1 and 20.2 ps optimistic)
and passed the rest.

Release 1.4 is signed off, and is named by its commit, 91e79dd.

8 Before and After
==================

The figures of release 1.3 (run 13) and release 1.4 (run 14) are given
below. Slacks are sign-off's, SRAM pin margins those of ``make
macro-paths``, skew and chain lengths the own checks', and power the
workload's at TT.

==========================  ================  ================
Figure                      Release 1.3       Release 1.4
==========================  ================  ================
Placed cells                56,671            56,671
Spare cells used            0 of 736          26 of 736
Cell area                   8,276.5 um2       8,276.5 um2
Utilization                 54.52%            54.52%
Setup, func, SS             +38.5 ps          +38.5 ps
Setup, func, FF             +303.1 ps         +303.9 ps
Hold, func, SS              +33.0 ps          +33.0 ps
Hold, func, FF              +7.2 ps           +7.2 ps
Setup, shift, SS            +6.089 ns         +5.982 ns
SRAM pins, setup at SS      +258.1 ps         +258.1 ps
SRAM pins, hold at FF       +7.2 ps           +7.2 ps
Clock skew, SS / FF         38.0 / 24.2 ps    38.0 / 24.2 ps
Scan chains                 428, 428 and      428, 428 and
                            631 to 634        631 to 634, same order
SLVT share of cells         5.0%              5.0%
Stage balance, largest      135.4 ps          135.3 ps
Power on the workload       30.53 mW          30.54 mW
Static drop                 0.18%             0.18%
Register comparison         open (tool row)   passed
==========================  ================  ================

The worst ``shift`` setup path now runs from ``apb_psel`` through the
read-back's spare inverter and OAI21 into ``apb_prdata[3]``, 107 ps longer
than release 1.3's worst, with 5.98 ns to spare. The change's ``clk``
paths keep over 200 ps of setup slack at SS.

9 What Failed on the Way
========================

- The first spare allocation took one flop an island: a nested list was
  appended to under one key only, and the mapping spread the bits over
  more islands than needed. The allocator was corrected before the
  specification was written.
- ``make polarity`` first rebuilt release 1.3 from scratch in the
  working tree, because the copied build folder was older than the
  checkout. The run was stopped and the build restored. Run 14 began
  with an empty folder, as a release run does.
- The first final database, read from the spliced DEF, listed the supply
  pins first, and the abstract came out with its pins in another order
  than release 1.3's. The final database is now read with the supply
  pins last, and ``ptc.lef`` is equal byte for byte.
- The first sign-off of the change failed the crossings check: the
  entries named the polarity bits by their RTL names, which the final
  netlist does not hold. They now name the spare flops alone.
- The first staged ``VSYNC_INVERT`` flop named in the constraint lines
  (``spare_32_flop_0``) was not the one the allocator took
  (``spare_31_flop_1``), which the ``-quiet`` lookup would have left out
  of the ``presetn`` bound. The patch was corrected before any sign-off.
- A picture with the used spares highlighted by the GUI failed, since
  highlights need the GUI and its images then were not written. The
  picture marks them with circles drawn on the image.
