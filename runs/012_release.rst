.. ==========================================================================
.. 012_release.rst   Release 1.2 run: SRAM clock gating on a new base
.. ==========================================================================

=========================
Run 12: Release 1.2
=========================

1 What Changed
==============

Release 1.2 gates the clock of each SRAM macro with its access. In release
1.1 the ten macros were clocked in every cycle, and their clock pins drew
30.12 mW of the 60.10 mW on the workload (run 11). Each SRAM wrapper now
gates its macro's clock with the block's clock gate, enabled by the net
that drives the macro's chip enable, with ``scan_en`` as test enable
(specification, section 10.1). The gate drives the SRAM's own clock
buffer, which the clock tree stage builds behind its spacer as before, so
the macro pin keeps its lead on the register mean (design review, G1 and
G2). A clock gate changes the tree that release 1.1 froze, so release 1.2
is a new base built from RTL to GDS, with the outline, macro plan, pins,
pin order, power grid and floorplan unchanged.

Release 1.1's ``FALLBACK`` change was first folded into the sources (its
patch applied to the RTL, reference model, testbench, cases and unit
benches), with the testbench locked beforehand. Every case regenerated
byte-identical, and the twelve bench runs, coverage and mutants stayed as
they were. The ECO stage, its configuration and patch left the tree, and
commit 053da01 holds them.

The flow changed in three places on the way (section 5): the clock tree
stage restores a spacer ahead of the gate, the ECO round moves a chain's
head off a synchronizer, and the timing models are written with a gate's
inputs timed one at a time.

2 Power
=======

The specification derived the power on the workload before the first
build (section 10.2): 30.47 mW, with a goal of at most 32.05 mW in
``signoff/ptc.toml``. The access cycles of each macro on the workload came
from the SRAM clock testbench on the gated RTL, 27,791 cycles of ``clk``
in 24,817.4 ns. They are given below as a share of the cycles.

===========  =============  =======
Macro        Access cycles  Share
===========  =============  =======
Ring 0, 0    560            2.02%
Ring 0, 1    530            1.91%
Ring 1, 0    563            2.03%
Ring 1, 1    527            1.90%
Ring 2, 0    664            2.39%
Ring 2, 1    331            1.19%
Ring 3, 0    667            2.40%
Ring 3, 1    328            1.18%
Mesh 0       0              0.00%
Mesh 1       352            1.27%
===========  =============  =======

The estimate and sign-off's figure of run 12 are split below. The SRAMs'
part of the estimate holds their fixed power, leakage, pin switching and
the clock power of their access cycles, and the rest is run 11's figure
for the logic outside them.

========================  ==========  ==========  =========================
Part                      Estimate    Run 12      Run 11
========================  ==========  ==========  =========================
SRAMs                     14.69 mW    14.61 mW    44.33 mW
Registers                             8.00 mW     7.98 mW
Other logic                           4.11 mW     3.96 mW
Clock trees                           3.58 mW     3.84 mW
Logic outside the SRAMs   15.78 mW    15.69 mW    15.77 mW
**Total**                 30.47 mW    30.30 mW    60.10 mW
Leakage, in the above                 1.36 mW     1.32 mW
========================  ==========  ==========  =========================

The SRAMs' internal power fell from 30.13 mW to 0.50 mW, which equals the
estimate of their clock (0.49 mW) and data pins (0.01 mW). Their
switching power fell from 0.10 mW to 0.02 mW, since the net into each
clock pin now toggles only in access cycles, which the estimate left
uncounted. The SRAM clock buffers behind the gates drew 0.28 mW in run 11
and 0.005 mW in run 12, since they toggle only in access cycles too, and
the clock trees as a whole draw 0.26 mW less. The 22 clock gates draw
0.010 mW, against 0.006 mW for the twelve of run 11. The goal held.

3 Release Run
=============

Release 1.2 was made from a clean clone of commit 454c028 with an empty build
folder, on 12 cores. The steps and their results are given below. The
read-back and the release sign-off ran side by side.

==================================================  ============  ==============================
Step                                                Time          Result
==================================================  ============  ==============================
``make signoff SIGNOFF_CORES=12``                   42 minutes    SIGNOFF OPEN, 28 checks passed,
                                                                  the register comparison open as
                                                                  listed; every own check and the
                                                                  synthesized netlist's proof
                                                                  passed
``make readback``                                   12 minutes    passed: abstract, constraints,
                                                                  no register untimed, four
                                                                  models
``signoff run signoff/ptc.toml --release``          36 minutes    SIGNOFF FAIL: 29 checks passed,
                                                                  the open register comparison
                                                                  failed, record 18 of 18
==================================================  ============  ==============================

The final DEF of run 12 (MD5 0559e1ca6167801dbc5946dbfbabe5a2) equals
that of the build from which the views were committed, the nine kept
views equal the committed ones, and run 12's sign-off figures and
read-back tables equal that build's, figure for figure and file for file.
``runs/signoff.csv`` and ``runs/clones.rst`` came out as committed. These
lines are taken from the runs:

.. code-block:: text

   make signoff:
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  power        4 of 4 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1826 s
   OPEN  rtl          5 of 6 items passed, 1834 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN ptc (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   PASS sram_clocks
   PASS scan shift: 9637 flops in 16 chains, longest 628
   Verdict: EQUIVALENT (exit 0)   (make synth-equivalence)

   make readback:
   PASS readback slack: the hand-off constraints time the block as its own do, and no register is untimed
   most pessimistic arc   +1.107 ps
   PASS readback func SS: no figure missing, optimistic by over 1.0 ps or pessimistic by over 18.0 ps

   release run:
   FAIL  rtl          5 of 6 items passed, 2184 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ptc (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

Frozen (nothing is frozen), antenna (the kit has no antenna rules),
levels (no macro is a netlist) and faults (no project fault is listed) had
nothing to judge. The goals held the power to 32.05 mW (30.30 mW), the
latency to 32 cycles, the throughput to one pixel a cycle and the die to
61,210 um2. The release run read the one pending row, so its verdict is a
failure, and release 1.2 is not signed off under ``--release``.

Release 1.2 is named by its commit, 454c028.

4 Before and After
==================

The figures of release 1.1 (run 11, the ECO's layout) and of release 1.2
(run 12) are given below. Slacks are sign-off's, SRAM pin margins those of
``make macro-paths`` on sign-off's parasitics, skew and chain lengths the
own checks', and power the workload's at TT.

==========================  ================  ================
Figure                      Release 1.1       Release 1.2
==========================  ================  ================
Synthesized cells           42,944            43,225
Placed cells                53,744            53,867
Cell area                   7,996.9 um2       8,032.9 um2
Utilization                 54.05%            54.11%
Setup, func, SS             +27.8 ps          +35.7 ps
Setup, func, FF             +307.1 ps         +302.3 ps
Hold, func, SS              +28.8 ps          +31.2 ps
Hold, func, FF              +8.1 ps           +10.6 ps
Setup, shift, SS            +5.755 ns         +6.045 ns
SRAM pins, setup at SS      +232.8 ps         +233.0 ps
SRAM pins, hold at FF       +16.5 ps          +17.1 ps
Clock skew, SS / FF         37.9 / 27.5 ps    42.4 / 28.8 ps
Scan chains, pclk           426, 426          426, 426
Scan chains, clk            627 to 628        621 to 628
Longest chain over mean     4.3%              4.3%
SLVT share of cells         4.3%              10.1%
Power                       60.10 mW          30.30 mW
Static drop, VDD / VSS      0.14% / 0.13%     0.14% / 0.13%
==========================  ================  ================

The skew at SS grew to 42.4 ps of its 44.7 ps bound. Its ends are the
SRAM of ring bank 2, macro 1, which leads the register mean by 27.1 ps,
and a held-word register of the same bank at 345.2 ps. The SLVT share
rose because the new base was repaired from the start with every
threshold voltage, where release 1.1's ECO kept the released cells.

5 On the Way
============

The rounds below came before the release run.

- The first layout of the gated RTL met timing, and its sign-off passed 28
  checks and failed the register comparison with the RTL (2,009 of 9,443
  registers unmatched, none of the 491 copies paired). The same check
  passed on the floorplan's and the placement's netlists of that build,
  and failed on its copy stage's, so it is the copies together with the
  gated SRAM clocks that the check cannot pair. Release 1.1's final
  netlist, with copies and without the gates, passes it with the same
  command, and a trial with four times the tools' time-outs
  (``patience = 4``) failed as before. The item is listed as a 'tool:' row in ``signoff/pending``,
  and the equivalence check of the synthesized netlist against the RTL
  (``make synth-equivalence``) stands in, with sign-off's own comparison
  of the final netlist with the synthesized one.
- The read-back of that layout failed twice. Chain 0 started on a
  synchronizer's first stage (``u_core_sync.first_stage[5]``), which then
  had no hold check in func mode, and the SS models' hold arcs of eight
  ``apb_paddr`` bits were 32 ps more pessimistic than flat timing. The
  router had timed the inputs of a gate that carry one signal as
  switching together, which the sign-off timer does not. The models are
  now written with inputs timed one at a time, and the largest difference
  became 1.1 ps.
- Moving the chain head at stitching changed a few scan nets ahead of the
  placement repair and moved the whole layout, which then missed setup by
  43 ps at global routing (``u_filter.horizontal_q[11]``). The rule moved
  to the ECO round on the routed database, which put
  ``u_apb_regs.clear_mask[2]`` at the head of chain 0 and left the rest
  of the layout as before the change.
- The first clock tree restored one spacer, ahead of its gate's clock pin
  (ring bank 1, macro 0, which was 22.5 ps ahead on placement
  estimates and came out 3.1 ps behind the mean on the final layout).

6 Open
======

Sign-off's register comparison of the final netlist with the RTL stays
open as a fault of the command (``signoff/pending``), with the proof of the
synthesized netlist standing in. Everything else that this release asked
for is met.

Open or estimated as in release 1.1: the DRC deck ran on 126 of 630
windows; power and IR drop rest on the SRAMs' typical views and the
specification's macro power, and the SRAM pin margins on the kit's flops.
At-speed capture is not timed as a mode of its own and has no model. One
mutant of the blend's reset tree survives, as before. The damaged views of
the read-back's own tests were not made again from release 1.2's views.
Release 1.1's pessimism of up to 16.3 ps on the ready outputs' early arcs
is gone with the new model settings.
