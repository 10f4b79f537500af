.. ==========================================================================
.. 015_release.rst   Release 1.5 run: cells that the layout adds
.. ==========================================================================

===================
Run 15: Release 1.5
===================

1 What Changed
==============

Release 1.5 folds release 1.4's sync polarity into the sources and
rebuilds the layout on a new base with a flow that adds fewer cells
(specification, section 13). The RTL, reference model, testbench, cases
and unit benches carry release 1.4's patch (e8ddb91). The ``presetn``
bound and its hold exception name ``u_apb_regs.sync_invert*/D`` with the
staged set, without ``-quiet``, and the crossing entries name the RTL
registers of the staged and active bits. The metal-only change's stages,
patch and configurations left the tree, and release 1.4 stays buildable
from 91e79dd. The nine ``[[rebuilt]]`` entries are in
``signoff/ptc.toml``, pointed at the base build's views.

The order of the work was this. The census build, the layout of e8ddb91
with release 1.4's flow, was made from an empty build folder and signed
off (``make census``, 9795f80). The census and the goals went into the
specification and ``signoff/ptc.toml`` in 1131c10. Six trial builds of
changed flows ran in scratch folders before that commit, to judge the
changes of section 4 below, and none of their figures entered the goals.
The flow followed in 70ed7ae, a full ``make signoff`` of it gave the
views of 93020bd, and run 15 was made from a clean clone of 93020bd with
an empty build folder.

2 Census Before and After
=========================

The classes of cells that the layout adds are given below for the census
build and for run 15, with their area and their power on the workload
from sign-off's instance table (``make census``).

==========================================  ======  ======  ========  ========  ======  ======
Class                                       Census  Run 15  um2 then  um2 now   mW      mW
                                                                                then    now
==========================================  ======  ======  ========  ========  ======  ======
spare cells                                 736     736     102.03    102.05    0.121   0.121
setup repair in timing-driven placement     1,782   1,906   138.23    145.99    0.590   0.597
port buffers                                291     291     23.97     21.39     0.132   0.126
tie cells                                   140     140     6.12      6.12      0.000   0.000
setup repair at placement                   190     229     13.81     16.01     0.078   0.082
design repair at placement and copies       66      80      6.76      7.52      0.006   0.010
register copies                             488     488     183.11    181.94    0.700   0.699
inverters behind the copies                 646     646     32.35     30.25     0.098   0.096
clock trees and SRAM lead step              698     698     115.98    115.98    3.615   3.623
setup repair at the clock tree stage        169     0       12.99     0.00      0.015   0.000
hold repair at the clock tree stage         329     1,769   31.89     136.26    0.093   0.043
design repair on global routes              11      17      0.90      1.43      0.000   0.000
hold repair on global routes                5,664   1,630   461.05    97.34     0.163   0.039
hold repair in the ECO round                492     310     35.95     18.08     0.033   0.009
**new cells**                               11,702  8,940   1,165.16  880.37    5.643   5.444
==========================================  ======  ======  ========  ========  ======  ======

The stages removed 565 and 543 synthesized cells, so the layout added
11,137 cells in the census and 8,397 in run 15, 2,740 fewer. The hold
cells fell from 6,485 to 3,709, the class that the changes aimed at. Of
them 1,685 serve SRAM inputs (3,279 in the census), 844 register to
register paths (848), 551 scan hops (2,266) and 629 other logic (92),
where the delay cells now stand ahead of the gates that feed a padded
pin. The scan hops across clock leaves fell from 4,755 to 963 and carry
527 hold cells, against 2,222. The setup repair at placement and in the
timing-driven placement kept 163 more cells than in the census, because
the later stages took fewer of them out, and the clock tree stage's setup
repair added none.

3 Hold Margins and Their Derivation
===================================

Each margin comes from the census' error of the stage's estimate against
sign-off's extraction on one netlist, at FF, the corner that binds, over
register to register paths, SRAM inputs and scan hops (specification,
section 13.2). Before the ECO round the margin covers the tenth
percentile of the error, and the ECO round's covers the largest error of
its own extraction.

===================  ===========  ===========================================  ======  ======
Stage                Estimate     Error at FF, tenth percentile / largest      Was     Now
===================  ===========  ===========================================  ======  ======
clock tree           placement    -1.9 / -6.5 ps registers, +0.6 / -9.0 SRAM,  20 SS   2
                                  -1.4 / -5.6 scan
