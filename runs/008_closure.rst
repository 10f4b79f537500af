.. ==========================================================================
.. 008_closure.rst   Whole sign-off run after the closure items
.. ==========================================================================

=========================
Run 8: Closure of the ptc
=========================

1 Result
========

``make signoff`` built the block from an empty build folder at commit
25edcd4 and ran the whole sign-off on 8 cores and every own check. The
flow files are those of commit 3c1fe39, and 25edcd4 adds only the views
and the list of register copies, which an earlier build of 3c1fe39 in
another empty folder had written. Both builds gave the same final DEF and
netlist to the byte. The flow took 6 minutes to GDS with its ECO round,
the views 3 minutes and the sign-off run 33 minutes. The verdict was
SIGNOFF PASS, with 29 checks passed and frozen, antenna, levels, faults
and record not applicable, and every own check passed. The record check
wrote ``runs/signoff.csv`` again.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  clocks       16 of 16 items passed, 1186 s
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1977 s
   figures: ... synth_cells=42745 die_area_um2=61208 ... setup_slack_ns=0.027849
   hold_slack_ns=0.010032 timed_endpoints=42720 exceptions=20 excepted_endpoints=5684
   SIGNOFF PASS ptc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of run 7 and run 8 are compared below.

==============================  ====================  ====================
Figure                          Run 7                 Run 8
==============================  ====================  ====================
Verdict                         PASS, 28 checks       PASS, 29 checks
Setup, func, SS / FF / TT       +25.4 / +300 / +252   +27.8 / +308 / +260
                                ps                    ps
Setup, shift, SS                +5.94 ns              +5.88 ns
Hold, SS / FF / TT              +31.3 / +4.3 / +17.6  +29.8 / +10.0 / +17.4
                                ps                    ps
Clock skew (sign-off)           44.9 ps               27.5 ps
Port skew (sign-off)            21.1 ps               15.8 ps
Clock latency, SS               369 ps                329 ps
Synthesized cells               41,959                42,745
Placed cells, area              52,080, 7,828 um2     53,306, 7,941 um2
Utilization                     52.5% placed, 53.8%   52.1% at the
                                final                 floorplan, 54.0% final
Die                             301.86 x 202.77 um    301.86 x 202.77 um,
                                                      fixed
Wire length                     547,779 um            556,935 um
Router markers, DRC             0, 0                  0, 0
Power, TT, workload             60.0 mW               60.1 mW
IR drop, VDD                    0.18%                 0.14%
Excepted endpoints              5,704 under 21        5,684 under 20
Longest scan chain              818 (``pclk``)        625 (``clk``)
Register copies                 497 of 212            488 of 210
SLVT share                      6.4%                  4.1%
Mutants                         29 of 30, 20 of 20    29 of 30, 20 of 20
==============================  ====================  ====================

The synthesized netlist grew by 786 cells. The RTL is unchanged, and
synthesis reads the functional constraints, which gained the SRAM pin
margins and narrower reset bounds. Which of the two moved the count was
not measured.

2 Closure Items
===============

2.1 Fixed outline
-----------------

The floorplan script derived the die from the netlist, so any change of
synthesis would have moved an outline that the SoC has allotted. The die
is now a setting (301.86 x 202.77 um, the outline of run 7), and the
script prints the utilization of the netlist on it and stops when the
standard cells fill the rows beyond the placement density. On the run-8
netlist it printed::

   outline 297.540 x 198.450 um, cells 6848.9 um2, macros 23748.5 um2,
   utilization 52.1 %, rows 19.9 % full

The outline check holds the die to the setting to the database unit and
the long edge north. A die one row taller fails it.

2.2 SRAM pin margins
--------------------

