.. ==========================================================================
.. runs.rst   Table of the ptc layout runs
.. ==========================================================================

=============
Runs of ptc
=============

1 Runs
======

Every run of the flow that decided something is listed below, with the
commit that it was made from. Setup and hold are at SS (0.63 V, 100 C)
with 5% OCV, 27 ps setup and 8 ps hold uncertainty. Before the clock tree
the clocks are ideal. Area is the placed standard-cell area with taps,
without the macros' 23,748 um2. Setup is at the 90 Hz grade's 893 ps
unless the stage names another period. Run 16c is release 1.5's layout
timed at the 96 Hz grade's 837 ps (specification, section 14.2), and run
16 gives setup at 893 ps and at 837 ps, as do runs 17a and 17. Run 17a
is a new layout of release 1.7's RTL, which was not released, and run 17
release 1.6's layout with release 1.7's change (specification, section
15).

=====  =======  ==========  ============  =======  ========  ========  =====  ==========  ==============================
Run    Commit   Stage       WNS ps        TNS ps   Hold ps   Overflow  DRC    Area um2    Record
=====  =======  ==========  ============  =======  ========  ========  =====  ==========  ==============================
1      99fbf3e  synthesis   11.6 (est.)   0        n/a       n/a       n/a    5,893       ``001_first_synthesis.rst``
2      99fbf3e  placement   23.0          0        -6.2      n/a       n/a    7,017       ``002_trial_placement.rst``
3      68eaf9a  clock tree  23.8          0        20.8      n/a       n/a    n/a         ``003_clock_tree.rst``
4      68eaf9a  ECO, GDS    18.6          0        10.9 FF   0         4      n/a         ``004_route.rst``
5      40cc2d4  sign-off    18.9          0        11.3 FF   0         4+1    7,662       ``005_signoff.rst``
6      f9a0d37  views       38.6          0        12.0 FF   0         0      7,560       ``006_layout_fixes.rst``
7      9a3c499  sign-off    25.4          0        4.3 FF    0         0      7,828       ``007_signoff.rst``
8      25edcd4  sign-off    27.8          0        10.0 FF   0         0      7,941       ``008_closure.rst``
9      16580b3  release     27.8          0        10.0 FF   0         0      7,941       ``009_release.rst``
10     3f4d870  release     27.8          0        10.0 FF   0         0      7,941       ``010_release.rst``
11     053da01  release     27.8          0        8.1 FF    0         0      7,997       ``011_release.rst``
12     454c028  release     35.7          0        10.6 FF   0         0      8,033       ``012_release.rst``
13     3210a94  release     38.5          0        7.2 FF    0         0      8,276       ``013_release.rst``
14     91e79dd  release     38.5          0        7.2 FF    0         0      8,276       ``014_release.rst``
15c    e8ddb91  census      32.4          0        10.0 FF   0         0      8,029       ``015_release.rst``
15     93020bd  release     30.2          0        10.4 FF   0         0      7,720       ``015_release.rst``
16c    93020bd  837 ps      -25.8         -904     10.4 FF   0         0      7,720       ``016_release.rst``
16     d33ccd5  release     99.2 / 43.2   0        9.8 FF    0         0      7,792       ``016_release.rst``
17a    510f878  sign-off    91.8 / -      0        9.9 FF    0         0      7,895       ``017_release.rst``
17     8d088f0  release     95.6 / 39.6   0        9.8 FF    0         0      7,792       ``017_release.rst``
=====  =======  ==========  ============  =======  ========  ========  =====  ==========  ==============================