global routing       routes       -3.5 / -5.5 registers, -3.2 / -9.2 SRAM,     10      4
                                  -1.7 / -8.6 scan
ECO round            extraction   -1.1 / -2.0 registers, -3.2 / -5.5 SRAM,     5       6
                                  -1.0 / -2.8 scan
===================  ===========  ===========================================  ======  ======

The SRAM inputs carry 5 ps more at the clock tree stage and 6 ps more on
global routes, over the 4.5 and 5.6 ps of lead that an SRAM lost from
those stages to sign-off at FF. In ``func`` and ``shift`` mode the errors
are the same within 1.5 ps, and at SS no group came within 20 ps of
failing, so one margin a stage serves both modes and corners. The final
layout's worst hold at FF is +10.4 ps, on a scan hop, with the SRAM
inputs at +20.8 ps.

4 Goals Against the Figures
===========================

The goals were derived from the census before the release build
(specification, section 13.3). Sign-off's goals check passed in run 15.

=========================  ========  ========  ========  ========
Figure                     Floor     Goal      Census    Run 15
=========================  ========  ========  ========  ========
cells added                11,378    9,750     11,137    8,397
cell area (um2)            -         7,960     8,029.3   7,719.7
power on the workload      30.42 mW  30.40 mW  30.364    30.097
=========================  ========  ========  ========  ========

The goals counted 1,851 cells from the scan hops and the hold chains. Run
15 added 2,740 fewer than the census. The goals counted no saving from
the margins, nor from delay cells at single endpoints, where a trial on
one placement gave 3,713 hold cells with the delay cells against 5,174
without them.

5 Leads, Skew and Hold at FF
============================

The figures below come from the own skew check and sign-off's slack check
of release 1.4 (run 14) and run 15.

=====================================  ====================  ====================
Figure                                 Release 1.4 (run 14)  Release 1.5 (run 15)
=====================================  ====================  ====================
SRAM clock leads at SS                 11.6 to 19.7 ps       13.0 to 19.3 ps
SRAM clock leads at FF                 4.6 to 6.3 ps         3.2 to 12.1 ps
Clock skew at SS / FF                  38.0 / 24.2 ps        34.2 / 26.0 ps
Hold at FF, worst                      +7.2 ps, mesh macro   +10.4 ps, scan hop
                                       0 write data          into ring bank 3
Hold at FF, SRAM pins                  +7.2 ps               +20.8 ps
Hold at SS                             +33.0 ps              +31.4 ps
=====================================  ====================  ====================

No SRAM was behind the register mean after the tree, and none led by
more than the restoring limit, so the clock tree stage restored no
spacer. The ECO round changed two SRAM clock paths, each with a spacer
ahead of its gate. The range of the leads at FF is wider than before
because the mesh macros now lead by 11.1 and 12.1 ps there (19.2 and
19.3 ps at SS, inside the window).

6 Register Copies and the Comparison
====================================

The clone stage copied 209 registers into 488 copies (``runs/clones.rst``,
which lists each copy with its slack before and after), and no register
of the final layout drives more than 24 loads. ``scripts/retimed_list.py``
wrote the register comparison's list from that copy list at the clone
stage, and ``make retimed-check`` found the list, the copy list and the
final DEF's 488 copies equal. The check failed as it should on a copy of
the configuration with ``u_filter.valid_q`` left off, and on one with a
register that is not copied. Sign-off's rtl check passed, with 831 of
31,336 compare points resting on random cycles.

7 Release Run
=============

Run 15 was made from a clean clone of 93020bd with an empty build folder
under ``/var/cache``.

=====================================================  ========  =========================================
Step                                                   Time      Result
=====================================================  ========  =========================================
``make signoff``, the flow to GDS, views and checks    37 min    SIGNOFF PASS, 29 checks; every own check
\                                                                passed
``make readback``                                      9 min     passed; model arcs 0.17 to 1.07 ps
                                                                 pessimistic, none optimistic
``signoff run signoff/ptc.toml --release``             26 min    SIGNOFF PASS, 30 checks, record 19 of 19
=====================================================  ========  =========================================

