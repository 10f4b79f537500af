.. ==========================================================================
.. 004_route.rst   Routing, hold repair and the ECO round
.. ==========================================================================

==================================
Run 4: Routing and the ECO Round
==================================

1 Result
========

The clock-tree database of run 3 was routed, repaired by one ECO round,
filled and streamed to GDS with the same flow. The figures are given below.

=================================  ==============================================
Item                               Value
=================================  ==============================================
Global route                       0 edges short of tracks, 47 edges over the
                                   derated capacity, tightest 101% at a macro
                                   join
After global-route repair          setup +11.6 ps, hold +15.0 ps (SS), +10.5 ps (FF)
After detailed route, extracted    setup +16.2 ps, hold +2.2 ps (SS), -0.72 ps
                                   (FF, one endpoint)
After the ECO round                setup +18.6 ps, hold +29.7 ps (SS), +10.9 ps (FF)
Router markers                     4
Wire length                        531,459 um, 505,013 vias
Cells                              54,628, of them 4,998 hold buffers
Run time                           about 13 minutes to GDS on a loaded machine
=================================  ==============================================

2 Sign-off on the routed block
==============================

The sign-off command ran its slack, electrical, clocks, placement, grid,
antenna, routing, LVS and DRC checks on the previous build of the same
flow (45 minutes at 6 cores). Slack passed (setup +24.9 ps, hold +30.4 ps
at SS and +10.6 ps at FF), and so did LVS, DRC, grid, placement and
clocks. Two checks failed:

* routing: four M4 spacing markers, one at each stacked pair of ring
  macros. The lowest read pin of the upper macro lies 48 nm above the
  lower macro's M4 obstruction, and wide metal needs 72 nm. The upper
  macros are now flipped north to south, which brings their clock pin,
  264 nm from the edge, to that side.
* electrical: thirteen APB inputs reached logic gates with no buffer. The
  placement stage now buffers every switching port.

3 Decisions
===========

Global routing first left 1.7% of the die at the macro pin edges needing
more tracks than detailed routing can fill. Adjustments of 0.50 on M1 and
0.25 on M2 to M7 cleared it. The port budgets follow the mean clock arrival
at the moment the constraints are read, so each stage reads them again
after every update of the parasitics: read earlier, they moved the input
hold budgets by up to 36 ps. The scan-enable tree broke the slew limit at
sign-off (381 ps against 320 ps), because repair skips a net under case
analysis, so the case analysis is lifted during design repair.
