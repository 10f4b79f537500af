.. ==========================================================================
.. 005_signoff.rst   First whole sign-off run
.. ==========================================================================

=============================
Run 5: First Whole Sign-off
=============================

1 Result
========

``make signoff`` rebuilt the block from a clean checkout of commit 40cc2d4
to GDS, with its ECO round, and ran the sign-off command on 8 cores (about
48 minutes) and the own checks. The verdict was SIGNOFF FAIL. Eighteen
checks passed, and most failures were pending rows with nothing left under
them, which are now removed. The main figures are given below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Setup, func                     +18.9 ps at SS, +299 ps at FF, +251 ps at TT
Setup, shift                    +5.92 ns at SS
Hold, func and shift            +25.3 ps at SS, +11.3 ps at FF, +18.3 ps at TT
Clock skew, port skew           31.8 ps, 15.7 ps
Synthesized cells               40,494 (sign-off count), 50,911 placed cells
Utilization                     53.8% with the repair buffers (52.5% placed)
Die                             301.1 x 202.2 um
Wire length                     538,216 um
Router markers                  4 (M4 spacing)
DRC                             1 marker (V0.M1.AUX.3) on 126 of 630 windows
Power                           59.6 mW at TT on the workload, 44.3 mW of it
                                in the macros
IR drop                         0.17% (1.17 mV)
Gate-level runs                 18 of 18 on the synthesized and final netlists
Mutants, coverage               29 of 30 and 20 of 20; 100% lines, 99.6%
                                branches
==============================  ==============================================

These lines are taken from the sign-off report:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2633 s
         fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: _09084_ and
         inst:u_ring.g_bank[0].u_bank.g_macro[0].u_sram.u_macro at 35.398 86.184 um
   OPEN  drc          3 of 4 items passed, 2838 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
         the direction perpendicular to the M1 length' at (110.35, 96.80) in ptc
   PASS  gatesim      18 of 18 items passed, 1770 s
   PASS  rtl          7 of 7 items passed, 2194 s

2 Own checks
============

The floorplan, outline, pins, keep-outs, macros, layers, stage balance, Vt,
fanout and clock-skew checks passed on the final layout. The stage-balance
check gave a worst stage slack of 148.4 ps (ring stage 12). The chain check
and the scan shift simulation failed on chain 4:

.. code-block:: text

   fault: chain 4 ends after u_filter.upper_pair_q$_DFF_P_ without reaching scan_out[4]
   scan shift: 247529 passed, 4291 failed

The copy stage splits a register's loads by location, and it moved the
scan output of chain 4, whose last flop is ``u_filter.upper_pair_q``, to
that flop's copy, which is not on the chain. The copy stage must keep the
loads of the scan path on the original register. The placed netlist, before
the copies, passes both checks.

3 Open
======

The four M4 markers sit where the stacked ring macros abut: the lowest
read pin of each upper macro lies 48 nm above the M4 obstruction of the
macro below, under the 72 nm wide-metal spacing. Flipping the upper macros
north to south was tried and took their pins off the M4 tracks (detailed
routing found no access point for 2,028 pins), so the fix is a gap of two
M4 pitches between the stacked macros. The DRC marker is not yet traced to
its cell or wire. The IR drop is fed over the whole length of the M9 pins,
which gives a low figure, and the SRAM power rests on their typical views
and the specification's macro power.
