.. ==========================================================================
.. 016_release.rst   Release 1.6 run: the 96 Hz speed grade
.. ==========================================================================

===================
Run 16: Release 1.6
===================

1 What Changed
==============

Release 1.6 closes the one layout at 837 ps, the core clock period of the
panel's 96 Hz mode, and signs it off at both grades (specification,
section 14). Two configurations judge it: ``signoff/ptc.toml`` at 893 ps
and ``signoff/ptc_96hz.toml`` at 837 ps, each with its locked limits and
both with every other entry from ``signoff/ptc_common.toml``.
``constraints/func.sdc`` takes the period from ``PTC_CLK_PERIOD``, and the
power workload runs at the grade's period. The layout is built and
repaired at 837 ps.

The order of the work was this. The grades' configurations came first
(dcac000). Release 1.5's layout was then timed at 837 ps with sign-off's
extraction (run 16c), and the census and the goals went into the
specification and both configurations in 4e2686b, before any build with
the changed flow. The own checks, the hand-off constraints and the
read-back were made to judge each grade (0607bb8), and three builds of
the changed flow followed, each judged at sign-off (section 3). Two
candidate builds from clean clones found a register over the load limit
and two faults of the ECO round, each fixed at its cause. The third
candidate gave the views of d33ccd5, and run 16 was made from a clean
clone of d33ccd5 with an empty build folder. Its final DEF equals the
candidate's (MD5 6338158ab289ac6c26f83d484cbfe750).

2 Census at 837 ps
==================

