.. ==========================================================================
.. 006_layout_fixes.rst   Macro gap, routing layers and scan copies
.. ==========================================================================

==========================
Run 6: Layout Fixes
==========================

1 Result
========

The block was built from a clean build folder at commit f9a0d37 with
``make eco`` (about 5 minutes to GDS) and ``make views`` (half a minute).
The sign-off command then ran its layout, timing and netlist checks on 8
cores with ``--only routing,drc,lvs,antenna,macros,placement,grid,power,ir,
parasitics,corners,slack,electrical,clocks,equiv,structure,crossings``
(41 minutes), and ``make own-checks`` ran every own check on the final
layout. A second DRC run (``--only drc --seed 2``, 32 minutes on 6 cores)
drew another 126 windows and passed as well. The main figures are given
below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Setup, func                     +38.6 ps at SS, +287 ps at FF, +232 ps at TT
Setup, shift                    +5.88 ns at SS
Hold, func and shift            +33.6 ps at SS, +12.0 ps at FF, +19.7 ps at TT
Clock skew, port skew           55.0 ps, 16.7 ps
Placed cells                    49,838, 7,560 um2
Utilization                     53.6% with the repair buffers
Wire length                     539,055 um, none of it on M1
Router markers                  0
DRC                             0 markers on 126 of 630 windows, and 0
                                on another 126 (``--seed 2``)
Power                           59.8 mW at TT on the workload
IR drop                         0.13% (0.92 mV)
Scan chains                     16 chains pass the chain check, 251,820 of
                                251,820 scan shift checks pass
==============================  ==============================================

These lines are taken from the sign-off report. Routing and DRC fail only
because their pending rows had nothing left under them, and the rows are
now removed.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 2072 s
         fail pending/rules/Metal_Spacing/M4: nothing fails under the pending
         row ptc:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  drc          3 of 4 items passed, 2470 s
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
         ptc:drc:rule/V0.M1.AUX.3: remove the row
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  slack        42 of 42 items passed, 368 s
   PASS  macros       11 of 11 items passed, 612 s

2 Causes and Fixes
==================

2.1 Scan chain 4
----------------

The copy stage split a register's loads by location and kept only the
scan input of its chain successor on the register. The last flop of a
chain drives the buffer of its scan output port instead, so in run 5 that
buffer went with one group to a copy of ``u_filter.upper_pair_q``, whose
own scan input is not on the chain. The stage now keeps every scan path
load on the original register: the scan input of any scan flop, a scan
output port and a buffer that drives one. In this run the last flop of
chain 4, ``u_filter.lower_pair_q``, has three copies and the chain still
ends on ``scan_out[4]``.

The chain check then found one net of the scan enable tree with 84 pins
after the copy stage, because each copy takes its register's scan enable.
The repair after the copies now holds nets to 64 loads, as placement does,
and the widest net of the tree has 57 pins. ``runs/clones.rst`` is written
again by the stage and lists 391 copies of 199 registers, as before.

2.2 Stacked ring macros
-----------------------

The upper ring macro of each column abutted the lower one, so its lowest
read pin (``rd_out[0]``) lay 48 nm above the M4 obstruction of the lower
macro, under the wide-metal spacing of 72 nm. The upper macros now stand
two M4 pitches (96 nm) higher. One pitch would have cleared the pin but
left the upper macro's 96 nm wide VSS stripe along its south edge 48 nm
from the same obstruction. The pins stay on the M4 tracks, and no row
lies in the gap. The macro check now holds the gap and every ring macro
pin on a track, and the keep-out check accepts a gap narrower than a row
with no row in it. Both fail on a macro shifted by half a pitch or by one
row.

The change was judged at global routing against the same flow with the
macros abutted. Both left no gcell edge short of tracks and put their
tightest area beside the pins of a lower macro, at 103% and 102% of what
detailed routing can fill. The gap left 91 edges over the derated
capacity against 62, most of them beside the pin edges of the ring macros
between y = 70 and 100 um, and setup after repair was +12.3 ps against
+13.2 ps. The M6 VSS
strap at y = 86.39 um now crosses the upper macros' south edge, so the
power grid drops its 48 via arrays to the macro straps there
(``PDN-0195``). The grid check and the IR drop pass.

2.3 DRC marker V0.M1.AUX.3
--------------------------

The database of run 5 was not kept, so its marker was traced on the flow
of this run before the fix. The rule asks that a V0 cut be exactly as wide as its M1 across the M1's
length. The router had M1 among its signal layers, and it crossed the
short horizontal arm of pin B of ``OR2x2`` cells with a 36 nm M1 segment
between two M2 tracks. The M1 around the cell's V0 in that arm was then
wider than the cut on every side. The rule alone, run with KLayout over
the whole routed die of the flow before the fix, found three such cuts,
all in ``OR2x2`` cells at 63 nm from the cell edge, and detailed routing
also left one M1 corner spacing marker in an ``AOI221x1``.

Signals now route from M2 to M7, the layers that the settings give, and
reach the cells' M1 pins by vias only. Global routing then left 125 edges
over the derated capacity and none short of tracks, detailed routing
ended with no marker, and setup after the ECO round rose from +10.1 ps to
+32.7 ps in the router's own extraction. The layer check now fails on any
signal wire or patch on M1. It fails on the layout from before the fix
(11,883 M1 segments) and passes on this one.

2.4 Hand-off views
------------------

``make views`` ran on the final database for the first time and wrote all
nine files. The LEF has the 329 signal pins of the netlist, with their
directions, and the VDD and VSS pins on M9. The pin order file follows
``constraints/pin_order.txt`` on every edge. The netlist, the SPEF and the
functional constraints link and time in OpenSTA with the SS libraries,
giving +32.5 ps of setup and +34.4 ps of hold. The clock-to-output
delays of ``px_out_rgb[0]`` at the smallest slew and load are given below.
Nothing failed, and the view scripts are unchanged.

======  =============  =============
Model   Early ps       Late ps
======  =============  =============
SS      437.4          457.2
FF      238.8          248.7
======  =============  =============

3 Before and After
==================

The figures of run 5 and of this run are compared below.

=============================  ==========================  ==========================
Item                           Run 5                       Run 6
=============================  ==========================  ==========================
Setup at SS, func              +18.9 ps                    +38.6 ps
Hold at SS, FF                 +25.3 ps, +11.3 ps          +33.6 ps, +12.0 ps
Router markers                 4 (M4 spacing)              0
DRC markers                    1 (V0.M1.AUX.3)             0
Chain check                    fails on chain 4            passes
Scan shift checks failed       4,291 of 251,820            0 of 251,820
Wire length                    538,216 um                  539,055 um
Wire on M1                     in use                      0 um
Placed cells                   50,911                      49,838
Clock skew                     31.8 ps                     55.0 ps
IR drop                        0.17%                       0.13%
Flow to GDS                    about 15 minutes            about 5 minutes
=============================  ==========================  ==========================

4 Not Run and Open
==================

The lock, design, bench, coverage, mutant, gatesim, size, rtl, frozen,
sdc, constrained, exceptions, rebuilt, levels, goals, faults and record
checks were not run, so the verdict of this run is not a sign-off. The DRC
deck ran on a fifth of the die's windows in each run. The clock skew
that sign-off reports rose from 31.8 to 55.0 ps. Its clock check, which
bounds port skew and clock slew, passes, and the own check gives 30.8 ps
of skew among the registers. The table of the specification's outline
still gives the macro columns as 168 um high, which is now 168.1 um.