The SRAMs' setup and hold requirements are typical only, and the derate
does not scale them. The constraints of both modes now add 16 ps of setup
and 12 ps of hold uncertainty at the SRAM clock pins, the largest shift of
the kit's flops' requirements from TT to SS and FF (specification 7.6).
Only the 2,148 timed SRAM endpoints moved in a timer session with the new
constraints. The worst SRAM pin paths before (run 7 layout and
constraints) and after (run 8, with the margins, ``make macro-paths`` on
sign-off's parasitics) are given below.

=========  ==================================================  ========  ========
Check      Path, run 8                                         Run 7     Run 8
=========  ==================================================  ========  ========
SS setup   ``u_mesh_store.active`` to mesh macro 1             +262.1    +233.1
           ``addr_in[0]``
SS hold    ``g_staging[2].data_q[98]`` to ring bank 2 macro 0  +83.2     +102.4
           ``wd_in[104]``
FF setup   ``u_mesh_store.active`` to mesh macro 1             +549.0    +523.2
           ``addr_in[0]``
FF hold    ``g_staging[2].data_q[124]`` to ring bank 2 macro   +4.2      +14.4
           1 ``wd_in[132]``
=========  ==================================================  ========  ========

Slack is in ps. The run-7 paths ended at mesh macro 1 ``addr_in[1]`` and
at ring bank 1 macro 1 ``wd_in[219]``.

2.3 Exceptions
--------------

Specification 7.7 now lists every exception of both modes with the
endpoints that it selects and those whose checks it changes. In
functional mode the bounds on ``rst_n`` and ``presetn`` ran also to the
reset gate's scan bypass input, which ``scan_mode`` closes, and now end at
their 6 and 705 true endpoints. The hold exception on ``scan_out`` removed
no check and was taken out. Sign-off's figure counts the selected
endpoints of every path exception over both modes: 5,684 under 20
exceptions in run 8, equal to the table's sum. No exception reaches a path
inside one clock.

2.4 Clock tree skew
-------------------

Each SRAM clock buffer was hung on the register tree after the tree was
built and then moved up to two levels. That loaded upper tree nets,
delayed the registers below them by up to 30 ps, and left the SRAMs 28 to
89 ps ahead of the registers. Registers and SRAM pins spread over 98.2 ps
at SS and 54.4 ps at FF on the run-7 layout. Now each SRAM buffer is
built before the tree, behind a spacer buffer that the tree balances and
that is removed afterwards, so the SRAMs lead by about one buffer delay.
A first build with this change left three SRAMs 25 to 33 ps ahead and one
leaf driving sinks on both sides of a ring macro, 20 ps late once routed,
which took the whole tree to 53.2 ps at SS. An SRAM more than 22 ps ahead
now keeps its spacer, and leaf clusters are at most 20 um across.

The specification bounds the skew of the whole ``clk`` tree, registers and
SRAM pins, to 5% of the period (44.7 ps) at SS and FF (section 7.5), and
the clock skew check holds it. Its figures on the final layout are given
below.

==============================  ==============  ==============
Figure                          Run 7           Run 8
==============================  ==============  ==============
Registers and SRAM pins, SS     98.2 ps         35.2 ps
Registers and SRAM pins, FF     54.4 ps         26.9 ps
Registers alone, SS / FF        45.0 ps / n.a.  29.1 / 24.9 ps
Mean register arrival, SS / FF  369 / 200 ps    333 / 185 ps
Port registers from the mean    5.3 ps (tree)   16.4 ps (SS)
==============================  ==============  ==============

Skew lies on the worst paths of run 8. The worst setup path at SS
(``first_s5[1]`` to ``estimate_s6[8]`` in the reciprocal, +27.8 ps)
launches at 349.1 ps and captures at 302.1 ps after the period, late and
early derates included. The worst hold path at FF (``tap_right[15]`` to
the scan input of ``held_word[54]``, +10.0 ps) captures 25.4 ps after it
launches, and hold repair padded it.

2.5 Scan chains
---------------

Chain 15 held all 818 ``pclk`` flops, against about 584 in each ``clk``
chain. Chains 0 and 1 now hold the ``pclk`` flops (409 each) and chains 2
to 15 the ``clk`` flops (622 to 625), so the longest chain is 625 against
a mean of 597.8, 4.6% over it (limit 5%). The change was read for faults
from the documents and the change alone (design review, section 3, R16 to
R25), and each finding was turned into a test or run. The chain check holds the
5% rule, one clock a chain, whole synchronizer pairs and each scan port's
clock in the shift constraints. The scan shift simulation passed 215,704
checks, and a new capture check times capture (``scan_en`` 0,
``scan_mode`` 1) at the shift period: setup +5,855.9 ps at SS and hold
+10.2 ps at FF.

2.6 Smaller items
-----------------

The Makefile's banner names the whole build. The sign-off procedures'
folder, which synthesis needs to read the constraints, moved to the
synthesis include beside its only use. The README shows the final layout
with its routing and grid, drawn from this layout, and the placed picture
is kept for the run records.

3 Own Checks
============

Every own check passed on the final layout: utilization (54.0%), outline,
pins, keep-outs, macros, layers, chains, stage balance (largest stage
slack 184.0 ps, stage 12, under 223 ps), Vt mix (4.1% SLVT), fanout, clock
skew, capture at SS and FF, the scan shift simulation and the four-state
reset check of the final netlist.

4 Open
======

The DRC deck ran on 126 of the 630 windows, as the sign-off command draws
them. Power and IR drop rest on the SRAMs' typical views and the
specification's macro power, and the drop is fed over the whole length of
the M9 pins. The SRAM pin margins come from the kit's flops, not from the
macros, and the larger margin of SS and FF applies at every corner. The
longest scan chain lies 2 flops under the 5% limit. One mutant (the reset
of a middle register of the blend's sync delay) survives, since its
neighbours clear the value.