The final DEF's MD5 is d8f31eb92085311294ca9da0f0a5e1fc, the same as that
of the build that wrote the views, and the clone's ``views/``,
``signoff/ptc.toml``, ``runs/clones.rst`` and ``runs/signoff.csv`` were
unchanged after the run. A few lines of the release run's report follow.

::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 831 of 31336 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed
            cells_added 8397 (at most 9750)
            cell_area_um2 7719.7 (at most 7960)
            power_mw 30.097 (at most 30.4)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ptc: 30 passed; not applicable: frozen, antenna, levels, faults

After the run, ``make readback`` was run on a copy of the views with the
hold arcs of ``apb_psel`` (``ptc_ss.lib``) and ``scan_in[2]``
(``ptc_shift_ss.lib``) each lowered by 20 ps, on run 15's build. It
failed, as it should, in the ``func`` SS and ``shift`` SS model steps
(20.0 and 20.2 ps optimistic) and passed the rest.

The own checks of ``make signoff`` gave the figures below.

::

    scan order by leaf: leaf crossings 4755 -> 963, scan wire 32142 -> 28551 um
    clk tree skew 34.2 ps (bound 44.7 ps)                       SS
    clk tree skew 26.0 ps (bound 44.7 ps)                       FF
    longest chain 634, mean 608.1, 4.3% above the mean, limit 638
    scan shift: 219092 passed, 0 failed
    9734 registers, 0 with more than 24 loads
    spares used: 0, unused: 736
    largest distance: 29.65 um, limit 30.0 um
    retimed list: PASS

8 Before and After
==================

The figures of release 1.4 (run 14) and release 1.5 (run 15) are compared
below.

==========================  ================  ================
Figure                      Release 1.4       Release 1.5
==========================  ================  ================
Synthesized cells           43,225            42,462
Placed cells                56,671            50,859
Cells added by the layout   13,446            8,397
Cell area                   8,276.5 um2       7,719.7 um2
Power on the workload       30.54 mW          30.10 mW
Setup at SS, func           +38.5 ps          +30.2 ps
Setup at SS, shift          +5.982 ns         +5.988 ns
Hold at SS / FF             +33.0 / +7.2 ps   +31.4 / +10.4 ps
SRAM pins, setup / hold     +258.1 / +7.2 ps  +210.2 / +20.8 ps
Utilization                 54.5%             53.6%
SLVT share of cells         5.0%              8.5%
Static drop, VDD / VSS      0.18% / 0.14%     0.09% / 0.10%
Wire length                 562,470 um        546,454 um
Stage balance, largest      135.3 ps          98.1 ps
Longest chain over mean     4.3%              4.3%
Spare cells used            26 of 736         0 of 736
==========================  ================  ================

Setup at SS is 8.3 ps under release 1.4's. The census, the folded
sources with release 1.4's flow, gave +32.4 ps, so the new base took
6.1 ps and the changed flow as a whole 2.2 ps. In the trials the delay
cells cost 11 ps against buffers alone on one placement with the other
changes in (specification, section 13.4). The SLVT share
rose from 5.0% to 8.5% and stays far under the 25% limit.

9 What Failed on the Way
========================

- A trial with the router's crosstalk cures turned off, through a tool
  setting, read setup at placement 6.5 ps worse and missed setup by
  0.7 ps after detailed routing, where the same flow with the cures on
  met it by 22.6 ps. The setting was dropped.
- The router's power recovery after the setup repair of the clock tree
  stage changed no cell in a trial, and was dropped.
- The first trials repaired hold with the delay cells and derived
  margins but without the leaf order of the scan chains, and the clock
  tree stage added 2,832 and 2,849 hold cells. The census then showed the
  2,222 hold cells on hops across leaves, and on the same placement the
  leaf order cut the stage's hold cells from 2,849 to 1,968.
- The hold margin of the SRAM inputs was first read from the functional
  constraints alone. The shift constraints give the SRAM clock pins the
  same 20 ps of hold uncertainty, and the flow now adds the margin to that
  value in both modes.
- The first ``make census`` passed its reading names with empty entries
  between them, and the report stopped on them. It also stops on a
  missing reading, as it did on a folder with one file taken out.
- The full ``make signoff`` that wrote the views failed sign-off's rebuilt
  check, since ``views/`` then held release 1.4's views. The views were
  committed from that build before run 15.
