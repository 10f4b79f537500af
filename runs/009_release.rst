.. ==========================================================================
.. 009_release.rst   Release 1.0 run and read-back of the views
.. ==========================================================================

=======================
Run 9: Release 1.0
=======================

1 Release Run
=============

Release 1.0 was made from a clean clone of commit 16580b3, which holds
the layout flow of run 8, its record and the views of its layout, with an
empty build folder. The three steps and their results are given below.

==============================================  ========  ============  ==============================
Step                                            Cores     Time          Result
==============================================  ========  ============  ==============================
``make signoff SIGNOFF_CORES=12``               12        26.5 minutes  SIGNOFF PASS, 29 checks, every
                                                                        own check passed
``make views``                                  4         nothing to    views already built by
                                                          do            ``make signoff``
``signoff run signoff/ptc.toml --release``      12        18 minutes    SIGNOFF PASS, 30 checks
==============================================  ========  ============  ==============================

The final DEF of the release build equals that of run 8 to the byte, and
the record check found every figure of ``runs/signoff.csv`` again, so the
clone was left without a change. The pending list is empty, so nothing
was open. These lines are taken from the release run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=42745 die_area_um2=61208 ... power_mw=60.056 period_ns=0.893
   setup_slack_ns=0.027849 hold_slack_ns=0.010032 timed_endpoints=42720 exceptions=20
   excepted_endpoints=5684 max_delays_ns=15.893
   SIGNOFF PASS ptc: 30 passed; not applicable: frozen, antenna, levels, faults

Frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), levels (no macro is a netlist) and faults (no project
fault is listed) had nothing to judge. Release 1.0 is named by its
commit, 16580b3; the repository holds no tag for it, although this record
first said that it did.

2 Read-back of the Views
========================

``make readback`` read the views of the release layout as an integrator
reads them: the abstract with the kit's technology LEF in a small top in
R0 and MY, the hand-off constraints against the block's own in a plain
timer session, and each timing model against flat timing on the same
netlist and SPEF, one corner a session. It ran on the build of the
release run. The abstract and the constraints passed. Own and hand-off
constraints gave equal slack to 1 fs in all 8 cases of mode and corner,
and every pin lay on its edge and in its order in both orientations. The
SS model passed, and the FF model failed on one arc, so the run failed::

   failed read-back: model_FF

The earliest change of ``apb_pready`` after ``pclk`` is 223.343 ps in
the FF model against 222.243 ps in flat timing, 1.1 ps optimistic for a
hold check at the top, over the tolerance of 1.0 ps. Every other arc of
both models, 583 figures a corner, was within the tolerance or
pessimistic. The integration notes (section 9) give the tables and ask
the top for 1.1 ps of extra hold margin on the paths that start at
``apb_pready`` at FF. The miss stays listed until the model or its
generator is revised. (Release 1.0.1, run 10, found the cause in the
read-back, which set the model's falling edge against the flat rising
edge; both edges of the model are pessimistic.)

3 Open
======

The read-back miss above. The DRC deck ran on 126 of 630 windows in each
run. Power and IR drop rest on the SRAMs' typical views and the
specification's macro power, and the SRAM pin margins on the kit's flops.
