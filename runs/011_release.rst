.. ==========================================================================
.. 011_release.rst   Release 1.1 run: FALLBACK colour by ECO
.. ==========================================================================

=========================
Run 11: Release 1.1
=========================

1 What Changed
==============

Release 1.1 adds the ``FALLBACK`` colour: an enabled pixel that finds no
valid camera row takes a programmable colour as its camera sample in
place of 0 (specification, section 9). It is an engineering change order
on the final layout of release 1.0.1, whose RTL, constraints and flow stay
frozen, so ``make`` still builds that layout. The change stands in three
places:

- ``eco/fallback.patch`` changes a copy of the sources in
  ``build/fallback/src``: the RTL (30 staged and 30 active bits with reset
  leaves of their own, the empty-band bit carried from stage 12 to the
  camera register, the camera register written as its release 1.0 value
  OR the colour), the reference model, the testbench run ``fallback`` and
  the unit benches. The copy is synthesized with the base's settings as
  the reference for equivalence.
- ``flow/fallback.tcl`` changes the released database (section 2).
- ``signoff/ptc_fallback.toml`` (``ptc-fallback``) signs off the ECO's
  layout with the locked limits, a ``[frozen]`` table on the released DEF,
  and goals of at most 746 added cells and no moved cell, twice the
  specification's estimate of 373 cells (section 9.4), set before the
  first ECO run.

2 ECO
=====

The ECO stage reads the released database and removes the fill. It adds
the new registers and their gates by name, finding every existing net by
query from the registers and ports that it connects to, and patches 62
registers at their D pins: the 30 camera bits and the 30 read data bits
take an OR gate on the old next state, the write decision an OR and
``apb_pslverr`` an AND with the complement of an accepted access at
0x02C. No gate was left driving nothing, so the sweep removed none. The
new flops become scan flops before placement, and the new cells are
legalized with every start cell locked. Each new flop then joins the leaf
net of the nearest register on its reference register's clock branch (the
active bits behind the active set's clock gate) and goes into the
shortest chain of its clock, between the two neighbours that add the
least wire. Repair runs with every start cell and every unchanged start
net held, so it sizes and buffers only the new logic, and the changed
nets are rerouted incrementally before the stage fills the layout again.

The OR gate at the camera register adds a gate delay to the vertical
pass, whose setup slack at SS was 76 ps. The gate and the two gate levels
of the old cone before it take SLVT in place (106 start cells and 60 new
ones), which keeps their footprints.

The counts of the ECO stage and of the frozen check are given below.

=====================================  ========  =========================
Figure                                 ECO log   Sign-off ``frozen``
=====================================  ========  =========================
Cells added                            438       438
  of them registers                    70
  of them the ECO's gates              269
  of them repair buffers (setup,       99
  slew, hold)
Cells removed                          0         0
Cells resized (SLVT in place)          106       106
Cells moved                            0         0
Nets rerouted                          812       902
=====================================  ========  =========================

The frozen check counts 902 nets whose wires differ from the released
layout's, 90 more than the ECO stage took up and routed again. The
detailed router also moves wires of nets beside the ones that it routes,
which would account for them, but they were not traced one by one. The
estimate of the specification, section 9.4, counted 339 cells before
repair and 373 with it. The ECO added the 339 cells of logic and
registers as counted, and 99 from repair (72 in setup repair, 16 in the
slew repair and 11 for hold).

3 Release Run
=============

Release 1.1 was made from a clean clone of commit 053da01 with an empty
build folder, on 12 cores. The steps and their results are given below.
The read-back and the release sign-off ran side by side.

==================================================  ============  ==============================
Step                                                Time          Result
==================================================  ============  ==============================
``make signoff SIGNOFF_CORES=12``                   57 minutes    released layout: SIGNOFF PASS,
                                                                  28 checks; ECO's layout:
                                                                  SIGNOFF PASS, 30 checks; every
                                                                  own check passed on both, the
                                                                  chain order on the ECO's
``make readback``                                   11 minutes    passed: abstract, constraints,
                                                                  no register untimed, four
                                                                  models
``signoff run`` of ``ptc_fallback.toml``            31 minutes    SIGNOFF PASS, 31 checks
with ``--release``
==================================================  ============  ==============================

``make signoff`` rebuilt the released layout first. Its final DEF equals
that of release 1.0.1 (run 10), release 1.0 (run 9) and run 8 to the byte
(MD5 6107ae97189c26b6f0c9e87157d23f75), so the frozen base is unchanged,
and its sign-off passed with nothing to freeze and no view to hold. The
ECO's final DEF (MD5 63103cf1a8a02f0ed5ad00436eea7e39) equals that of the
build from which the views were committed, the nine kept views equal the
committed ones, and the read-back tables equal those of the integration
notes file for file. These lines are taken from the runs:

.. code-block:: text

   make signoff, released layout:
   SIGNOFF PASS ptc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make signoff, ECO's layout:
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  slack        42 of 42 items passed, 236 s
   PASS  frozen       7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=42944 ... cell_area_um2=7996.9 ... power_mw=60.099
   setup_slack_ns=0.027847 hold_slack_ns=0.008069 timed_endpoints=43000
   SIGNOFF PASS ptc-fallback: 30 passed; not applicable: antenna, levels, faults, record
   PASS chain order: 70 registers added to 16 chains

   release run:
   PASS  frozen       7 of 7 items passed, 406 s
           note: clock_tree: frozen.except allows 70 changes
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptc-fallback: 31 passed; not applicable: antenna, levels, faults

Antenna (the kit has no antenna rules), levels (no macro is a netlist)
and faults (no project fault is listed) had nothing to judge. The frozen
check found no change to the ports, pins, pin order, outline or
placement of the released layout, and no change to its clock tree but
the 70 new sinks that ``except`` names. The goals held the added cells to
746 (438 added) and the moved cells to 0. The release run found the
pending list empty. The clone's ``runs/signoff.csv`` took run 11's
figures, which are committed with this record.

Release 1.1 is named by its commit, 053da01.

4 Before and After
==================

The figures of release 1.0.1 (run 10, equal to run 8) and of release 1.1
(run 11) are given below. Slacks are sign-off's, skew and chain lengths
the own checks', and power the workload's at TT.

==========================  ================  ================
Figure                      Release 1.0.1     Release 1.1
==========================  ================  ================
Synthesized cells           42,745            42,944
Placed cells                53,306            53,744
Cell area                   7,940.5 um2       7,996.9 um2
Utilization                 53.95%            54.05%
Setup, func, SS             +27.8 ps          +27.8 ps
Setup, func, FF             +308.1 ps         +307.1 ps
Hold, func, SS              +29.8 ps          +28.8 ps
Hold, func, FF              +10.0 ps          +8.1 ps
Setup, shift, SS            +5.875 ns         +5.755 ns
Clock skew, SS / FF         35.2 / 26.9 ps    37.9 / 27.5 ps
Scan chains, pclk           409, 409          426, 426
Scan chains, clk            622 to 625        627 to 628
Longest chain over mean     4.6%              4.3%
Power                       60.06 mW          60.10 mW
Static drop, VDD / VSS      0.14% / 0.13%     0.14% / 0.13%
==========================  ================  ================

The worst hold at FF moved to a path that the ECO adds, from the input
``apb_pwdata[25]`` to ``u_apb_regs.staged_flat[717]``: the bits 25 to 29
of the write data had no load in release 1.0, so their ports reach the new
staged bits with no input buffer. The skew at SS grew because the largest
arrival is now at ``u_shadow.u_reset_fanout_fallback.reset_out[0]``
(348.6 ps), the new leaf of the active bits, which joined the nearest leaf
net of its branch.

5 On the Way
============

The ECO stage and its sign-off needed the rounds below before the release
run. Each is kept in the commits named.

- The first runs of the stage stopped on three faults of the script: the
  kit's scan flop has more pins than the plain one, so the swap creates
  the scan twin and moves the connections over; clock gates were taken as
  clock neighbours; and setup repair moved one start cell (``_74632_``,
  one site) although it was held, so start cells are locked through the
  repair too (bacb8c7).
- The first sign-off of the ECO's layout (360 cells added) failed five
  checks. Equivalence found 30 camera registers unequal and the RTL check
  2,020 registers: the RTL selected the colour only where the valid bit
  is 0, the layout ORed it in, and the two differ only in states where a
  pixel is both valid and in an empty band, which cannot occur but which a
  register-by-register proof must allow. The camera register's RTL is now
  written as the OR. Setup missed by 22.1 ps at SS at
  ``u_filter.camera[7]``, where the OR gate took 52 ps; SLVT on the gate
  and the two levels before it gave +9 ps and +38 ps in timer trials with
  one and two levels. Crossings found FALLBACK's reset branch missing from
  the APB reset entry, and the views and the record were not yet
  committed (9edda97).
- A trial that freed the changed cones' start cells for repair in their
  own footprints removed two start buffers and gained nothing, and was
  dropped.
- The second sign-off passed with 30 checks, but with +3.6 ps of hold at
  FF, on a scan hop into a new active register. Hold repair now aims at
  the flow's margin of 20 ps, and the worst hold at FF is +8.1 ps
  (3086886).

6 Open
======

Nothing that this release asked for is open. Release 1.1 is signed off
under ``--release`` from a clean clone, the released layout still signs
off with its DEF unchanged, and ``rtl/`` and ``constraints/`` are those
of release 1.0.1.

Open or estimated as in release 1.0.1: the DRC deck ran on 126 of 630
windows; power and IR drop rest on the SRAMs' typical views and the
specification's macro power, and the SRAM pin margins on the kit's flops.
At-speed capture is not timed as a mode of its own and has no model. The
models keep up to 16.3 ps of pessimism on the ready outputs' early arcs.
One mutant of the blend's reset tree survives, as before. The damaged
views of the read-back's own tests were not made again from release
1.1's views.
