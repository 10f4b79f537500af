.. ==========================================================================
.. 010_release.rst   Release 1.0.1 run: views respun on the release 1.0 layout
.. ==========================================================================

=========================
Run 10: Release 1.0.1
=========================

1 What Changed
==============

Release 1.0.1 writes the hand-off views of the release 1.0 layout again,
so that the top uses them as it uses any hard macro. The RTL, the block's
own constraints and the layout flow are those of release 1.0. Three items
of the hand-off changed:

- The timing models carry the block's derates of 5%, late and early, on
  every arc. The router's model writer derates only the setup and hold
  arcs, so ``flow/views.tcl`` multiplies the delay tables of the late
  arcs and of ``max_clock_tree_path`` by 1.05 and those of the early arcs
  and of ``min_clock_tree_path`` by 0.95. The top puts no derate on the
  ``ptc`` cell.
- The read-back miss of release 1.0 on ``apb_pready`` (1.1 ps optimistic
  at FF) came from the read-back itself: it kept one path for each pin
  sequence to an output, and a model gives both edges of an output one
  pin sequence, so it set the model's falling edge against the flat
  rising edge. The read-back now takes every port figure for each edge on
  its own. Both edges of the model were pessimistic (222.071 against
  222.243 ps rising, 223.343 against 223.407 ps falling), so no guard band
  was added and the tolerances stayed at 1.0 ps optimistic and 18 ps
  pessimistic.
- ``ptc_shift.sdc`` holds the scan enable at the scan flops' SE pins and
  leaves the ``scan_en`` port free. Held at the port, it held the clock
  gates' test enable at 1, which meets the condition of the kit's
  falling-only GCLK arc, so that a timer with the kit's Liberty passed no
  rising edge through the gates and left 4,195 registers untimed. Models
  of ``shift`` mode at SS and FF, ``ptc_shift_ss.lib`` and
  ``ptc_shift_ff.lib``, were added, and the read-back counts untimed
  registers in every mode and corner.

The integration notes (sections 2, 8, 9 and 10) give each item in full.

2 Release Run
=============

Release 1.0.1 was made from a clean clone of commit 3f4d870 with an empty
build folder, on 12 cores. The three steps and their results are given
below.

==============================================  ============  ==============================
Step                                            Time          Result
==============================================  ============  ==============================
``make signoff SIGNOFF_CORES=12``               38 minutes    SIGNOFF PASS, 29 checks, every
                                                              own check passed
``make readback``                               12 minutes    passed: abstract, constraints,
                                                              untimed registers, four models
``signoff run signoff/ptc.toml --release``      31.5 minutes  SIGNOFF PASS, 30 checks
==============================================  ============  ==============================

``make signoff`` built the block from RTL through the ECO round and the
views, then ran the whole sign-off (27 minutes of it) and the own checks.
The release run found the pending list empty, so nothing was open, and
its record check found every figure of ``runs/signoff.csv`` again. The
final DEF equals that of release 1.0 (run 9) and of run 8 to the
byte (MD5 6107ae97189c26b6f0c9e87157d23f75), so the layout is unchanged.
The rebuilt check held all nine kept views, the two shift models among
them, to the views just built. The clone was left without a change, so
``runs/signoff.csv`` holds the figures of run 8 again. These lines are
taken from the runs:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  slack        42 of 42 items passed, 294 s
   PASS  drc          3 of 3 items passed, 1616 s
   figures: ... synth_cells=42745 die_area_um2=61208 ... power_mw=60.056 period_ns=0.893
   setup_slack_ns=0.027849 hold_slack_ns=0.010032 timed_endpoints=42720 exceptions=20
   SIGNOFF PASS ptc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   release run:
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  drc          3 of 3 items passed, 1876 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptc: 30 passed; not applicable: frozen, antenna, levels, faults

Frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), levels (no macro is a netlist) and faults (no project
fault is listed) had nothing to judge, in both sign-off runs.

A first release run, on commit e272e89, failed the rebuilt check at the
start of its sign-off: the views commit before it had taken only the
views' README, so the committed ``func`` models were still those of
release 1.0 and the shift models were missing. It was stopped, the views
were committed with ``make views-commit`` (3f4d870), and the release was
run again from a new clone with an empty build folder.

Release 1.0.1 is named by its commit, 3f4d870. Releases are named by
commit only; the repository holds no tag.

3 Read-back
===========

``make readback`` of run 10 read the views of the release build. Its
tables equal, file for file, those of the read-back on the views written
from the release 1.0 database before the release commit, which the
integration notes give (section 9). The tables before (release 1.0, run 9)
and after (release 1.0.1, run 10) are given below.

Constraints: own and hand-off constraints gave equal slack to 1 fs in all
8 cases of mode and corner in both runs. The ``shift`` cases compared 605
figures in run 9 and 633 in run 10, where the own constraints are read
with the clock gates as sign-off reads them and the hand-off file with the
kit's Liberty, and the registers behind the clock gates have paths in
both.

Untimed registers, counted in run 10 only, in each of the 8 sessions of
each side: none. Two registers (the first stages of the reset
synchronizers) have no hold check because the constraints release their
reset ports from hold, and are counted apart. With the ``shift``
constraints of release 1.0, 4,195 registers were untimed at SS and at FF
(read-back on a damaged copy of the views).

Models, largest difference of each kind (model minus flat, ps), and the
most optimistic arc. Run 9 derated the ``ptc`` cell by 5% at the top and
compared one path per pin sequence; run 10 sets no derate at the top and
compares each edge. Run 9 had no shift models.

=============  ========  ========  ========  ========  ========  ========
Figure         1.0 SS    1.0 FF    func SS   func FF   shift SS  shift FF
=============  ========  ========  ========  ========  ========  ========
compared            583       583     1,158     1,158     1,254     1,254
setup           +10.809    +5.215   +11.483    +5.459   +11.483    +5.460
hold             +8.630    +3.702   +15.544    +9.347   +15.544    +9.347
late             +2.518    +3.018    +6.530    +3.018    +5.690    +2.620
early           -12.532    -8.375   -16.333    -8.375    -6.698    -3.744
reset arcs       +5.993    +2.892    +5.993    +2.892    +6.217    +2.989
insertion        -0.107    -0.066    -0.107    -0.066    -0.107    -0.066
optimistic        0.216     1.100     0.216     0.203     0.218     0.203
verdict          pass      FAIL      pass      pass      pass      pass
=============  ========  ========  ========  ========  ========  ========

The larger setup, hold and early differences of run 10 come from the
figures taken for each edge: run 9 kept one edge of each input and output,
run 10 keeps both, and the worst edge now counts. All are pessimistic.
Each new comparison was seen to fail on a damaged copy of the views
(integration notes, section 9.4).

4 Open
======

Nothing that the issue of this release asked for is open: both corners'
models of both modes pass the read-back with no arc optimistic beyond
1.0 ps (0.22 ps at most), no register is untimed in either mode with the
hand-off files, the top needs no derate on the ``ptc`` cell, and the
layout is unchanged.

Open or estimated as in release 1.0: the DRC deck ran on 126 of 630
windows; power and IR drop rest on the SRAMs' typical views and the
specification's macro power, and the SRAM pin margins on the kit's flops.
The models carry up to 16.3 ps of pessimism on the early arcs of the
ready outputs, from the writer's timing of gate inputs that carry one
signal (integration notes, section 9.3). At-speed capture is not timed as
a mode of its own, and has no model.
