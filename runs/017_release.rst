.. ==========================================================================
.. 017_release.rst   Release 1.7 run: short resets, row at vsync, status
.. ==========================================================================

===================
Run 17: Release 1.7
===================

1 What Changed
==============

Release 1.7 mends three faults of release 1.6's function and one of its
constraints (specification, section 15.1). Each fault has a case that
failed on release 1.6's RTL and passes on release 1.7's:

=============================  =========================  =================================================
Fault                          Case                       On release 1.6's RTL
=============================  =========================  =================================================
readies open in a one-edge     bench run ``reset_core``   ``cam_ready 1 mesh_ready 1 in core reset`` at
core reset                                                cycle 11019, and 417 pixels of the lost camera
                                                          frame
``apb_pready`` open in a       control unit bench         ``apb_pready`` from Bp 0010011111, the write done
``presetn`` pulse with no                                 at Bp + 2 and ``TAU_STEP`` read as 0 (12 errors)
``pclk`` edge inside
row at the vsync edge          bench run ``setup_late``   35 pixels of that row, ``STATUS`` 0x08 for 0x18
status of a disabled block     bench run ``commit``       four ``STATUS`` reads of 0x18, 0x18, 0x18 and
                                                          0x10 for 0
=============================  =========================  =================================================

The constraints' fault, ``FALLBACK``'s reset branch missing from the
``presetn`` bound, has no case: sign-off's constrained and exceptions
checks passed before and after it, and section 7.7 of the specification
now counts the branch among the 738 endpoints of that bound.

2 Run 17a: A New Layout
=======================

The changed RTL of commit 510f878 was first taken through release 1.6's
flow from synthesis, in a build of its own (setup +91.8 ps at 893 ps and
hold +9.9 ps at FF; the 837 ps figure was not kept). ``make signoff`` failed the goals check
in both configurations and two own checks:

::

    FAIL  goals        6 of 7 items passed
            fail cells_added: 10588 (at most 9850)
    fault: a net of the scan enable tree drives 65 pins
    fault: stage 8 ends with 242.1 ps of slack, more than 223.25 ps

A rebuild of release 1.6 from its own commit on this machine gave its
final DEF to the byte (MD5 6338158ab289ac6c26f83d484cbfe750), so the
differences come from the RTL's new synthesis, which mapped the
arithmetic anew (42,673 cells against 42,203, 133 fewer full adders and
122 more majority gates among others). The census of both builds gives
the causes.

- Hold cells. The global routing repair padded 3,261 endpoints against
  1,632, before the ECO round sets the SRAM clock leads. 964 cells went to
  the ring's SRAM inputs against 242, most to the write data of the second
  macro of each bank, and ``func`` hold at FF on the global routes started
  at -20.7 ps against -2.4 ps.
- Scan enable. The setup repair of the clock tree stage removed a buffer
  of the scan enable tree, whose largest net went from 48 to 65 pins.
  Release 1.6's stayed at 51.
- Stage 8. Its worst endpoint reads +237.7 ps at 893 ps on sign-off's
  extraction. Release 1.6's reads +138.2 ps only because that endpoint is
  a register copy far from its loads
  (``u_geometry.u_reciprocal.reciprocal[0]$_DFF_P__clone2``).

Run 17a was stopped there, and the change was made on release 1.6's
layout.

3 The Change on Release 1.6's Layout
====================================

``make eco`` builds release 1.6's layout in ``build/release16`` from the
sources that ``eco/release16.patch`` restores, and its final DEF matched
release 1.6's MD5. ``flow/mend.tcl`` then works on its routed database
after the ECO round. Its log reads:

::

    removed _79365_ (NOR2x1_ASAP7_75t_R)
    added mend_cam_ready_hold      AND2x2_ASAP7_75t_R   at 174582 166590
    added mend_mesh_ready_hold     AND2x2_ASAP7_75t_R   at 163188 166590
    added mend_pready_hold         AND2x2_ASAP7_75t_R   at 97740 155250
    added mend_load_vsync          NOR2x1_ASAP7_75t_R   at 132732 119340
    added mend_late_enable         OR2x2_ASAP7_75t_R    at 120798 119340
    added mend_kept_enable         OR2x2_ASAP7_75t_R    at 124794 75330
    mend: 6 cells added, 21 nets touched, 14 wires removed

The detailed routing of the touched nets ended with no violation, and
the legalization moved the six new cells by 1.9 um in all and no other
cell. The router's log excerpt is kept in ``tools/logs/mend.txt``. The first attempt named two status gates as their nets, and
sign-off's parasitics check then reported the nets
``mend_status_late`` and ``mend_status_kept`` as unextracted, in all
three corners; the cells were renamed and the check passed. The first
whole sign-off of the change, in the working build, passed both grades
while comparing the final netlist with the synthesized netlist left by
run 17a, of the RTL before ``ready_seen`` took the port (commit 929cecc),
since ``make eco`` did not then build synthesis. Its equiv and rtl checks
passed on that pair too. A first clean clone, of commit 27342ff, built no
synthesized netlist, which showed the gap, and was stopped. ``make eco``
now synthesizes the current RTL (commit 8d088f0), and run 17 was made from
that commit.