Run 16c timed release 1.5's layout at 837 ps with sign-off's extraction.
Sign-off's slack check of the 96 Hz configuration failed by 25.8 ps at
``func`` SS, with 84 of 21,513 endpoints missing by 904 ps in all. The
failing paths were of gate delay (650 to 700 ps of cells, 2 to 8 ps of
wire) in x1 and x2 cells, mostly LVT, so the fixes were physical
(specification, section 14.2). The worst setup slack of each stage in
``func`` mode at SS, before and after, at both periods, is given below
(``make stage-timing`` on sign-off's extraction).

====================  ==========  ==========  ==========  ==========
Stage                 Run 16c     Run 16c     Run 16      Run 16
                      893 ps      837 ps      893 ps      837 ps
====================  ==========  ==========  ==========  ==========
1 geometry            +60.1       +4.1        +160.7      +104.7
2 geometry            +45.7       -10.3       +139.7      +83.7
3 geometry            +53.5       -2.5        +99.1       +43.1
4 geometry            +96.2       +40.2       +153.9      +97.9
5 geometry            +61.1       +5.1        +158.4      +102.4
6 geometry            +43.0       -12.9       +179.8      +123.8
7 geometry            +88.4       +32.4       +181.7      +125.7
8 geometry            +61.5       +5.5        +138.2      +82.2
9 geometry            +30.3       -25.7       +152.0      +96.0
10 geometry           +49.9       -6.1        +148.6      +92.6
11 geometry           +30.2       -25.8       +152.7      +96.7
12 bank registers     +83.5       +27.6       +115.2      +59.2
13 SRAM inputs        +210.2      +154.2      +205.8      +149.8
14 SRAM read          +137.2      +81.2       +195.6      +139.6
15 filter             +57.3       +1.3        +150.6      +94.5
16 filter             +57.0       +1.0        +127.5      +71.5
17 to 19 blend        +69.2       +13.2       +143.8      +87.8
row setup             +32.5       -23.5       +130.7      +74.7
====================  ==========  ==========  ==========  ==========

Every stage gained between 31 and 118 ps at 837 ps, most of it from
synthesis at 837 ps and the repairs that aim at it. The balance rule holds
at both periods: the largest stage that it covers ends with +181.7 ps at
893 ps against 223 ps, and every such stage lies between +43.1 and
+125.7 ps at 837 ps.

3 Fixes and What Each Gave
==========================

Three builds of the changed flow were judged at sign-off, each from the
stage that the change touched. The figures are sign-off's at 837 ps unless
marked, and the skew and leads those of the own skew check.

==============================  ============  ============  ============
Figure                          Build 1       Build 2       Build 3
==============================  ============  ============  ============
setup at SS                     +27.5 ps      +27.9 ps      +20.9 ps
setup at SS, 893 ps             -             +83.9 ps      +76.9 ps
hold at FF                      +10.9 ps      +9.2 ps       +8.5 ps
clock skew at SS                -             49.3 ps       30.9 ps
largest SRAM lead at SS         -             24.2 ps       18.0 ps
clock tree power                4.30 mW       4.30 mW       3.80 mW
power on the workload           32.864 mW     32.868 mW     32.361 mW
cells added                     9,231         9,085         9,144
cell area                       7,934.6 um2   7,926.4 um2   7,898.4 um2
==============================  ============  ============  ============

- Build 1: synthesis and every repair at 837 ps, the derived period
  settings and the spare grid of 10 x 8 points (specification, sections
  14.4 and 14.5). Setup was met with room, and the SLVT share rose from
  8.5% to 13.3%. The power missed its goal by 0.064 mW. The census of
  build 2, whose tree is build 1's, shows the clock trees grown from 696 to
  826 cells and from 3.85 to 4.28 mW at 837 ps, where the goals had
  allowed nothing for them. A grid of 11 x 7 points, tried
  before, stopped at the stitch stage with one grid cell that had no free
  place for its island.
- Build 2: the hold margins derived again (2, 3 and 3 ps). The hold cells
  of global routing fell from 1,789 to 1,744 and those of the ECO round
  from 230 to 128, and the cells added by 146, for 1.7 ps of hold at FF. The own skew check then found 49.3 ps of register
  spread at SS, over the bound of 41.85 ps (and over 44.65 ps at 893 ps),
  and one SRAM leading by 24.2 ps. The tree was balanced on placement
  estimates, whose register arrivals correlated at 0.22 with the extracted
  ones (17 ps of spread estimated, 49 ps extracted), where the global
  routing estimate reached 0.94.
- Build 3: the balance stage evens out the routed tree on extracted wires.
  It gave up 7 ps of setup and 0.7 ps of hold, and brought the skew within
  the bound, every lead into the window and the clock power down by
  0.5 mW, which put the power under its goals at both grades.

The first candidate build from a clean clone failed the own fanout check:
``u_ring.u_reset_fanout.reset_out[2]`` drove 27 loads, since synthesis at
837 ps mapped the four banks' reset into more gates, and the copy stage
leaves the reset trees to the RTL. The ring's reset tree took a fifth
leaf (bf64cd1). The second stopped in the ECO round, whose SRAM lead step
walked every instance while it destroyed clock buffers that the balanced
tree placed later in the walk (5dd1905). Once that ran, one SRAM ended
with a lead of 20.1 ps at SS, decided at 19.7 ps before the round's hold
repair and rerouting, so the round now decides the leads within 4 to
19 ps (518555b). The third candidate gave the views of d33ccd5.

4 Leads, Skew and Hold at FF
============================

The figures below come from the own skew check and sign-off's slack check
of release 1.5 (run 15) and run 16.

=====================================  ====================  ====================
Figure                                 Release 1.5 (run 15)  Release 1.6 (run 16)
=====================================  ====================  ====================
SRAM clock leads at SS                 13.0 to 19.3 ps       5.2 to 17.9 ps
SRAM clock leads at FF                 3.2 to 12.1 ps        3.7 to 5.2 ps
Clock skew at SS / FF                  34.2 / 26.0 ps        30.1 / 18.6 ps
Skew bound at 893 / 837 ps             44.65 ps / -          44.65 / 41.85 ps
Port registers from the mean, SS / FF  10.0 / 7.4 ps         11.5 / 8.7 ps
Hold at FF, worst                      +10.4 ps, scan hop    +9.8 ps, scan hop
Hold at SS, worst                      +31.4 ps              +27.5 ps
SRAM inputs, hold at FF                +20.8 ps              +21.0 ps
SLVT share of cells                    8.5%                  18.3%
=====================================  ====================  ====================

5 Power and Goals
=================

The goals were derived from the census before the first build with the
changed flow (specification, section 14.3). Sign-off's goals check passed
in both configurations in run 16.

=========================  ==========  ==========  ==========
Figure                     Census      Goal        Run 16
=========================  ==========  ==========  ==========
cells added                8,397       9,850       9,283
cell area (um2)            7,719.7     8,000       7,791.6
power at 893 ps (mW)       30.097      30.75       30.415
power at 837 ps (mW)       32.084      32.80       32.419
IR drop at 893 / 837 ps    0.10%       2%          0.20 / 0.21%
=========================  ==========  ==========  ==========

The goals allowed 980 more cells, and the layout added 886 more. The
spare islands took 128 cells where 80 were allowed. The power at 837 ps
grew by 0.34 mW, as the goals allowed 0.36 mW, though the parts differ:
the clock trees, balanced on routed wires, take 3.75 mW against the
census' 3.87 mW, and synthesis and repair at 837 ps more than the goals
counted for the logic.

6 Release 1.5 and Release 1.6
=============================

The main figures of both releases are given below.

==========================  ==================  ==================  ==================
Figure                      Release 1.5         Release 1.6,        Release 1.6,
                            (run 15, 893 ps)    893 ps (run 16)     837 ps (run 16)
==========================  ==================  ==================  ==================
setup at SS, ``func``       +30.2 ps            +99.2 ps            +43.2 ps
setup at SS, ``shift``      +5.988 ns           +6.071 ns           +6.071 ns
hold at SS / FF             +31.4 / +10.4 ps    +27.5 / +9.8 ps     +27.5 / +9.8 ps
synthesized cells           42,462              42,193              42,193
placed cells                50,859              51,476              51,476
cell area                   7,719.7 um2         7,791.6 um2         7,791.6 um2
utilization                 53.6%               53.7%               53.7%
register copies             488 of 209          418 of 205          418 of 205
spare cells                 736 in 46 islands   864 in 54 islands   864 in 54 islands
largest spare distance      29.65 um            27.73 um            27.73 um
scan flops, longest chain   9,730, 634          9,677, 630          9,677, 630
power on the workload       30.097 mW           30.415 mW           32.419 mW
IR drop                     0.10%               0.20%               0.21%
==========================  ==================  ==================  ==================

7 Run 16
========

Run 16 was made from a clean clone of d33ccd5 with an empty build folder.

- ``make signoff`` built the layout and its views, and gave SIGNOFF PASS in
  both configurations (29 checks each, with ``record`` not applicable
  under ``--record``), and every own check passed at both grades, in
  71 minutes. Its final DEF equals the candidate build's.
- ``make readback`` passed at both grades in 20 minutes, beside the
  sign-off of the 96 Hz grade.
- ``signoff run signoff/ptc.toml --release`` gave SIGNOFF PASS with 30
  checks and the record 19 of 19 in 23 minutes, beside the sign-off of the
  96 Hz grade, and ``signoff run signoff/ptc_96hz.toml --release`` gave
  SIGNOFF PASS with 30 checks and the record 19 of 19 in 14 minutes.

The last lines of the two release runs, and the slack items of the 96 Hz
grade, read as follows.

::

    SIGNOFF PASS ptc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptc_96hz: 30 passed; not applicable: frozen, antenna, levels, faults
    slack/setup/func/SS: pass: 0.043193 ns (at least 0), u_geometry.ray_z_s2[12]$_DFFE_PP_/QN
      to u_geometry.q_z_high_s3[10]$_DFF_P_/D
    slack/hold/func/SS: pass: 0.027514 ns (at least 0), u_ring.tap_left[57]$_DFF_P_/QN
      to u_ring.left_parity_q[1]$_DFF_P__clone44/SI
    power/period/clk: pass: the workload test=workload +period_ns=0.837 runs clk at 0.837 ns,
      and the mode func signs it off at 0.837 ns
    goals/power_mw: pass: 32.419 (at most 32.8)

The own checks gave: stage balance within 223.25 ps at 893 ps and 209.25 ps
at 837 ps on placement estimates (largest +200.5 and +144.5 ps), skew and
leads as in section 4, spares within 27.73 um of every row point against
31.42 and 29.45 um, 0 of 9,681 registers over 24 loads, 16 chains of 429,
429 and 629 to 630 flops (4.2% over the mean), the shift simulation
through every flop with 217,794 checks passed, capture at SS and FF, the
four-state reset check, the equivalence of the synthesized netlist with
the RTL and the copied-register list against 418 copies of 205 registers.

8 What Failed or Stayed Open
============================

- Build 1 missed its power goal, and builds 1 and 2 the skew bound and
  the SRAM lead window, until the balance stage (section 3). Two candidate
  builds failed, on the load rule and in the ECO round (section 3).
- The register comparison rests 839 of 31,133 compare points on random
  cycles, the register copies' part, as in earlier releases.
- As before: the DRC deck samples 126 of 630 windows; power, IR and SRAM
  timing rest on typical SRAM views; capture at the functional periods is
  not timed as a mode of its own; one mutant survives; the read-back's
  damaged-copy tests were run on release 1.5's views at 837 ps, not on
  release 1.6's.
- The own stage check times on placement estimates, which read the
  largest stage at +200.5 ps at 893 ps where sign-off's extraction gives
  +181.7 ps.
