.. ==========================================================================
.. 007_signoff.rst   Whole sign-off run after the second review
.. ==========================================================================

================================
Run 7: Sign-off After the Review
================================

1 Result
========

``make signoff`` built the block from a clean build folder at commit
9a3c499, which holds the three RTL changes of the design review's second
reading (R11, R13 and R15) and the layout fixes of run 6. The flow took
about 10 minutes to GDS with its ECO round. The sign-off command ran on 8
cores at commit 8dc5e86, which differs from 9a3c499 only in the
specification and an empty pending list, so no stage of the flow was
rebuilt (49 minutes), and ``make own-checks`` followed. The verdict was
SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable. ``make views`` then wrote the hand-off
views from this layout. The main figures are given below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Setup, func                     +25.4 ps at SS, +300 ps at FF, +252 ps at TT
Setup, shift                    +5.94 ns at SS
Hold, func and shift            +31.3 ps at SS, +4.3 ps at FF, +17.6 ps at TT
Clock skew, port skew           44.9 ps, 21.1 ps (shift), 14.6 ps (func, SS)
Synthesized cells               41,959 (41,758 logic cells), 9,080 registers
Placed cells                    52,080, 7,828 um2
Utilization                     52.5% placed, 53.8% with the repair buffers
Die                             301.86 x 202.77 um, core aspect 1.49
Wire length                     547,779 um on M2 to M7, none on M1
Router markers, DRC             0, 0 on 126 of 630 windows
Power                           60.0 mW at TT on the workload, 44.3 mW of it
                                in the macros
IR drop                         0.18% (1.26 mV) on VDD, 0.15% on VSS
Register copies                 497 copies of 212 registers
Gate-level runs                 22 of 22 on the synthesized and final netlists
Mutants, coverage               29 of 30 and 20 of 20; 100% lines, 99.6%
                                branches
Testbench                       11 runs, ``pixels_per_cycle`` 1.0,
                                ``latency_cycles`` 32
==============================  ==============================================

These lines are taken from the sign-off report:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2215 s
   PASS  mutants      2 of 2 items passed, 2545 s
         note: survivor 21 (all): rtl/ptc_blend.sv:147: u_blend.u_reset_fanout.reset_out[0]
         stuck at 0 as the condition of 'sync_delay[stage] <= 3'b000;'
   PASS  drc          3 of 3 items passed, 2679 s
   SIGNOFF PASS ptc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from the camera coordinate ``u[18]`` to a
bank address register (stage 12), and the worst hold path at FF from a
camera staging register to an SRAM write data pin. The record check wrote
``runs/signoff.csv`` again, since the RTL changes moved the cell count by
more than 2%.

2 Own checks
============

Every own check passed on the final layout: utilization, outline, pins,
keep-outs, macros, layers, chains (16 chains, 9,573 scan flops), stage
balance, Vt mix (6.4% SLVT), fanout (no register over 24 loads), clock skew
(port registers within 5.3 ps of the mean arrival) and the scan shift
simulation. The worst stage slack was 101.1 ps (stage 16), and stages 9
to 11, which the saturating projection changed, ended with 41.7, 70.0 and
45.5 ps.

3 Comparison
============

The figures of run 5 and run 7 are compared below.

=====================  ==============  ==============
Figure                 Run 5           Run 7
=====================  ==============  ==============
Verdict                FAIL            PASS
Setup, SS              +18.9 ps        +25.4 ps
Hold, FF               +11.3 ps        +4.3 ps
Synthesized cells      40,494          41,959
Router markers         4               0
DRC markers            1               0
Scan shift             4,291 failed    passed
Power                  59.6 mW         60.0 mW
=====================  ==============  ==============

4 Open
======

The DRC deck ran on 126 of the 630 windows, as the sign-off command draws
them. Two more draws on the same layout (``signoff run --only drc --seed 2``
and ``--seed 3``, 34 minutes each on 6 cores) passed as well, so at most 378
windows were checked, since draws may overlap. The IR drop is fed over the whole length of the M9 pins, and the
SRAM power rests on their typical views and the specification's macro
power, so both are estimates. Hold at FF has 4.3 ps left after the 8 ps
uncertainty, the least margin of any figure.