4 Results
=========

The main figures of release 1.6 and release 1.7 are given below, from
sign-off and the own checks of run 16 and run 17.

==========================  ==================  ==================  ==================
Figure                      Release 1.6         Release 1.7,        Release 1.7,
                            (run 16)            893 ps (run 17)     837 ps (run 17)
==========================  ==================  ==================  ==================
setup at SS, ``func``       +99.2 / +43.2 ps    +95.6 ps            +39.6 ps
setup at SS, ``shift``      +6.071 ns           +6.071 ns           +6.071 ns
hold at SS / FF             +27.5 / +9.8 ps     +27.5 / +9.8 ps     +27.5 / +9.8 ps
synthesized cells           42,193              42,663              42,663
placed cells                51,476              51,481              51,481
cells added (goal 9,850)    9,283               8,818               8,818
cell area                   7,791.6 um2         7,792.1 um2         7,792.1 um2
power on the workload       30.415 / 32.419 mW  30.415 mW           32.419 mW
IR drop                     0.20 / 0.21%        0.20%               0.21%
clock skew at SS / FF       30.1 / 18.6 ps      30.2 / 18.7 ps      30.2 / 18.7 ps
SRAM leads at SS / FF       5.2-17.9 / 3.7-5.2  5.2-17.9 / 3.7-5.2  5.2-17.9 / 3.7-5.2
SLVT share of cells         18.3%               18.3%               18.3%
excepted endpoints          5,942               5,948               5,948
==========================  ==================  ==================  ==================

The worst setup path at SS is now the new gate of ``cam_ready``:

::

    Startpoint: u_core_reset_branch.reset_out[3]$_DFF_P_
    Endpoint: cam_ready (output port clocked by clk)
      0.5528 ^ u_core_reset_branch.reset_out[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.6566 ^ mend_cam_ready_hold/Y (AND2x2_ASAP7_75t_R)
      0.7410 ^ cam_ready (out)
      0.0956   slack (MET)

The branch register drives its QN with a slew of 225 ps over the ring's
leaves and the new gate. Sign-off counts the cells added against the
synthesized netlist of release 1.7's RTL, which has 460 cells more than
release 1.6's, so the figure fell by 465 while the layout gained five.
The power and the drop equal release 1.6's to the reported digits.

5 Run 17
========

Run 17 was made from a clean clone of 8d088f0 with an empty build folder.

- ``make signoff`` rebuilt release 1.6's layout in ``build/release16``
  (final DEF MD5 6338158ab289ac6c26f83d484cbfe750, checked), synthesized
  the current RTL, made the change, wrote the views and gave SIGNOFF PASS
  in both configurations (29 checks each, ``record`` not applicable under
  ``--record``), and every own check passed at both grades, in
  40 minutes. Its final DEF equals the working build's (MD5
  9e4c11a4bf5211dc1c7d884985dd8492), and ``runs/signoff.csv`` came out
  unchanged.
- ``make readback`` passed at both grades in 15 minutes, beside the
  release run of the 90 Hz grade.
- ``signoff run signoff/ptc.toml --release`` gave SIGNOFF PASS with 30
  checks and the record 19 of 19 in 11 minutes, and ``signoff run
  signoff/ptc_96hz.toml --release`` the same in 9 minutes.

::

    SIGNOFF PASS ptc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptc_96hz: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks gave: stage balance within 223.25 ps at 893 ps and
209.25 ps at 837 ps on placement estimates, skew and leads as in section
4, spares within 27.73 um of every row point, no register over 24 loads,
16 chains with the shift simulation through 9,677 flops and 217,794
checks passed, capture at SS and FF, the four-state reset check (553
core and 96 APB cycles, no unknown value), the equivalence of the
synthesized netlist with the RTL and the copied-register list against the
copies of the final DEF.

6 What Failed or Stayed Open
============================

- Run 17a (section 2): the flow does not close a new synthesis of the RTL
  on its own, and release 1.6's stage 8 meets the balance at 893 ps only
  through a far register copy.
- ``make stage-timing`` reads ``cam_ready`` at +52.3 ps at 893 ps and
  -3.7 ps at 837 ps, where sign-off gives +95.6 and +39.6 ps. Its session
  loads one corner, and the port budget procedure then picks the
  register nearest the SS mean as the reference, where sign-off, with
  three corners loaded, picks the one nearest the mean at every corner.
  The report's port groups are therefore not sign-off's.
- A ready output can pulse high within the cycle that follows the edge at
  which the synchronizer's output falls and the branch register rises,
  before it settles low. Sign-off times the settled value and the bench
  samples on clock edges; no check looks at the pulse.
- As before: the register comparison rests 839 of 31,133 compare points
  on random cycles; the DRC deck samples 126 of 630 windows; power, IR
  and SRAM timing rest on typical SRAM views; capture at the functional
  periods is not timed as a mode of its own; one mutant survives; the
  read-back's damaged-copy tests were run on release 1.5's views, not on
  release 1.7's.
- ``make census`` was not run on release 1.7; the class counts above come
  from run 17a and the rebuild of release 1.6.
