.. ==========================================================================
.. integration.rst   Hand-off views and integration notes of ptc
.. ==========================================================================

==============================
Barmouth-PTC Integration Notes
==============================

1 Design
========

Barmouth-PTC composites the rendered image of one eye over the passthrough
camera image and returns each pixel exactly 32 cycles of ``clk`` after it
entered. A pixel sampled at ``px_in_*`` at edge n is launched by edge
n + 31 and sampled by the display pipeline at edge n + 32. It is the flat
block ``ptc`` on ASAP7, with eight
``fakeram7_256x256`` and two ``fakeram_256x64`` SRAM macros inside, and the
SoC places one instance per eye. The display pipeline takes the block as a
hard macro. The views of release 1.6 are written from its final layout in
``build/ptc/final`` into ``build/ptc/views/``, and the views that are
small enough are also kept in ``views/`` under version control.

The behaviour is given in the specification, Barmouth-PTC Passthrough
Compositor, and the ports and handshakes in Barmouth-PTC Port Interface.

Release 1.6 adds a speed grade for a panel that runs at 96 Hz, with a
``clk`` period of 837 ps, beside the 90 Hz grade at 893 ps. One layout
serves both grades. It is built and repaired at 837 ps and signed off at
both periods (Barmouth-PTC Passthrough Compositor, section 14). A top
whose panel runs at 90 Hz takes the hand-off constraints
``ptc_func.sdc``, and one at 96 Hz takes ``ptc_96hz_func.sdc``. Every
other view serves both grades (section 2.4). Function, ports, pin order
and positions, outline, macro plan, power grid, the latency of 32 cycles,
the APB clock and scan shift are those of release 1.5, and ``ptc.lef``
and ``pin_order.txt`` are release 1.5's byte for byte. The timing models,
the constraints and the scan chain file are written again from the new
layout (section 2.10). The spares now stand in 54 islands, 864 cells in
all, and every one is unused (section 11). Release 1.6 is named by its
release commit, d33ccd5, and its release run, run 16.

Release 1.5 (commit 93020bd, run 15) wrote the sync polarity of release
1.4 (``CTRL`` bit 2 ``HSYNC_INVERT`` and bit 3 ``VSYNC_INVERT``) in the
RTL and built the layout anew on a new base, with a flow that removes
cells that the layout added (Barmouth-PTC Passthrough Compositor, section
13). It kept release 1.4's floorplan and spare islands and left all 736
spare cells unused (section 2.9).

Release 1.4 (commit 91e79dd, run 14) made the polarity of each output
sync programmable (Barmouth-PTC Port Interface, section 7.7) in the metal
layers of release 1.3's layout, with 26 of its spare cells (section 2.8).

Release 1.3 adds spare cells, so that a later fix of the block's function
can be made in its metal layers alone. It is a new build of the sources of
release 1.2: the RTL, the testbench, the ports, the pins, their order, the
outline, the macro plan, the power grid and the floorplan are unchanged.
Its spares stood in 46 islands of 16 cells on a 30 um grid over the
standard-cell rows (section 11). The layout flow also decides each SRAM's
clock spacer and buffers after routing, on extracted wires at SS and at
FF, so that every SRAM clock pin leads the mean register arrival at both
corners (section 2.7). The abstract and the supply pins are those of
release 1.2, and ``ptc.lef`` and ``pin_order.txt`` are equal byte for byte
to those of release 1.2, commit 454c028. Release 1.3 is named by its
commit, 3210a94.

Sign-off's comparison of the final netlist's registers with the RTL was
open in releases 1.2 and 1.3: with the SRAM clocks gated, it paired none
of the layout's 491 register copies with their originals and left 2,005
registers unmatched (run 13), so ``signoff run --release`` did not sign
off those releases. From run 14 on, the 209 registers that the layout
copies are listed to the comparison as moved by the back end, what they
feed rests on its random runs, and the comparison passes on the layouts
of release 1.3 and release 1.4 (section 2.8).

The earlier releases are given here as history. Release 1.0 (commit
16580b3) holds the layout of the closure flow. Its release run, run 9,
built it again from a clean clone and gave the same final DEF as run 8,
and ``signoff run --release`` passed. Release 1.0.1 keeps that layout and
writes its views again (commit 3f4d870, run 10): timing models that carry
the block's derates, models of ``shift`` mode, and ``shift`` constraints
that a timer with the kit's Liberty as it stands reads whole. The top then
needs no derate on the ``ptc`` cell, no extra hold margin and no flat
timing of scan shift. Release 1.1 (commit 053da01) adds the ``FALLBACK``
colour register by an engineering change order (ECO) on the layout of
release 1.0.1, which adds 70 registers and 438 cells in all and moves none
of the released cells, and takes its views from the ECO's layout (section
2.5). Release 1.2 (commit 454c028, run 12) is a new base built from the
RTL in one flow with no ECO stage, with ``FALLBACK`` in the RTL and each
SRAM's clock gated by its wrapper, so that a macro is clocked only in the
cycles in which it is accessed and the power on the workload falls to
about half (section 2.6).

The figures in these notes come from the final layout of release 1.6,
which keeps the fixed outline, the two ``pclk`` and fourteen ``clk`` scan
chains, the SRAM pin margins in the constraints and the clock tree
structure of release 1.0, with a clock gate and buffers of its own ahead
of each SRAM clock pin. Each figure names the run that made it, from the
runs below.

=========  ==================================================================
Run        Command
=========  ==================================================================
run 8      ``make signoff``, the whole sign-off run at commit 25edcd4, built
           from an empty folder with the flow files of commit 3c1fe39
           (SIGNOFF PASS, 29 checks passed, and every own check passed)
run 10     the release run of release 1.0.1 (commit 3f4d870) from a clean
           clone with an empty build folder: ``make signoff`` (SIGNOFF
           PASS, the same final DEF as run 8), ``make readback`` (passed),
           and ``signoff run --release``
read-back  ``make readback`` with the views and read-back scripts of
           release 1.0.1, on the views written from the final database of
           release 1.0 before the release commit; its tables equal run
           10's file for file
trials     timer sessions on the views of release 1.0 and 1.0.1: the paths
           behind the read-back miss of release 1.0 (section 9.3), the
           untimed registers of the release 1.0 ``shift`` constraints
           (section 2.4), and the read-back on damaged copies of the views
           (section 9.4)
run 11     the release run of release 1.1 from a clean clone with an empty
           build folder: ``make signoff``, which signs off the released
           layout and then the ECO's layout with its own checks,
           ``make readback`` on the views of the ECO's layout, and
           ``signoff run signoff/ptc_fallback.toml --release``
run 12     the release run of release 1.2 from a clean clone with an empty
           build folder: ``make signoff``, which builds the layout, its
           views, its sign-off and the own checks, ``make readback`` on
           the views of that layout (section 9), and
           ``signoff run signoff/ptc.toml --release``
run 13     the release run of release 1.3 from a clean clone of commit
           3210a94 with an empty build folder, with the same steps as run 12
run 14     the release run of release 1.4 from a clean clone of commit
           91e79dd with an empty build folder: ``make signoff``, which
           builds release 1.3's layout and its sign-off and then the
           polarity change with its sign-off and own checks, ``make
           readback`` on the views of the change's layout, and
           ``signoff run signoff/ptc_polarity.toml --release``
census     the layout of commit e8ddb91 with release 1.4's flow, from which
           Barmouth-PTC Passthrough Compositor, section 13, counts the
           cells that the layout adds
run 15     the release run of release 1.5 from a clean clone of commit
           93020bd with an empty build folder, with the same steps as run 12
run 16c    the final layout of release 1.5 (run 15) timed at 837 ps on
           sign-off's extraction, in both modes at SS and FF, before any
           change of release 1.6 (Barmouth-PTC Passthrough Compositor,
           section 14.2)
run 16     the release run of release 1.6 from a clean clone of commit
           d33ccd5 with an empty build folder: ``make signoff``, which
           builds the layout, its views, the sign-off of both grades and
           the own checks at both grades, ``make readback`` at both grades
           (section 9), and ``signoff run --release`` on
           ``signoff/ptc.toml`` and on ``signoff/ptc_96hz.toml`` (SIGNOFF
           PASS at both grades, 30 checks each)
run 17a    a new layout of release 1.7's RTL with release 1.6's flow,
           judged by ``make signoff`` and not released (Barmouth-PTC
           Passthrough Compositor, section 15.2)
run 17     the release run of release 1.7 from a clean clone of commit
           8d088f0 with an empty build folder: ``make signoff``, which
           rebuilds release 1.6's layout, makes the change of release 1.7
           on it and signs off both grades with the own checks, ``make
           readback`` at both grades, and ``signoff run --release`` on
           both configurations
=========  ==================================================================

Section 2.11 compares the figures of run 17 with those of run 16, and
section 2.10 those of run 16 at both grades with those of run 15. Where run 16 gives no figure, these notes keep that of an earlier
release (run 13, 14 or 15). Such a figure describes the layout of its own
release, which an earlier flow built, and is marked with its run. A
figure of run 16 that depends on the period names its grade.

2 Views
=======

The views are listed below. All are written from the final layout of
release 1.6, and those marked kept are also committed in ``views/``. The
sign-off run holds the kept copies equal to the ones just built, and
``make signoff`` builds the views ahead of it. Each kept file names
the script that wrote it in its first lines. Every view reads without the
project's tools or the sign-off command.

=====================  ====  ========================================================
File                   Kept  Contents
=====================  ====  ========================================================
``ptc.gds``                  layout in GDSII, with the kit's cells merged
``ptc.lef``            yes   abstract: outline, pins and obstructions
``ptc.v``                    netlist of every cell that has a timing view
``ptc_ss.lib``         yes   timing model of ``func`` mode at SS (0.63 V, 100 C)
``ptc_ff.lib``         yes   timing model of ``func`` mode at FF (0.77 V, 0 C)
``ptc_shift_ss.lib``   yes   timing model of ``shift`` mode at SS
``ptc_shift_ff.lib``   yes   timing model of ``shift`` mode at FF
``ptc.spef``                 parasitics extracted from the final layout
``ptc_func.sdc``       yes   constraints of ``func`` mode at the 90 Hz grade
                             (893 ps), with their reference registers
``ptc_96hz_func.sdc``  yes   constraints of ``func`` mode at the 96 Hz grade
                             (837 ps), with their reference registers
``ptc_shift.sdc``      yes   constraints of scan ``shift`` mode at both grades,
                             with their reference registers
``pin_order.txt``      yes   signal pins by edge, in order, with layer and position
``scan_chains.txt``    yes   scan chains, and their flops in shift order
=====================  ====  ========================================================

The layout of release 1.6 is in ``build/ptc/final``. ``make views``
writes the views from it into ``build/ptc/views/``, and
``make views-commit`` copies the kept ones into ``views/``. Section 2.10
gives the views that changed against release 1.5. Sections 2.5 to 2.9
give those that each earlier release changed against the one before.

2.1 Layout and abstract
-----------------------

The outline is 301.86 x 202.77 um (read-back, run 13), the die that the
specification fixes in section 7.1. The abstract is a ``CLASS BLOCK``
macro that obstructs every layer from M1 to M9 over the whole outline, so
the top routes nothing across the block and reaches it only at its pins.
The kit has no layout for the SRAM macros. They stand in ``ptc.gds`` as
empty cells under their own names, which the SoC's GDS merge must fill.

2.2 Timing models
-----------------

Each model describes ``ptc`` as one cell, in the library ``ptc_ss``,
``ptc_ff``, ``ptc_shift_ss`` or ``ptc_shift_ff``. It is written by the
router from the final layout with its extracted parasitics and propagated
clocks, in a session that has read only that corner's libraries. With a
second corner loaded, the fast model would take the slow clock-to-output
delays and hide hold misses at the top. The constraints are the hand-off
file of the mode (section 2.4) less its ``set_driving_cell`` lines, so
that no arc counts the driver of the clock port.

One set of models serves both grades. The ``func`` models are written
with ``ptc_96hz_func.sdc``, but none of their arcs depends on the ``clk``
period: setup and hold at the inputs, the delays to the outputs and the
insertion delay are all measured from the clock edge, and the top gives
the period. Written from the layout of release 1.5 (run 15) once at
893 ps and once at 837 ps, the four models were equal byte for byte. The
read-back holds the models against flat timing at each grade (section
9).

The arcs of each port are given below.

========================================  =====================================================
Ports                                     Arcs
========================================  =====================================================
``clk``, ``pclk``                         minimum period and pulse width, and the insertion
                                          delay of the block's tree (``max_clock_tree_path``,
                                          ``min_clock_tree_path``)
inputs of ``clk`` and ``pclk``            setup and hold to the rising edge of their clock
outputs of ``clk`` and ``pclk``           clock-to-output from the rising edge, late and early
``rst_n``, ``presetn``                    setup and hold to their clock, and combinational
                                          arcs to the ready outputs of their domain (section 5)
``scan_in``, ``scan_out``                 in ``shift`` mode: setup and hold of each scan input
                                          and clock-to-output of each scan output, to the
                                          clock of its chain (section 6.1), at the shift
                                          period
``scan_en``, ``scan_mode``                none: ``func`` mode holds both at 0, ``shift`` mode
                                          holds ``scan_mode`` at its port and the scan enable
                                          at the scan flops
========================================  =====================================================

In ``shift`` mode the functional ports keep their arcs, timed at the shift
period with 3.0 ns outside the block. Inputs that no logic reads (the
ignored bits of ``cam_data`` and the write data bits above the widest
register) have no arcs. The model writer leaves out exceptions given with
``-to`` or ``-through``, so ``scan_out`` carries clock-to-output arcs in
the ``func`` models although ``func`` mode does not time it, and the
resets carry hold arcs that the block's constraints release.

Every arc carries the block's own derates of 5% on cells and nets, late
and early, as the block's flat timing with its own constraints does. The
writer derates the setup and hold arcs itself, but writes the delay arcs
(clock-to-output and the reset arcs) and the clock tree path arcs with the
underated delays of the layout. It writes each delay arc twice, a late
table and an early one, which it marks with an ``sdf_cond``. The script
that writes the views, ``flow/views.tcl``, therefore multiplies the delay
tables of every late table and of ``max_clock_tree_path`` by 1.05, and
those of every early table and of ``min_clock_tree_path`` by 0.95, the
factors that it reads from the constraints. Output slews are left as
written, since a derate does not scale slews. The file stops the build if
a delay arc lacks its early twin, if the constraints' cell and net
derates differ, or if the writer no longer marks its early tables. Each
model's first line states the derates. The read-back showed the result on
every arc kind with no derate at the top (section 9.3).

The top therefore times the ``ptc`` cell with no derate of its own, as it
does any hard macro. Where the top sets a global derate, it excepts the
instance of ``ptc`` from it (section 8.1). The port arcs pass through no
SRAM, so the 10% derate of the SRAMs' typical views does not enter them.

One attribute of the writer's own, ``ways_through``, stands in the
models as written. The timer ignores it. The models of release 1.1 also
carried ``behind_joint_inputs``, which the models of release 1.2 and later
no longer carry (section 2.6).

2.3 Netlist and parasitics
--------------------------

The netlist instantiates the kit's cells in LVT, RVT and SLVT and the two
SRAM masters. Fill, decap and tap cells have no timing view and are left
out, so the netlist links in a timer with the kit's Liberty and the SRAM
views alone. The spare cells are in the netlist and the parasitics under
their own names (section 11). The SPEF is extracted with the kit's rules, of which ASAP7
has one set, so it serves both corners.

2.4 Constraints
---------------

The block's own constraints count the port budgets from the register that
stands at the mean clock arrival, which a procedure of the sign-off command
finds once the clock tree is built. The hand-off copies need neither. Each
is the block's constraint file of its mode as it stands, with its banner
replaced, ``::clock_tree_built`` set to 1 and each call of the procedure
replaced by the clock and the reference register that the procedure
returned. ``ptc_shift.sdc`` also holds the scan enable in another place,
as given below. The registers were found in OpenROAD's timer (``sta``),
which sign-off also uses, with ``ptc.v`` and ``ptc.spef``, one session for
each mode and corner, with the kit's Liberty read as sign-off reads the
clock gates (below). The router takes another branch of the procedure and
picks other registers.

The block's ``func`` constraints take the ``clk`` period from the
variable ``PTC_CLK_PERIOD``, which each sign-off configuration sets, and
stop without it. The hand-off files need no such variable. Each grade has
a ``func`` file of its own, with the period written as a number:
``ptc_func.sdc`` at 893 ps for the 90 Hz grade and ``ptc_96hz_func.sdc``
at 837 ps for the 96 Hz grade. The two differ only in the banner, in the
file name that the corner check's error message gives, and in the period.
The period stands in the clock and in the four bounds of one period, on
``scan_out``, on ``rst_n`` and on the crossings from ``clk`` to ``pclk``
and back. The script that writes them stops on any use of the variable
that it does not replace. Scan shift runs at 10 ns at both grades, so
one ``ptc_shift.sdc`` serves both.

The reference register differs by corner. The registers are given below
as the hand-off files name them, and the reference is the ``CLK`` pin of
each. Each file holds the registers of SS and FF and takes those of the
corner whose kit Liberty the session has read, since the library names
carry the corner. With the Liberty of both corners, or of neither, it
stops with an error, so a top that loads several corners at once times
each corner in a session of its own. TT is not held. Both ``func`` files
name the same registers, since the mean arrival does not depend on the
period.

======  ======  ====================================================  ===============================================================
Mode    Corner  ``clk``                                               ``pclk``
======  ======  ====================================================  ===============================================================
func    SS      ``u_row_setup.low_product[7]$_DFF_P_``                ``u_apb_regs.staged_flat[265]$_DFF_P_``
func    FF      ``u_ring.u_camera.g_staging[1].data_q[62]$_DFF_P_``   ``u_apb_regs.staged_flat[462]$_DFF_P_``
shift   SS      ``u_row_setup.low_product[7]$_DFF_P_``                ``u_apb_regs.staged_flat[265]$_DFF_P_``
shift   FF      ``u_ring.u_camera.g_staging[1].data_q[62]$_DFF_P_``   ``u_apb_regs.staged_flat[462]$_DFF_P_``
======  ======  ====================================================  ===============================================================

These are the registers of release 1.6, found on the netlist and
parasitics of its final layout, as its hand-off files name them. Those of
release 1.5 were ``u_geometry.ray_x_s2[11]$_DFFE_PP_`` and
``u_apb_regs.staged_flat[131]$_DFF_P_`` at SS, and
``u_geometry.u_reciprocal.zeros_s7[0]$_DFF_P_`` and
``u_apb_regs.staged_flat[459]$_DFF_P_`` at FF. Those of release 1.4 were
``u_row_setup.row[99]$_DFF_P_`` and
``u_apb_regs.g_branch[1].u_reset_fanout.reset_out[0]$_DFF_P_`` at SS, and
``u_geometry.u_reciprocal.mantissa_s5[16]$_DFF_P_`` and
``u_apb_regs.staged_flat[100]$_DFF_P_`` at FF. Those of release 1.3 were
``u_row_setup.row[282]$_DFF_P_`` and
``u_apb_regs.g_branch[2].u_reset_fanout.reset_out[17]$_DFF_P_`` at SS, and
``u_ring.g_bank[2].u_bank.address_q[0]$_DFF_P_`` and
``u_apb_regs.staged_flat[2]$_DFF_P_`` at FF (run 13). Those of release
1.2 were ``u_row_setup.row[741]$_DFF_P_`` and
``u_apb_regs.staged_flat[535]$_DFF_P_`` at SS, and ``u_row_setup.row[79]$_DFF_P_`` and
``u_apb_regs.staged_flat[125]$_DFF_P_`` at FF. Those of release 1.1 were
``u_blend.colour_delay[3][13]$_DFF_P_`` and
``u_apb_regs.staged_flat[646]$_DFF_P_`` at SS, and
``u_ring.u_camera.g_staging[3].data_q[203]$_DFF_P_`` and
``u_apb_regs.g_branch[1].u_reset_fanout.reset_out[17]$_DFF_P_`` at FF.

Both modes pick the same registers, since the mean is taken over
every register in both. In release 1.0 the ``shift`` registers were
``u_ring.fv_q[4]$_DFF_P_`` at SS and ``u_geometry.q_y_s4[11]$_DFF_P_`` at
FF for ``clk``, found over the registers that are not behind a clock gate
only, for the reason below.

**Scan enable in shift mode.** The block's ``shift.sdc`` holds ``scan_en``
and ``scan_mode`` at 1 at their ports. ``scan_en`` drives the SE pin of
every scan flop, 9,677 in release 1.6 with the 108 spare flops among them
(section 6.1), and the test enable SE of the clock gates, ten of them the
SRAMs' (section 2.6). On the layout of release 1.3 it drove the 9,729 scan
flops and 22 clock gates of that layout and nothing else (capture check,
run 13).
The kit's clock gates (``ICGx*``) give GCLK three arcs from CLK: a
falling-only arc under the condition ``(ENA) + (!ENA * SE)``, a
falling-only arc under ``(!ENA * !SE)``, and an arc for both edges without
a condition. With SE held at 1 the first condition is true whatever the
enable, and the timer then takes the conditional arc and drops the
unconditional one, so no rising edge passes a gate. In a timer session
with ``ptc.v``, ``ptc.spef``, the kit's Liberty and the ``ptc_shift.sdc``
of release 1.0, 4,195 of the 9,578 registers and SRAM macros at SS and FF
had no setup check or no hold check (read-back on a copy of the views
with that file, section 9.4): the 4,194 registers behind the clock gates,
and one register whose scan input comes from one of them.

``ptc_shift.sdc`` of release 1.0.1 therefore holds ``scan_mode`` at its
port and the scan enable at the SE pins of the scan flops, found by their
masters (``SDF*``), and leaves the ``scan_en`` port and so the gates' test
enable free. Each scan flop then sees the same constant as before and
takes its scan input, and the gates pass both edges by their
unconditional arc. The file stops with an error if the netlist has no
scan flop. With the kit's Liberty as it stands, a plain timer then times
every register, hold included, at SS and FF: no register is untimed, and
the two that have no hold check are the first stages of the reset
synchronizers, whose only input is the reset port that the constraints
release from hold (section 9.1). The path from ``scan_en`` to the gates
has no input delay and is not timed, as before.

Sign-off reads the gates' clock arc without the first condition, and the
block's own constraints time every register so. The read-back reads the
block's own constraints with run-time copies of the kit's sequential
libraries that drop that condition, written by
``flow/open_gate_liberty.tcl``, and the hand-off files with the kit's
Liberty as it stands. Read with ``ptc.v`` and ``ptc.spef`` in ``sta``, each
hand-off file gives exactly the slack of the block's own constraints at SS
and FF, for every path group and every port (section 9.1).

Sign-off extracts its own parasitics, so it picks other registers on the
same layout. On the layout of release 1.3 it picked
``u_ring.tap_left[24]$_DFF_P_`` for ``clk`` at SS in both modes (run 13),
on the layout of release 1.2
``u_ring.g_bank[1].u_bank.held_word[66]$_DFF_P_`` (run 12), on the ECO's
layout of release 1.1
``u_row_setup.coefficient[0][17]$_DFFE_PP_`` (run 11), and on the layout
of release 1.0 ``u_geometry.ray_y_s2[17]$_DFFE_PP__clone1`` (run 8). On
the hand-off netlist and SPEF of release 1.0 the clock reached sign-off's
``clk`` register up to 3.9 ps earlier or later than the register of the
hand-off file at SS, and up to 3.0 ps at FF, and the ``pclk`` registers of both
differed by less than 0.1 ps in early arrival (timer trials of release
1.0). These differences were not measured again on the layouts of
release 1.1 to 1.6. Port slacks from the hand-off files can differ from
sign-off's by that much, beyond the difference between the two
extractions.

2.5 Changes in release 1.1
--------------------------

Release 1.1 adds the staged register ``FALLBACK`` at APB offset 0x02C, a
colour in RGB 10:10:10 with red in bits 9:0, green in bits 19:10 and blue
in bits 29:20, and bits 31:30 reserved. While the block is enabled, a
pixel that finds no valid camera row takes the active ``FALLBACK`` as its
camera sample instead of 0. With ``FALLBACK`` at 0 the block behaves as
release 1.0 at every port except the APB response at 0x02C, which release
1.0 refused as unmapped. The register, its commit and its resets are given
in Barmouth-PTC Port Interface, section 7.6.

The ports, the outline, the pins and their order are unchanged, and the
constraints keep their structure. The kept views of release 1.1 are
compared with those of release 1.0.1 below.

=====================  ===========================================================
File                   Against release 1.0.1
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``ptc_func.sdc``       equal except for the four reference registers (section 2.4)
``ptc_shift.sdc``      equal except for the four reference registers (section 2.4)
``ptc_ss.lib``         written again from the ECO's layout
``ptc_ff.lib``         written again from the ECO's layout
``ptc_shift_ss.lib``   written again from the ECO's layout
``ptc_shift_ff.lib``   written again from the ECO's layout
``scan_chains.txt``    new chain lengths and flops (section 6.1)
=====================  ===========================================================

The timing models keep their arcs and their derates, and gain the setup
and hold arcs of ``apb_pwdata[25]`` to ``apb_pwdata[29]``, which
``FALLBACK`` reads. The GDS, the netlist and the parasitics are written
from the ECO's layout. A top that used release 1.0.1 therefore takes the
new models, constraints and chain file, and keeps its floorplan and its
abstract. The scan patterns change with the chains, to 628 shift cycles a
load.

2.6 Changes in release 1.2
--------------------------

Release 1.2 keeps the function of release 1.1. ``FALLBACK`` is now
written in the RTL, and function, ports, latency, throughput and every
testbench output are those of release 1.1, cycle for cycle
(specification, section 10.1). The layout is built anew from the RTL, with
a new placement, clock tree and repair, so every figure that comes from
the layout has changed.

**SRAM clocks.** Each SRAM wrapper gates its macro's clock with the
block's clock gate, ``ICGx1_ASAP7_75t_R``. The gate is enabled by the net
that drives the macro's chip enable and takes ``scan_en`` as its test
enable, as the block's other gates do, so in ``shift`` mode every macro is
clocked as before. The gate drives a clock buffer that serves that SRAM
alone, in the channel beside the macro, and not the macro's pin. The
clock tree balances the macro's pin against the registers
(specification, sections 7.5 and 10.1). A check of the final layout
found each of the ten SRAM clock pins on such a buffer behind its gate
(run 12). The pins keep their lead on the mean register arrival, which
eases the SRAMs' hold time. The arrivals at the SRAM pins in the final
layout, extracted, are compared below in ps with the mean arrival at the
registers (clock skew check of run 12).

==========================================  =============  =============
Figure                                      SS             FF
==========================================  =============  =============
Mean of the SRAM pins, ahead                18.2           9.9
Nine SRAM pins, each ahead                  13.4 to 27.1   2.9 to 18.9
Ring bank 1, macro 0, behind                3.1            1.6
Skew of ``clk``, with a bound of 44.7       42.4           28.8
==========================================  =============  =============

Ring bank 1, macro 0, lay 22.5 ps ahead on placement estimates, beyond the
22 ps at which the clock tree stage gives an SRAM its spacer back, and so
it lags slightly (clock tree log of run 12). The skew at both corners runs
from the pin of ring bank 2, macro 1, the one furthest ahead. The block
now holds 22 clock gates, 12 on register groups and 10 on the SRAMs. None
of this changes what the top sees at the ports.

**Power.** The block draws 30.30 mW on the workload at TT, 43.3 mA from
each rail, against 60.10 mW in release 1.1 (section 7.2). The static drops
stay at 0.14% and 0.13% of the supply, as in release 1.1.

**Timing models.** The models are written with the router timing the
inputs of a gate one at a time, as the sign-off timer does (Tools of the
ptc Flow, section 2). Release 1.1's models were written with the router
timing inputs that carry one signal as switching together, and kept up to
16.3 ps of pessimism on the early arcs of the ready outputs (run 11). The
read-back of release 1.2 finds every arc within 1.11 ps of flat timing on
the pessimistic side and 0.23 ps on the optimistic side (section 9.3). The
models have the same arcs and derates as those of release 1.1.

**Unchanged.** The ports, the outline of 301.86 x 202.77 um, the pins,
their order, the abstract and the supply pins are those of release 1.1.
``ptc.lef`` and ``pin_order.txt`` are equal byte for byte to those of
release 1.1, commit 053da01. The kept views of release 1.2 are compared
with those of release 1.1 below.

=====================  ===========================================================
File                   Against release 1.1
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``ptc_func.sdc``       equal except for the four reference registers (section 2.4)
``ptc_shift.sdc``      equal except for the four reference registers (section 2.4)
``ptc_ss.lib``         written again from the new layout, with the same arcs
``ptc_ff.lib``         written again from the new layout, with the same arcs
``ptc_shift_ss.lib``   written again from the new layout, with the same arcs
``ptc_shift_ff.lib``   written again from the new layout, with the same arcs
``scan_chains.txt``    new chain lengths and flops (section 6.1)
=====================  ===========================================================

The GDS, the netlist and the parasitics are written from the new layout.
A top that used release 1.1 therefore takes the new models, constraints
and chain file, and keeps its floorplan and its abstract. The scan
patterns change with the chains, and a load still takes 628 shift cycles.

2.7 Changes in release 1.3
--------------------------

Release 1.3 keeps the RTL and the testbench of release 1.2, so function,
ports, latency, throughput and every testbench output are those of
release 1.2, cycle for cycle. The layout is built anew on the same
floorplan, with 736 spare cells in 46 islands that are placed after the
first global placement (section 11), and with a new placement, clock
tree and repair around them, so every figure that comes from the layout
has changed. The 92 spare flops join the scan chains (section 6.1) and
count among the registers that the read-back times (section 9.1).

**SRAM clock leads.** In release 1.2 the clock tree stage decided on
placement estimates whether an SRAM kept the spacer ahead of its clock
gate, and ring bank 1, macro 0, ended 3.1 ps behind the mean register
arrival at SS (section 2.6). The layout flow now decides each SRAM's
clock path again after routing, on extracted wires, and times each
choice at SS and at FF. An SRAM whose lead lies outside 3 to 20 ps at SS,
or under 3 ps at FF, gets a spacer ahead of its gate or loses one, and
its spacer and buffers are then sized towards a lead of 11.5 ps at SS and
of at least 5 ps at FF (specification, section 11.4). In run 13 this
changed the clock paths of nine of the ten SRAMs, of which three trailed
the mean before. Every SRAM clock pin of the final layout now leads the
mean register arrival at both corners, and the skew check faults a pin
that trails it.

The figures of release 1.2 (run 12) and release 1.3 (run 13) are compared
below in ps. Slacks are those of the sign-off report in ``func`` mode, the
skew and the leads those of the clock skew check on the final layout, and
the SRAM pin slacks those of the worst paths into the SRAM inputs on
sign-off's parasitics, which include the SRAM margins of section 4.1.

======================================  ============  ============  ============  ============
Figure                                  SS, 1.2       SS, 1.3       FF, 1.2       FF, 1.3
======================================  ============  ============  ============  ============
Setup slack                             +35.7         +38.5         +302.3        +303.1
Hold slack                              +31.2         +33.0         +10.6         +7.2
Skew of ``clk``, with a bound of 44.7   42.4          38.0          28.8          24.2
SRAM pins, lead on the registers        -3.1 to 27.1  11.5 to 19.6  -1.6 to 18.9  4.6 to 6.2
SRAM pins, mean lead                    18.2          15.4          9.9           5.2
SRAM pins, setup slack                  +233.0        +258.1        +526.1        +546.5
SRAM pins, hold slack                   +91.3         +93.3         +17.1         +7.2
======================================  ============  ============  ============  ============

A negative lead is a pin behind the mean. The skew at SS now runs from the
pin of ring bank 1, macro 0, the one furthest ahead, to a held-word
register of ring bank 0, and at FF between two registers. With the leads
at FF now about 5 ps where they were up to 18.9 ps, the SRAMs keep less
hold margin at FF. The worst hold path of the block at FF, +7.2 ps, now
ends on a write data pin of mesh macro 0 (section 10). None of this
changes what the top sees at the ports.

**Power.** The block draws 30.53 mW on the workload at TT, 43.6 mA from
each rail, against 30.30 mW in release 1.2 (section 7.2). The static drops
are 0.18% and 0.14% of the supply, where they were 0.14% and 0.13%.

**Timing models.** The models are written as in release 1.2 and have the
same arcs and derates. The read-back of release 1.3 finds every arc
within 1.13 ps of flat timing on the pessimistic side and 0.29 ps on the
optimistic side (section 9.3).

**Unchanged.** The ports, the outline of 301.86 x 202.77 um, the pins,
their order, the abstract and the supply pins are those of release 1.2.
``ptc.lef`` and ``pin_order.txt`` are equal byte for byte to those of
release 1.2, commit 454c028. The kept views of release 1.3 are compared
with those of release 1.2 below.

=====================  ===========================================================
File                   Against release 1.2
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``ptc_func.sdc``       equal except for the four reference registers (section 2.4)
``ptc_shift.sdc``      equal except for the four reference registers (section 2.4)
``ptc_ss.lib``         written again from the new layout, with the same arcs
``ptc_ff.lib``         written again from the new layout, with the same arcs
``ptc_shift_ss.lib``   written again from the new layout, with the same arcs
``ptc_shift_ff.lib``   written again from the new layout, with the same arcs
``scan_chains.txt``    new chain lengths and flops, the spare flops among them
                       (section 6.1)
=====================  ===========================================================

The GDS, the netlist and the parasitics are written from the new layout
and hold the spare cells. A top that used release 1.2 therefore takes the
new models, constraints and chain file, and keeps its floorplan and its
abstract. The scan patterns change with the chains, and a load now takes
634 shift cycles.

2.8 Changes in release 1.4
--------------------------

Release 1.4 adds two staged bits to ``CTRL``: bit 2 ``HSYNC_INVERT`` and
bit 3 ``VSYNC_INVERT``. Each inverts its output sync at the output
register, so the syncs stay registered and the latency stays 32 cycles.
With both bits at 0 the block behaves as release 1.3 at every port.
Software that wrote 1 to these bits in release 1.3, where they were
ignored, now inverts a sync. The bits are committed with the rest of the
staged set, and a committed polarity first reaches the output register
that edge V + 2 loads, 29 cycles ahead of the first cycle of the frame
that V starts (Barmouth-PTC Port Interface, section 7.7). That section
also gives how to change the polarity without a false frame start, and
what a core reset alone does to an active-low panel until software
commits again.

The change was made in the metal layers of release 1.3's final layout,
as a respin of its masks would make it: 26 spare cells (4 flops and 22
gates) were rewired, and no cell was added, removed, moved or resized. The
48 rewired nets were routed with every other net held, so every other
net keeps its wires and vias, and the layers M1 to M7 and V1 to V6
changed, V7, M8, V8, M9 and every base layer did not (run 14). Section
11.4 lists the spares that the change uses and those that remain.

The figures of release 1.3 (run 13) and release 1.4 (run 14) are compared
below in ps, measured as in section 2.7.

======================================  ============  ============  ============  ============
Figure                                  SS, 1.3       SS, 1.4       FF, 1.3       FF, 1.4
======================================  ============  ============  ============  ============
Setup slack                             +38.5         +38.5         +303.1        +303.9
Hold slack                              +33.0         +33.0         +7.2          +7.2
Skew of ``clk``, with a bound of 44.7   38.0          38.0          24.2          24.2
SRAM pins, lead on the registers        11.5 to 19.6  11.6 to 19.7  4.6 to 6.2    4.6 to 6.3
SRAM pins, setup slack                  +258.1        +258.1        +546.5        +546.5
SRAM pins, hold slack                   +93.3         +93.3         +7.2          +7.2
======================================  ============  ============  ============  ============

The block draws 30.54 mW on the workload at TT, and the static drop is
0.18% of the supply, as in release 1.3. The worst ``shift`` setup path now
runs from ``apb_psel`` into the read-back of ``CTRL`` and keeps 5.98 ns.

**Timing at the top.** The new bits add loads to ``apb_pwdata[3:2]`` and
paths from the APB ports to the read data, all inside ``pclk``, and the
models carry them. The two staged spare flops join the ``presetn`` bound
of the constraints. The kept views of release 1.4 are compared with those
of release 1.3 below.

=====================  ===========================================================
File                   Against release 1.3
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``scan_chains.txt``    equal byte for byte: the used spare flops keep their
                       places in the chains
``ptc_func.sdc``       the ``presetn`` bound of the staged spare flops, and new
                       reference registers (section 2.4)
``ptc_shift.sdc``      new reference registers (section 2.4)
``ptc_ss.lib``         written again from the changed layout, with the same arcs
``ptc_ff.lib``         written again from the changed layout, with the same arcs
``ptc_shift_ss.lib``   written again from the changed layout, with the same arcs
``ptc_shift_ff.lib``   written again from the changed layout, with the same arcs
=====================  ===========================================================

A top that used release 1.3 keeps its floorplan, its abstract and its
scan chain file, and takes the new models and constraints, the GDS, the
netlist and the parasitics. Test patterns are generated again, since the
capture logic of the changed registers differs.

2.9 Changes in release 1.5
--------------------------

Release 1.5 keeps the function of release 1.4. The sync polarity bits,
which release 1.4 built from spare cells in the metal layers, are now
written in the RTL (``u_apb_regs.sync_invert``). Function, ports, pin
order and positions, outline, macro plan, power grid, floorplan and spare
islands are those of release 1.4. The layout is built anew on a new base,
with a flow that removes cells that the layout added (Barmouth-PTC
Passthrough Compositor, section 13), so every figure that comes from the
layout has changed. The layout adds 8,397 cells to the 42,462 of
synthesis, where release 1.4's layout added 13,446 to 43,225. All 736
spare cells are unused again, where release 1.4 used 26 (section 11.4).

**Scan chains.** The chains are stitched on the new placement, and once
the clock tree is built, each chain's flops are taken leaf by leaf
(section 6.2). The reordering keeps each chain's length, scan ports and
synchronizer pairs. The chains cross clock leaves at 963 hops, where
those of the census build crossed them at 4,755, and the hold cells on
scan hops fall from the census build's 2,266 to 551 (run 15). The longest
chain holds 634 flops, as in release 1.4, so a load still takes 634 shift
cycles.

The figures of release 1.4 (run 14) and release 1.5 (run 15) are compared
below. The slacks, the skew and the leads are measured as in section 2.7.

======================================  ================  ================
Figure                                  Release 1.4       Release 1.5
======================================  ================  ================
Setup slack at SS                       +38.5 ps          +30.2 ps
Hold slack at FF                        +7.2 ps           +10.4 ps
SRAM pins, setup slack at SS            +258.1 ps         +210.2 ps
SRAM pins, hold slack at FF             +7.2 ps           +20.8 ps
Clock skew at SS, with a bound of 44.7  38.0 ps           34.2 ps
Clock skew at FF, with a bound of 44.7  24.2 ps           26.0 ps
SRAM pins, lead at SS                   11.6 to 19.7 ps   13.0 to 19.3 ps
SRAM pins, lead at FF                   4.6 to 6.3 ps     3.2 to 12.1 ps
Synthesized cells                       43,225            42,462
Placed cells                            56,671            50,859
Cell area                               8,276.5 um2       7,719.7 um2
Utilization                             54.5%             53.6%
SLVT share of cells                     5.0%              8.5%
Spare cells used                        26 of 736         0 of 736
Power on the workload                   30.54 mW          30.10 mW
======================================  ================  ================

Every SRAM clock pin leads the mean register arrival at both corners. The
worst hold path at FF now ends on a scan hop, and the SRAM inputs keep
+20.8 ps of hold slack at FF where release 1.4 kept +7.2 ps. Setup in ``shift`` mode is
positive. The registers at the ports are clocked within 10.0 ps of the
mean register arrival at SS and within 7.4 ps at FF (section 4.2). The
static drop stays within its limit (section 7.2).

**Timing at the top.** Nothing changes at the ports. The constraints
bound the paths from ``presetn`` to the polarity bits as before, and now
name their RTL registers. The kept views of release 1.5 are compared with
those of release 1.4 below.

=====================  ===========================================================
File                   Against release 1.4
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``ptc_func.sdc``       the ``presetn`` bound and its hold exception name
                       ``u_apb_regs.sync_invert*/D`` in the list of the staged
                       set, without ``-quiet``, where release 1.4 named the
                       spare flops ``spare_31_flop_0`` and ``spare_31_flop_1``
                       with ``-quiet``, and new reference registers (section
                       2.4)
``ptc_shift.sdc``      new reference registers (section 2.4)
``ptc_ss.lib``         written again from the new layout, with the same arcs
``ptc_ff.lib``         written again from the new layout, with the same arcs
``ptc_shift_ss.lib``   written again from the new layout, with the same arcs
``ptc_shift_ff.lib``   written again from the new layout, with the same arcs
``scan_chains.txt``    new lengths from the new placement and flops taken leaf
                       by leaf, with the same scan ports (sections 6.1 and 6.2)
=====================  ===========================================================

The GDS, the netlist and the parasitics are written from the new layout.
A top that used release 1.4 keeps its floorplan and its abstract, and
takes the new models and constraints. A top that shifts patterns must
take the new ``scan_chains.txt``, and test patterns are generated again
for the new chains, with the same shift length of 634 cycles. ``make
readback`` passed on the views of release 1.5 in run 15, with every arc
within the read-back's tolerances (section 9.3).

2.10 Changes in release 1.6
---------------------------

Release 1.6 keeps the function of release 1.5 and adds the 96 Hz grade
(section 1). The layout is built anew, with synthesis and every repair at
837 ps, and is signed off at 893 ps and at 837 ps, so every figure that
comes from the layout has changed. Function, ports, pin order and
positions, outline, macro plan, power grid, the latency of 32 cycles, the
APB clock and scan shift are those of release 1.5. Sign-off passed at both
grades in run 16.

**Grade and constraints.** The ``clk`` period is the grade's, 893 ps at
90 Hz and 837 ps at 96 Hz (section 4.1). A top times the block in
``func`` mode with ``ptc_func.sdc`` or ``ptc_96hz_func.sdc``, as its panel
rate requires, and with ``ptc_shift.sdc`` in ``shift`` mode at either
grade (section 2.4). The port budgets, the uncertainties, ``pclk`` and the
shift period are the same at both grades (section 4).

**Timing models.** One set of four models serves both grades, since none
of their arcs depends on the period (section 2.2). They have the same
arcs and derates as those of release 1.5.

**Clock tree.** The routed clock tree is evened out on extracted wires
in a stage of its own between detailed routing and the ECO round
(Barmouth-PTC Passthrough Compositor, section 14.6). The ECO round then
decides each SRAM's clock lead within 4 to 19 ps at SS. That is the
window of 3 to 20 ps (Barmouth-PTC Passthrough Compositor, section 11.4)
less 1 ps at each end, since the round's later hold repair and rerouting
can move a lead by that much. Every SRAM clock pin leads the mean
register arrival at both corners. The skew is held to 5% of the grade's period,
44.65 ps at 90 Hz and 41.85 ps at 96 Hz. The registers at the ports are
clocked within 11.5 ps of the mean register arrival at SS and within
8.7 ps at FF (section 4.2).

**Spares.** The spares stand in 54 islands on a grid of 10 x 8 points,
864 cells in all, where release 1.5 had 46 islands and 736 cells, so that
every row point lies within 5% of the 96 Hz grade's period of wire from
an island. All are unused (section 11).

**Ring reset.** The ring's reset tree has a fifth leaf, so that each bank
pair resets from a leaf of its own. Synthesized at 837 ps, the reset
logic of the four banks took 27 loads on one leaf, over the block's limit
of 24 loads a register. This changes nothing at the ports: the resets,
their synchronizers and the ready outputs behave as in section 5.

The figures of release 1.5 (run 15) and release 1.6 at each grade (run
16) are compared below. The slacks are those of the sign-off report of
each grade in ``func`` mode, the SRAM pin slacks those of the stage timing
of the SRAM inputs on sign-off's parasitics, the skew and the leads those
of the own clock skew check, and the SLVT share that of the own Vt check.
A figure that does not depend on the period is the same in both columns
of release 1.6.

======================================  ================  ================  ================
Figure                                  Release 1.5       Release 1.6,      Release 1.6,
                                                          893 ps            837 ps
======================================  ================  ================  ================
Setup slack at SS                       +30.2 ps          +99.2 ps          +43.2 ps
Hold slack at FF                        +10.4 ps          +9.8 ps           +9.8 ps
SRAM pins, setup slack at SS            +210.2 ps         +205.8 ps         +149.8 ps
SRAM pins, hold slack at FF             +20.8 ps          +21.0 ps          +21.0 ps
Clock skew at SS                        34.2 ps           30.1 ps           30.1 ps
Clock skew at FF                        26.0 ps           18.6 ps           18.6 ps
Clock skew bound                        44.7 ps           44.65 ps          41.85 ps
SRAM pins, lead at SS                   13.0 to 19.3 ps   5.2 to 17.9 ps    5.2 to 17.9 ps
SRAM pins, lead at FF                   3.2 to 12.1 ps    3.7 to 5.2 ps     3.7 to 5.2 ps
Synthesized cells                       42,462            42,193            42,193
Placed cells                            50,859            51,476            51,476
Cell area                               7,719.7 um2       7,791.6 um2       7,791.6 um2
Utilization                             53.6%             53.7%             53.7%
SLVT share of cells                     8.5%              18.3%             18.3%
Spare cells used                        0 of 736          0 of 864          0 of 864
Power on the workload                   30.10 mW          30.42 mW          32.42 mW
Static drop, VDD / VSS                  0.09% / 0.10%     0.20% / 0.14%     0.21% / 0.15%
======================================  ================  ================  ================

The layout adds 9,283 cells to those of synthesis, where release 1.5's
added 8,397. The worst setup path at SS runs from stage 2 to stage 3 of
the geometry, into ``u_geometry.q_z_high_s3[10]$_DFF_P_``, at both
grades, and the 96 Hz grade keeps 56 ps less, the difference of the
periods. The worst hold path at FF ends on a scan hop, as in release 1.5,
at the scan input of ``u_ring.tap_left[39]$_DFF_P_``, and the SRAM inputs
keep +21.0 ps of hold slack at FF. Setup in ``shift`` mode is
+6.071 ns at SS. The SLVT share rose to 18.3%, within the limit of 25%,
since the repairs at 837 ps use SLVT on the failing paths. The power on
the workload is given for each grade, with the workload at the grade's
period (section 7.2). Release 1.5's static drop, which section 2.9 does
not give, is that of its release record (run 15).

**Timing at the top.** Nothing changes at the ports for a top at 90 Hz
other than the new slacks. A top at 96 Hz times the block at 837 ps with
``ptc_96hz_func.sdc``, against the same port budgets. The kept views of
release 1.6 are compared with those of release 1.5 below.

=====================  ===========================================================
File                   Against release 1.5
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``ptc_func.sdc``       the banner names the period of 893 ps, and new reference
                       registers (section 2.4)
``ptc_96hz_func.sdc``  new: the constraints of ``ptc_func.sdc`` at 837 ps
``ptc_shift.sdc``      new reference registers (section 2.4)
``ptc_ss.lib``         written again from the new layout, with the same arcs
``ptc_ff.lib``         written again from the new layout, with the same arcs
``ptc_shift_ss.lib``   written again from the new layout, with the same arcs
``ptc_shift_ff.lib``   written again from the new layout, with the same arcs
``scan_chains.txt``    new lengths and flops from the new placement, with the
                       same scan ports and the spare flops of 54 islands
                       (section 6.1)
=====================  ===========================================================

The GDS, the netlist and the parasitics are written from the new layout.
A top that used release 1.5 keeps its floorplan and its abstract, and
takes the new models and constraints. A top that shifts patterns must
take the new ``scan_chains.txt``, and test patterns are generated again
for the new chains, with a shift length of 630 cycles where release 1.5
took 634. ``make readback`` passed on the views of release 1.6 at both
grades in run 16 (section 9).

2.11 Changes in release 1.7
---------------------------

Release 1.7 is release 1.6's layout with a logic change of six cells
(Barmouth-PTC Passthrough Compositor, section 15). Ports, pin order and
positions, outline, macro plan, power grid, clock tree, scan chains,
spares, the latency of 32 cycles and both grades are those of release
1.6. Sign-off passed at both grades in run 17.

**Function.** ``cam_ready``, ``mesh_ready`` and ``apb_pready`` stay 0
through a reset of any length, a pulse with no clock edge inside
included, and rise at the same edges as before after a longer one
(section 5). A row whose ``px_in_de`` rises at the vsync edge is late,
and ``MESH_KEPT`` and ``SETUP_LATE`` are set only while the block is
enabled (Barmouth-PTC Port Interface, sections 7.1 and 7.4).

**Timing at the top.** Each ready output now also has a path from its
unit's reset branch register, which is the worst setup path of the block:
``cam_ready`` keeps +95.6 ps at 893 ps and +39.6 ps at 837 ps against its
output budget. The hand-off constraints name ``u_ring.u_camera.ready_seen``
in the ``rst_n`` bound and ``FALLBACK``'s reset branch in the ``presetn``
bound. The kept views of release 1.7 are compared with those of release
1.6 below.

=====================  ===========================================================
File                   Against release 1.6
=====================  ===========================================================
``ptc.lef``            equal byte for byte
``pin_order.txt``      equal byte for byte
``scan_chains.txt``    equal byte for byte
``ptc_func.sdc``       the two bounds above, and new reference registers
                       (section 2.4)
``ptc_96hz_func.sdc``  changed as ``ptc_func.sdc``
``ptc_shift.sdc``      new reference registers (section 2.4)
``ptc_ss.lib``         written again from the changed layout, with the same
                       pins, arcs and timing types
``ptc_ff.lib``         changed as ``ptc_ss.lib``
``ptc_shift_ss.lib``   changed as ``ptc_ss.lib``
``ptc_shift_ff.lib``   changed as ``ptc_ss.lib``
=====================  ===========================================================

A top that used release 1.6 keeps its floorplan, its abstract and its
test patterns, and takes the new models and constraints.

3 Pins
======

3.1 Edges and order
-------------------

The signal pins are placed as given below, in the display pipeline's order
on the north edge. North and south pins are on M5 and west pins on M4.
Buses run in the bit order written. ``clk`` is fixed at the centre of the
north edge and the other north pins are spread around it.

=====  ==============  ===================================================================
Edge   Direction       Pins
=====  ==============  ===================================================================
north  west to east    ``px_in_rgba[0:39]``, ``px_in_de``, ``px_in_hsync``,
                       ``px_in_vsync``, ``px_out_rgb[0:29]``, ``px_out_de``,
                       ``px_out_hsync``, ``px_out_vsync``, ``cam_data[0:63]``,
                       ``cam_sof``, ``cam_valid``, ``cam_ready``, ``mesh_data[0:63]``,
                       ``mesh_sof``, ``mesh_valid``, ``mesh_ready``, ``rst_n``
west   north to south  ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
                       ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                       ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``
south  west to east    ``scan_en``, ``scan_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``
=====  ==============  ===================================================================

No pin is on the east edge. An instance mirrored about its vertical axis
(``MY``) keeps its pins on the north edge in the reverse order and moves
the APB port to the east.

3.2 Pin order file
------------------

``pin_order.txt`` gives one signal pin a line: the edge, the port, the
layer and the centre of the pin shape in um from the lower left corner of
the outline. The lines follow the order of section 3.1, with ``clk`` in
its place along the north edge. The shapes themselves are in the
abstract.

4 Clocks and Port Budgets
=========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods and
uncertainties are given below. The ``clk`` period in ``func`` mode is that
of the speed grade, and every other figure is the same at both grades.
Every crossing between the clocks is closed inside the block.

=========  ======  ============  ========  =========  =================  ================
Clock      Grade   Frequency     ``func``  ``shift``  Setup uncertainty  Hold uncertainty
=========  ======  ============  ========  =========  =================  ================
``clk``    90 Hz   1.12 GHz      0.893 ns  10 ns      27 ps              8 ps
``clk``    96 Hz   1.19 GHz      0.837 ns  10 ns      27 ps              8 ps
``pclk``   both    200 MHz       5.0 ns    10 ns      27 ps              8 ps
=========  ======  ============  ========  =========  =================  ================

The SRAM clock pins carry the SRAM margins of the specification's timing
budget on top of this uncertainty, 43 ps for setup and 20 ps for hold in
all three constraint files, because the SRAMs' derate does not scale their
setup and hold times.

4.2 Port budgets
----------------

The block was closed against the external delays below, in ``func`` mode.
Each is the time that a path spends outside the block, counted from the
mean clock arrival at the block's registers, with every input driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. An input of
0.36 ns, for example, lets the top's path from its launching clock edge to
the pin take 0.36 ns when the block's registers are clocked at the same
time as the top's. The budgets are times and not shares of the period, so
they are the same at both grades. At 837 ps the time left inside the
block on a ``clk`` port path is therefore 56 ps less than at 893 ps.
Every minimum is 0. In ``shift`` mode every port has 3.0 ns each way.

=================  =====================================  ===========  ============
Interface          Ports                                  Input delay  Output delay
=================  =====================================  ===========  ============
Rendered input     ``px_in_*``                            0.36 ns
Composited output  ``px_out_*``                                        0.36 ns
Camera rows        ``cam_*``                              0.40 ns      0.40 ns
Depth mesh         ``mesh_*``                             0.40 ns      0.40 ns
APB                ``apb_*``                              2.5 ns       2.5 ns
=================  =====================================  ===========  ============

The budgets count from the mean register arrival. In release 1.6 the
registers at the ports are clocked within 11.5 ps of that mean at SS and
within 8.7 ps at FF, at both grades (own clock skew check, run 16), where
release 1.5's were within 10.0 ps and 7.4 ps (run 15).

4.3 Insertion delay
-------------------

The insertion delay of each clock, from its port to the clock pins of the
registers and SRAMs, is given below in ps for the layout of release 1.3
(read-back of run 13, flat timing without a driver at the clock port, with
the 5% derates). Each SRAM clock pin hangs on the register tree behind its
clock gate and its buffers (sections 2.6 and 2.7), and the spare flops
hang on the ungated tree as registers do. The models give these delays,
derated, as the clock tree path arcs of the clock pins, and in run 13
they matched the flat ones within 0.09 ps (section 9.3). These notes give
no such table for release 1.5 or 1.6, whose models carry their own delays
in those arcs. On the layout of release 1.0, with the block's
``BUFx4_ASAP7_75t_L`` at the clock port, ``clk`` reached 289.5 to 370.7 ps
at SS, the least at the clock pin of a mesh macro (timer trials). That
case was not timed again on the layouts of release 1.1 to 1.6.

=========  ======  =========  =========
Clock      Corner  Least      Most
=========  ======  =========  =========
``clk``    SS      263.7      346.5
``clk``    FF      150.1      199.7
``pclk``   SS      169.2      198.3
``pclk``   FF      97.7       116.0
=========  ======  =========  =========

5 Resets and Ready Ports
========================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted low and asynchronously, and is released through a two-stage
synchronizer of its own clock, so the release needs no timing relation to
the clock. The clock must run during the reset, because the control
registers are reset synchronously below the synchronizer.

``cam_ready`` and ``mesh_ready`` fall as soon as ``rst_n`` falls, and
``apb_pready`` as soon as ``presetn`` falls, without a clock edge. These are
the combinational arcs of the models. The block's constraints bound the
path from each reset to its ready outputs to one period of the domain's
clock (the grade's ``clk`` period, 893 or 837 ps, and 5 ns), without a
hold check. The longest of these paths are given below in ps for the
layout of release 1.3 (read-back of run 13, flat timing in ``func``
mode).

==================================  ======  ======
Path                                SS      FF
==================================  ======  ======
``rst_n`` to ``cam_ready``          261.3   147.4
``rst_n`` to ``mesh_ready``         301.9   172.4
``presetn`` to ``apb_pready``       539.1   259.9
==================================  ======  ======

After a release the ready outputs stay low until the logic behind the port
has left reset, and no transfer is accepted while they are low. A reset
of any length closes them until then, since each is also held by its
unit's reset branch register, which takes over from the synchronizer's
output. The exact cycles are given in the specification, section 3.

``scan_en`` and ``scan_mode`` are tied low in normal operation.
``scan_mode`` bypasses both reset synchronizers.

6 Scan
======

6.1 Protocol
------------

The block has 16 scan chains of rising-edge scan flops, and every chain
holds flops of one clock only. In normal operation ``scan_en`` and
``scan_mode`` are 0. To shift, the tester sets both to 1, which selects
the scan input of every flop, opens the clock gates (their test enable is
``scan_en``) and bypasses both reset synchronizers. ``ptc_shift.sdc`` times
shift at a period of 10 ns on both clocks, with 3.0 ns of each period
outside the block at every scan port, and ``ptc_shift_ss.lib`` and
``ptc_shift_ff.lib`` give the top the scan ports' arcs in this mode.

A capture is one rising edge of each clock with ``scan_en`` at 0 and
``scan_mode`` at 1, at the ``shift`` period. The block's own capture check
times this state on the final layout, and ``scan_en`` must change at least
5 ns before the next rising edge of either clock (Barmouth-PTC Port
Interface, section 10.4). The check passed at SS and FF on the layout of
release 1.0 in run 8, on the ECO's layout in run 11, on the layout of
release 1.2 in run 12, on the layout of release 1.3 in run 13 and on the
layout of release 1.6 in run 16. Capture at the functional periods is
not timed.
The tester holds ``rst_n`` and ``presetn`` high through shift and capture.

Chains 0 and 1 shift on ``pclk`` and chains 2 to 15 on ``clk``, with
``scan_in[i]`` and ``scan_out[i]`` the ends of chain i. Their lengths in
the final layout of release 1.6 are given below, as ``scan_chains.txt``
gives them (run 16). Every load takes 630 shift cycles, the length of the
longest chain, with both clocks running, so the ``pclk`` chains take 201
padding bits ahead of their data. The longest chain is 4.2% over the
mean of 604.8 flops.

=============  ========  ======  =============================
Chains         Clock     Flops   Scan output
=============  ========  ======  =============================
0, 1           ``pclk``  429     inverted
2, 3, 5 to 15  ``clk``   630     as shifted in
4              ``clk``   629     inverted
=============  ========  ======  =============================

The 16 chains hold 9,677 flops, 858 of them on ``pclk``. Of these, 108
are the spare flops, two from each island, four of them on ``pclk``, the
pair of island 31 in chain 0 and that of island 32 in chain 1. The two
flops of an island stand next to each other in their chain, ``flop_0``
first, and never at a chain's head or end (section 11).
The ASAP7 scan flop drives the next scan input from its inverted output,
so a bit is inverted at every flop that it passes, and a chain of odd
length shows the complement of its input at its scan output.

No chain starts on the first stage of a synchronizer, whose data input
crosses clocks and which would have no hold check in ``func`` mode with
a constant at its scan input, or on a spare flop, whose inputs are all
constant in ``func`` mode. In release 1.3 the layout flow moved
``u_apb_regs.clear_mask[2]$_DFFE_PP_`` to the head of chain 0, ahead of
``u_apb_regs.u_core_sync.first_stage[5]$_DFF_P_`` (run 13), as in release
1.2.

The shift simulation of run 16 passed on release 1.6's chains, with
217,794 checks at the scan outputs and none failed. That of run 13 passed
on release 1.3's chains, with 219,082 checks.

The chains of release 1.6 are stitched anew on its placement and ordered
by clock leaf (section 6.2). In release 1.5 the ``pclk`` chains held 429
flops each, chain 2 held 631, chains 3 and 5 to 15 held 634 and chain 4
held 633, 9,730 flops in all with 92 spare flops, and a load took 634
shift cycles (run 15). In release 1.3 and 1.4 the ``pclk`` chains
held 428 flops each, chains 2, 3 and 5 to 15 held 634 and chain 4 held
631, 9,729 flops in all, and a load took 634 shift cycles. In release 1.2
the ``pclk`` chains held 426 flops each, chains 2, 3 and 5 to 15 held 628
and chain 4 held 621, 9,637 flops in all, and a load took 628 shift
cycles. In release 1.1 the ``pclk`` chains held 426 flops each, chains 2
to 5 held 628 and chains 6 to 15 held 627, 9,634 flops in all. In release
1.0.1 the ``pclk`` chains held 409 flops each, chains 2 and 5 to 15 held
625, chain 3 held 624 and chain 4 held 622, 9,564 flops in all, and a load
took 625 shift cycles.

6.2 Chain order
---------------

``scan_chains.txt`` is traced from the scan input ports through the final
database, so it follows any change of the chains. A line of kind
``chain`` gives the chain's index, clock, scan ports, length and whether
its scan output is inverted. A line of kind ``flop`` gives the chain,
the position from the scan input (0 next to ``scan_in``), whether the flop
holds the complement of the bit that entered at the scan input, and the
flop's instance name as the netlist gives it.

The chains are stitched by location on the placement, before the clock
tree exists. Once the tree is built, the clock tree stage takes each
chain's flops leaf by leaf, where a flop's clock leaf is the clock tree
buffer or gate that drives it. The leaves follow in the order in which the
chain first reached them, and the flops of one leaf keep their chain
order (Barmouth-PTC Passthrough Compositor, section 13.4). A chain keeps
its flops, its scan ports, each synchronizer's two stages and each
island's two spare flops, so its length does not change. A hop between
two flops of one leaf sees almost no clock skew and seldom needs a hold
cell. In release 1.6 the chains cross leaves at 870 hops, where they
crossed them at 4,507 in their order by location (clock tree stage of run
16). In release 1.5 they crossed leaves at 963 hops, and 551 hold cells
stood on scan hops (run 15). The chains of the census build, stitched by
location alone, crossed leaves at 4,755 hops and carried 2,266 hold
cells. These notes give no count of the hold cells on scan hops for
release 1.6.

7 Power
=======

7.1 Supply pins
---------------

The block's supply pins are vertical M9 stripes, 1.6 um wide, from
y = 2.151 um to 200.619 um, read from ``ptc.lef`` (read-back). They are
given below, with positions of the stripe centres from the lower left
corner.

=======  =======  ===================  =========
Net      Stripes  Centres              Pitch
=======  =======  ===================  =========
``VSS``  28       6.16 to 297.76 um    10.8 um
``VDD``  27       11.56 to 292.36 um   10.8 um
=======  =======  ===================  =========

The top's supply reaches the block only on these stripes. The grid below
them reaches the M1 and M2 rails through M8, M7, M6 and M5 straps, and the
SRAM macros through M5 straps over their M4 supply pins.

7.2 Current and static drop
---------------------------

The block draws 30.42 mW on the testbench workload in ``func`` mode at TT
(0.7 V) at the 90 Hz grade, 43.5 mA from each rail, and 32.42 mW at the
96 Hz grade, 46.3 mA from each rail (run 16). The workload runs at the
grade's ``clk`` period, 24.8 us at 893 ps and 23.3 us at 837 ps, and
takes about the same energy at both, so the power rises with the clock
rate. The current is the mean over the workload, the power divided by
the supply. Release 1.5 drew 30.10 mW at 893 ps (run 15), release 1.4
30.54 mW (run 14) and release 1.3 30.53 mW (run 13). The layout of
release 1.6 adds 9,283 cells where release 1.5's added 8,397 (section
2.10). The sign-off goals of 30.75 mW at 90 Hz and 32.80 mW at 96 Hz
(Barmouth-PTC Passthrough Compositor, section 14.3) hold.

The static drop, with each rail fed evenly over the whole length of its
M9 stripes, is given below for each grade of release 1.6 (run 16). Both
rails have their worst point at one clock buffer of the ``clk`` tree.

=======  =====  ========  ========  ===========  ===================================================
Net      Grade  Current   Power     Static drop  Worst point (um)
=======  =====  ========  ========  ===========  ===================================================
``VDD``  90 Hz  43.5 mA   30.42 mW  1.40 mV      ``clkbuf_leaf_3_clk`` at (245.05, 91.53)
``VSS``  90 Hz  43.5 mA   30.42 mW  0.95 mV      ``clkbuf_leaf_3_clk`` at (245.05, 91.80)
``VDD``  96 Hz  46.3 mA   32.42 mW  1.50 mV      ``clkbuf_leaf_3_clk`` at (245.05, 91.53)
``VSS``  96 Hz  46.3 mA   32.42 mW  1.02 mV      ``clkbuf_leaf_3_clk`` at (245.05, 91.80)
=======  =====  ========  ========  ===========  ===================================================

The drops are 0.20% and 0.14% of the supply at 90 Hz and 0.21% and 0.15%
at 96 Hz, against 0.09% and 0.10% in release 1.5 (run 15), 0.18% and
0.14% in release 1.3 (1.272 mV and 0.969 mV at ``clkbuf_leaf_14_clk``,
run 13) and 0.14% and 0.13% in release 1.2 (run 12). The power of release
1.6 is split below by kind of cell at each grade (run 16), with the
splits of release 1.3 (run 13) and release 1.2 (run 12) for comparison.
Leakage is part of each figure and is also given on its own. These notes
give no such split for release 1.5.

=======================  ===========  ===========  ===========  ===========
Part                     1.6, 90 Hz   1.6, 96 Hz   Release 1.3  Release 1.2
=======================  ===========  ===========  ===========  ===========
SRAM macros              14.61 mW     15.58 mW     14.61 mW     14.61 mW
Registers                8.16 mW      8.69 mW      8.04 mW      8.00 mW
Other logic              4.13 mW      4.40 mW      4.05 mW      4.11 mW
Clock trees              3.52 mW      3.75 mW      3.84 mW      3.58 mW
**Total**                30.42 mW     32.42 mW     30.53 mW     30.30 mW
Leakage, in the above    1.40 mW      1.40 mW      1.33 mW      1.36 mW
=======================  ===========  ===========  ===========  ===========

In release 1.3 the power rose by 0.24 mW, mostly in the clock trees,
which then also clocked the 92 spare flops. The spare cells themselves
drew 0.12 mW on the workload, nearly all of it in the flops, whose clocks
run while their data inputs and the gates' inputs stay on their ties. In
release 1.2 the SRAM macros accounted for 29.72 mW of the fall of
29.80 mW from release 1.1's 60.10 mW (run 11), since each is clocked only
in its access cycles (section 2.6). Release 1.0 drew 60.06 mW (run 8).
The SRAMs' share includes the power that the specification gives the
macros beyond their Liberty, which scales with the access rate: 12.8 mW
at 90 Hz (1.5 mW for each ring macro and 0.4 mW for each mesh macro) and
13.74 mW at 96 Hz (1.61 mW and 0.43 mW).

The specification allows 2% of each rail (14 mV at 0.7 V) from the bumps
to the cells. Static drops add from level to level, so the SoC's grid and
bumps may take 12.7 mV on either rail up to the block's stripes. The
block's figure assumes the supply ideal along every stripe. Drop along
the stripes from the SoC's feed points, on M9 at about 0.4 ohm a square,
falls in the SoC's share.

8 Timing at the Top
===================

8.1 With the timing models
--------------------------

The top reads ``ptc_ss.lib`` at its slow corner and ``ptc_ff.lib`` at its
fast corner in its functional mode, ``ptc_shift_ss.lib`` and
``ptc_shift_ff.lib`` in its scan shift mode, and the abstract for the
layout. Every arc counts from the block's ``clk`` or ``pclk`` pin and
includes the insertion delay of the block's tree, which the clock pins
give as their clock tree path arcs. The top's tree must allow for that
delay, so that the block's registers and the top's registers that exchange
data with it are clocked together. Timed with the models, the top's paths
into and out of the block are checked whole, and the budgets of section
4.2 are only the share that the block was closed against.

The models carry the block's derates on every arc (section 2.2), so the
top puts no derate of its own on the ``ptc`` cell, as on any hard macro.
A top that sets a global derate sets the derate of the instance back to 1,
for example ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0``
on the instance, and likewise for ``-cell_check``. Derated a second time,
the early clock-to-output arcs would come out about 5% early and the late
ones 5% late, which costs the top margin but hides no miss. No extra
margin is owed on any arc. The read-back of run 16 found every arc of the
four models of release 1.6 within its tolerances at both grades,
optimistic by at most 0.26 ps (section 9).

In its functional mode the top holds ``scan_en`` and ``scan_mode`` at 0
by case analysis and sets a false path to ``scan_out``. In its shift mode
it reads the shift models, which give the scan ports their arcs to the
clock of each chain (section 6.1) and time the functional ports at the
shift period.

8.2 Flat
--------

For flat timing the top reads the kit's Liberty of the corner in LVT, RVT
and SLVT and the SRAM views, links ``ptc.v`` with its own netlist, and
reads ``ptc.spef`` with ``read_spef -path`` and the instance name of each
copy. Paths inside the block are then timed with the top's clock tree and
constraints. For the block alone, ``ptc_func.sdc`` or
``ptc_96hz_func.sdc``, as the grade requires, and ``ptc_shift.sdc`` time
each mode as the block's own constraints do (section 2.4), in a
session that reads one corner's Liberty. A flat top that holds its own
scan enable at 1 in shift mode meets the clock gates' arc condition of
section 2.4 inside the block: it holds the enable at the scan flops, as
``ptc_shift.sdc`` does, or leaves the registers behind the gates untimed.

9 Read-back
===========

``make readback`` reads the views as an integrator reads them, with the
router for the abstract and the timer (``sta``) for the rest, one mode and
corner a session, and fails on any miss. It reads the views of each grade
in a folder of its own: that grade's ``func`` hand-off file, the
``shift`` file and the one set of models, every session at the grade's
``clk`` period. It reads the views of release 1.6, those of its final
layout, and passed on them at both grades in run 16. The results of run
16 are given below, in ps on the hand-off netlist and SPEF.

==================================  ===========  ===========
Figure                              893 ps       837 ps
==================================  ===========  ===========
``func`` setup at SS                +94.620      +38.619
``func`` hold at FF                 +10.272      +10.272
``shift`` setup at SS               +6,059.327   +6,059.327
Figures unequal to own constraints  0            0
Registers timed, and untimed        9,691, 0     9,691, 0
Model arcs, most optimistic         0.258        0.258
Model arcs, most pessimistic        1.146        1.146
Pessimism bound                     17.86        16.74
==================================  ===========  ===========

The hand-off files gave the slack of the block's own constraints for
every path group and port at both grades. The model arcs are the same at
both grades within 0.001 ps, since none of them depends on the period
(section 2.2), and only the bound on the pessimistic side differs. In
both modes the most optimistic arc is the falling reset arc from
``rst_n`` to ``mesh_ready`` at SS (0.257 ps in ``func`` mode, 0.258 ps in
``shift`` mode), and the most pessimistic the late arc of
``scan_out[14]`` at SS (1.146 ps). At FF every arc lies within 0.120 ps
on the optimistic side and 0.525 ps on the pessimistic side.

The figures in sections 9.1 to 9.3 are from run 13, on the views of
release 1.3, which passed the same steps: the constraints, the register
count, the abstract and all four models. They show what each step
compares and do not hold for the views of release 1.6. Release 1.5's
figures are in its release run, run 15, release 1.2's in run 12, release
1.1's in run 11 and release 1.0.1's in run 10.

9.1 Constraints and untimed registers
-------------------------------------

Each mode and corner is timed twice on ``ptc.v`` and ``ptc.spef``, once
with the block's own constraints and the sign-off procedures, with the
clock gates read as sign-off reads them (section 2.4), and once with the
hand-off file alone and the kit's Liberty as it stands. The worst slack of
every path group and of every port, setup and hold, must be equal to
1 fs. The worst slacks are given below in ps, with the number of figures
compared.

======  ======  =======  ========  ========  =======  =======
Mode    Corner  Check    Own       Hand-off  Figures  Unequal
======  ======  =======  ========  ========  =======  =======
func    SS      setup      28.084    28.084      595        0
func    SS      hold       32.588    32.588      595        0
func    FF      setup     299.209   299.209      594        0
func    FF      hold        8.510     8.510      594        0
shift   SS      setup    6064.569  6064.569      643        0
shift   SS      hold       32.588    32.588      643        0
shift   FF      setup    6518.063  6518.063      643        0
shift   FF      hold        8.510     8.510      643        0
======  ======  =======  ========  ========  =======  =======

Each session compares the same figures as in release 1.1. Release 1.1
compared 10 figures more than release 1.0.1, the setup and hold slacks of
``apb_pwdata[25]`` to ``apb_pwdata[29]``, which ``FALLBACK`` reads. The
``shift`` sessions of release 1.0 compared 605 figures, before the
registers behind the clock gates had paths in both.

The same sessions count the untimed registers. Every register and SRAM
macro of the netlist is counted; its inputs other than the clock that are
not constant in the mode are its data inputs, and it is untimed if none of
them has a setup check or none has a hold check. A register whose data
inputs come only from ports that the constraints release from hold (the
asynchronous resets ``rst_n`` and ``presetn``) is counted apart. A count
of untimed registers above zero fails the read-back.

======  ======  ===========  =========  =======  =============
Mode    Corner  Constraints  Registers  Untimed  Hold released
======  ======  ===========  =========  =======  =============
func    SS      own              9,743        0              2
func    SS      hand-off         9,743        0              2
func    FF      own              9,743        0              2
func    FF      hand-off         9,743        0              2
shift   SS      own              9,743        0              2
shift   SS      hand-off         9,743        0              2
shift   FF      own              9,743        0              2
shift   FF      hand-off         9,743        0              2
======  ======  ===========  =========  =======  =============

The count is 92 above release 1.2's 9,651, the spare flops. Both hold
the 9,150 registers of synthesis, the ten SRAM macros and 491 register
copies, where release 1.1 kept the 488 of release 1.0 and counted 9,648.
Release 1.1's count was 70 above release 1.0.1's 9,578, the registers
that the ECO added.

The two registers released from hold are the first stages of the reset
synchronizers, ``u_core_reset_sync.release_stage[0]`` and
``u_apb_reset_sync.release_stage[0]``, whose data input is tied high and
whose only other input is the asynchronous reset. Their recovery checks
are timed.

These slacks are on the hand-off SPEF. Sign-off's own extraction gave
+38.5 ps of setup at SS and +7.2 ps of hold at FF on the same layout (run
13). The worst hold at SS, in both modes, ends at the scan input of
``u_geometry.q_y_scaled_delay[8][27]$_DFF_P_``, and the worst hold at FF,
in both modes, at the write data pin ``wd_in[2]`` of mesh macro 0, whose
hold check carries the SRAM margin of 20 ps (section 4.1). The hand-off
files give the same end points. Sign-off's extraction puts its worst
hold at the same two end points, on the paths from
``u_geometry.v_part_s9[1][5]$_DFF_P_`` and from
``u_row_setup.u_mesh_store.write_data[2]$_DFF_P_``.

9.2 Abstract
------------

``ptc.lef`` is read with the kit's technology LEF into a small top that
places the block once in R0 and once in MY. Every signal pin must lie on
the edge and in the order that ``pin_order.txt`` gives, in R0 at its
listed position, and in MY mirrored. The result of run 13 is given
below, the same as that of release 1.2, 1.1 and 1.0.1. The abstract of
release 1.6 is that of release 1.3 byte for byte, and run 16 read it back
with the same pin counts at both places.

=====  =====  =====  =====  =====  =================================
Place  North  West   South  East   Order
=====  =====  =====  =====  =====  =================================
R0     212    83     34     0      as listed, from ``px_in_rgba[0]``
MY     212    0      34     83     north and south reversed
=====  =====  =====  =====  =====  =================================

The supply pins read back as 27 shapes of ``VDD`` and 28 of ``VSS``, all
on M9.

9.3 Timing models
-----------------

Each model is read into a top that holds one ``ptc`` cell, with the
clocks at their ports, zero delays at every port, no uncertainty, no
driving cell, no derate and 5 fF on every output. The flat side is
``ptc.v`` and ``ptc.spef`` with the hand-off file of the mode less its
driving cells, under the same conditions. The figures compared are the
latest arrival at each input before the capturing edge (setup) and its
earliest change after it (hold), the latest and earliest arrival at each
output after the launching edge, the longest delay from each input to
each output that it reaches without a register (the reset arcs), each for
the rising and the falling change at the port, and the least and most
insertion delay of each clock.

A model arc may be optimistic by at most 1.0 ps, which is about what the
router, which writes the models, and the timer differ by on one path, at
both grades. It may be pessimistic by at most 2% of the grade's ``clk``
period, 17.86 ps at 893 ps and 16.74 ps at 837 ps. A pessimistic arc
costs the top margin but hides no miss, and one far off would show a
wrong arc. A figure that the flat timing has and the model lacks fails.
The largest difference of each kind is given below, in ps, with model
minus flat, so that a positive setup, hold, late or reset figure and a
negative early figure are pessimistic. The last lines give the most
optimistic and the most pessimistic arc of each model.

=============  ==========  ==========  ==========  ==========
Figure         func SS     func FF     shift SS    shift FF
=============  ==========  ==========  ==========  ==========
compared            1,178       1,178       1,274       1,274
setup              +0.320      +0.283      +0.319      +0.282
hold               -0.243      +0.208      -0.243      +0.208
late               +1.134      +0.521      +1.134      +0.521
early              -0.474      -0.178      -0.549      -0.218
reset arcs         +0.561      +0.116      +0.574      +0.176
insertion          -0.092      +0.062      -0.092      +0.062
optimistic          0.293       0.158       0.294       0.158
pessimistic         1.134       0.521       1.134       0.521
=============  ==========  ==========  ==========  ==========

The compared line counts the port figures that both sides give, as in
release 1.1, and leaves out the four insertion delays. Each model
compares the same figures as in release 1.1 and 1.2. Release 1.1 compared
20 more than
release 1.0.1, the setup and hold arcs of ``apb_pwdata[25]`` to
``apb_pwdata[29]`` for each edge.

All four models passed, with no arc optimistic by more than 0.29 ps or
pessimistic by more than 1.13 ps, and none of the flat figures missing.
The most optimistic arcs are setup arcs: that of ``apb_pwdata[0]`` at SS
and that of ``mesh_data[45]`` at FF, in both modes. The most pessimistic
are the late arcs of ``scan_out[13]`` at SS and of ``scan_out[6]`` at FF.
The largest setup differences are on ``mesh_data[9]`` at SS and
``apb_paddr[10]`` at FF, the largest early ones on ``mesh_ready`` at SS,
``apb_prdata[3]`` in ``func`` mode at FF and ``scan_out[5]`` in ``shift``
mode at FF, and the largest reset arc differences on the path from
``presetn`` to ``apb_pready`` at SS and from ``rst_n`` to ``mesh_ready``
at FF, all pessimistic. The largest hold difference at SS, on
``mesh_data[9]``, is optimistic by 0.24 ps.

The models of release 1.2 and later are written with the router timing
the inputs of a gate one at a time, as the timer does (Tools of the ptc
Flow, section 2). Release 1.1's models were written with the router's default,
which times the inputs of a gate that carry one signal as switching
together. The ready outputs are driven through such gates, and the early
arcs of ``cam_ready`` and ``mesh_ready`` came out up to 16.3 ps early
against flat timing (run 11). The early arcs of the three ready outputs
now lie within 0.55 ps of flat timing (run 13). The models give some figures that
the flat side lacks, which the read-back lists and does not judge: early
arcs of ``scan_out`` in ``func`` mode, hold arcs of the resets, which the
block's constraints release, and setup arcs of ``presetn``, which the
constraints bound by a maximum delay.

**The miss of release 1.0.** The read-back of release 1.0 found the
earliest change of ``apb_pready`` after ``pclk`` 1.1 ps later in
``ptc_ff.lib`` than in flat timing, and failed on it. The cause was in the
read-back, not in the model. It searched the paths to each output with one
path kept for each sequence of pins. Flat, the rising and the falling
change of ``apb_pready`` take different paths and both were kept; in the
model both edges run over the one arc from ``pclk`` to ``apb_pready``, so
only one was kept, and it was the falling one. The read-back thus set the
model's falling edge, 223.343 ps, against the flat rising edge, 222.243
ps. Edge by edge, the model's rising edge is 222.071 ps against 222.243 ps
flat and its falling edge 223.343 ps against 223.407 ps, both earlier and
so pessimistic for hold (timer trials, with the release 1.0 model and the
top derate of that read-back). The read-back now finds every input and
output figure for each edge on its own, and the tolerances stay as they
were. The derates that the models now carry give the same figures: the
rising and falling edges of ``apb_pready`` read 222.071 and 223.343 ps in
``ptc_ff.lib`` of release 1.0.1 with no derate at the top. No guard band
was needed.

The models leave out, or differ from the block's own timing in, the items
below.

- Exceptions given with ``-to`` or ``-through``, as the model writer
  leaves them out (above).
- The bound of one period on ``rst_n`` and ``presetn``. The models give
  ``presetn`` a setup arc to ``pclk`` and ``rst_n`` one to ``clk``, where
  the block's constraints time a maximum delay.
- Clock uncertainty, which the top sets.
- At-speed capture: the models cover ``func`` and ``shift`` mode only.

9.4 Damaged views
-----------------

Each comparison of the read-back was seen to fail on a damaged copy of
the views of release 1.0.1 (``make readback READBACK_VIEWS=...
READBACK_DIR=...``), with the netlist, the parasitics and the abstract of
that release. The damaged copies were not made again from the views of
release 1.1, 1.2 or 1.3. On release 1.4's views two of the damages below
were made again: a copy with the hold arcs of ``scan_in[2]`` in
``ptc_shift_ss.lib`` and of ``apb_psel`` in ``ptc_ss.lib`` each lowered by
20 ps failed the ``func`` SS and ``shift`` SS model steps, with arcs
20.1 ps and 20.2 ps optimistic, and passed the others. The same damage
to release 1.5's views failed the same two steps, with arcs 20.0 ps and
20.2 ps optimistic (run 15's build), and passed the others. The damage to
the ``shift`` constraints was not made again.

- With the ``ptc_shift.sdc`` of release 1.0, which holds ``scan_en`` at
  its port: 4,195 registers untimed in ``shift`` mode at SS and at FF, and
  467 figures a corner unequal to the block's own constraints. The
  constraints step failed.
- With ``ptc_shift_ss.lib`` whose hold arc of ``scan_in[2]`` was lowered
  by 20 ps: that arc 20.0 ps optimistic, and the ``shift`` SS model step
  failed.
- With the ``func`` models of release 1.0, which carry no derate on their
  delay and clock tree path arcs, and no derate at the top: 318 figures a
  corner optimistic (170 late arcs, 138 early, 6 reset arcs and the 4
  insertion delays), up to 31.9 ps at SS. Both ``func`` model steps
  failed.

Release 1.0's read-back had been seen to fail on a copy of ``ptc_ss.lib``
with the hold arc of ``apb_psel`` lowered by 20 ps.

10 Estimates
============

The figures below rest on estimates, which are given with their source.

- The SRAM macros have a typical view only. Their timing is derated by 10%
  at every corner, and their power at TT comes from that view and from the
  specification's macro power of each grade, 1.5 mW for each ring macro
  and 0.4 mW for each mesh macro at 90 Hz and 1.61 mW and 0.43 mW at
  96 Hz (run 16). A macro's clock power comes from its Liberty
  for the cycles in which the workload clocks it. Of the ten hold paths
  that the sign-off report of run 13 gives at FF, the five worst of each
  clock (7.2 ps to 17.5 ps), four end on write data pins of the mesh
  macros (7.2 ps to 11.3 ps), beyond the SRAM hold margin of 20 ps. In
  run 12 none of the ten ended on an SRAM pin. In run 15 the worst hold
  path at FF ends on a scan hop, and the SRAM inputs keep +20.8 ps of
  hold slack at FF with that margin included, so their hold rests on the
  typical view less than it did in release 1.3 and 1.4. In run 16 the
  worst hold path at FF again ends on a scan hop, and the SRAM inputs
  keep +21.0 ps.
- The static drop assumes each rail ideal along the whole length of its
  M9 stripes (run 13).
- The power runs the testbench workload at TT without cell delays, so
  glitch power is left out (run 13).
- The DRC deck of the sign-off run checked 126 of the die's 630 windows of
  the layout of release 1.6 in run 16, as of the layout of release 1.3 in
  run 13, of the layout of release 1.2 in run 12, of the ECO's layout in
  run 11 and of the layout of release 1.0 in run 8, with no violation. The
  other windows were not checked.
- The models were written by the router's delay calculation, timing the
  inputs of a gate one at a time as the timer does. It differs from the
  timer's by up to 1.15 ps on one port arc on the pessimistic side, and
  by at most 0.26 ps on the optimistic side (section 9, read-back of
  run 16).
- The models' derates on their delay and clock tree path arcs are applied
  by the script that writes the views, from the constraints' 5% (section
  2.2).

11 Spare Cells
==============

11.1 Islands
------------

Release 1.6 holds 864 spare cells, placed and routed to ties and all
unused, so that a later fix of the block's function can be made in its
metal layers alone. They stand in 54 islands of 16 cells. The core is
divided into 10 x 8 grid cells of 29.75 x 24.81 um, and an island stands
on two rows at the centre of each grid cell where both rows are free. Of
the 80 centres, 48 fall on free rows. Of the 32 that fall on a macro, its
halo or the 6 um strip in front of an SRAM's pin edge, 26 are dropped
and 6 move within their grid cell: beside the two mesh macros (islands
04, 05, 10 and 11) and at the west and east edges (islands 42 and 43).
Every row point of the final layout lies within 27.73 um of an island,
measured as Manhattan distance, and the largest distance lies near the
north-east corner at (299.70, 200.47) um (own spare check, run 16). The own spare check holds that distance to 5%
of the grade's ``clk`` period of wire at 1.421 ps/um: 29.45 um at 96 Hz
and 31.42 um at 90 Hz, and it passed at both grades. The specification
derives the pitch and the grid (Barmouth-PTC Passthrough Compositor,
sections 11.2, 11.3 and 14.5).

Releases 1.3 to 1.5 held 736 spare cells in 46 islands on a grid of
10 x 7 cells of 29.75 x 28.35 um, with the largest distance 29.65 um
(runs 13 and 15) against a limit of 30 um. In release 1.5 the ``pclk``
islands were 25 and 31, and in release 1.3 and 1.4 islands 31 and 32.

The islands of release 1.6 are given below with the centre of their
cells, measured from the lower left corner of the outline, and the clock
of their flops (own spare check, run 16). The two islands nearest the
centroid of the ``pclk`` registers of the placement, islands 31 and 32,
take their flops on ``pclk``, and every other island on ``clk``.

======  ========  ========  ========  ======  ========  ========  ========
Island    x (um)    y (um)  Clock     Island    x (um)    y (um)  Clock
======  ========  ========  ========  ======  ========  ========  ========
00         46.21     14.60  ``clk``   27        165.38    113.81  ``clk``
01        135.50     14.73  ``clk``   28        194.98    113.70  ``clk``
02        165.22     14.60  ``clk``   29        254.49    113.69  ``clk``
03        254.49     14.60  ``clk``   30         46.14    138.53  ``clk``
04        118.33     14.61  ``clk``   31        105.73    138.46  ``pclk``
05        182.61     14.60  ``clk``   32        135.52    138.43  ``pclk``
06         46.21     39.44  ``clk``   33        165.22    138.53  ``clk``
07        135.48     39.44  ``clk``   34        194.98    138.54  ``clk``
08        165.26     39.49  ``clk``   35        254.47    138.58  ``clk``
09        254.49     39.44  ``clk``   36         46.20    163.38  ``clk``
10         97.37     46.46  ``clk``   37        105.77    163.16  ``clk``
11        203.62     46.46  ``clk``   38        135.39    163.49  ``clk``
12         46.15     64.29  ``clk``   39        165.22    163.38  ``clk``
13        105.36     64.28  ``clk``   40        194.98    163.38  ``clk``
14        135.48     64.29  ``clk``   41        254.49    163.37  ``clk``
15        165.37     64.43  ``clk``   42          5.06    173.63  ``clk``
16        194.92     64.38  ``clk``   43        295.85    173.63  ``clk``
17        254.53     64.29  ``clk``   44         16.45    188.21  ``clk``
18         46.10     89.10  ``clk``   45         46.21    188.22  ``clk``
19        105.52     89.07  ``clk``   46         75.95    188.19  ``clk``
20        135.50     89.15  ``clk``   47        105.72    188.21  ``clk``
21        165.21     89.18  ``clk``   48        135.40    188.21  ``clk``
22        194.98     89.10  ``clk``   49        165.16    188.21  ``clk``
23        254.45     89.08  ``clk``   50        194.98    188.21  ``clk``
24         46.21    113.69  ``clk``   51        224.73    188.19  ``clk``
25        105.72    113.69  ``clk``   52        254.49    188.21  ``clk``
26        135.49    113.70  ``clk``   53        284.24    188.21  ``clk``
======  ========  ========  ========  ======  ========  ========  ========

11.2 Cells and names
--------------------

Every island holds the cells below, all in RVT (``_ASAP7_75t_R``). A cell
is named ``spare_NN_`` followed by its name in the island, where NN is the
island's number, for example ``spare_07_nand2_1`` or ``spare_31_flop_0``.
The island's two tie nets are ``spare_NN_low`` and ``spare_NN_high``. The
flops, the NAND and NOR gates and the low tie stand on the lower of the
island's two rows, and the other cells on the upper one.

=================  =====  ========================  =================================
Cell               Count  Name in the island        Inputs or output
=================  =====  ========================  =================================
``NAND2x2``        2      ``nand2_0``, ``nand2_1``  ``spare_NN_high``
``NOR2x2``         2      ``nor2_0``, ``nor2_1``    ``spare_NN_low``
``INVx2``          2      ``inv_0``, ``inv_1``      ``spare_NN_low``
``AOI21x1``        1      ``aoi21``                 ``spare_NN_low``
``OAI21x1``        1      ``oai21``                 ``spare_NN_high``
``XOR2x2``         1      ``xor2``                  ``spare_NN_low``
``AO22x2``         1      ``ao22``                  ``spare_NN_low``
``BUFx4``          1      ``buf``                   ``spare_NN_low``
``HB1xp67``        1      ``delay``                 ``spare_NN_low``
``SDFHx1``         2      ``flop_0``, ``flop_1``    D on ``spare_NN_low``, scan as
                                                    below
``TIELOx1``        1      ``tielo``                 drives ``spare_NN_low``
``TIEHIx1``        1      ``tiehi``                 drives ``spare_NN_high``
=================  =====  ========================  =================================

The kit has no multiplexer, so ``AO22x2`` stands in for one. ``HB1xp67`` is
the kit's hold delay cell, and ``BUFx4`` drives a long wire. In release
1.3 repair sized six spare flops up to ``SDFHx2``, each the ``flop_1`` of
its island (islands 00, 05, 11, 28, 34 and 45), where the scan hop that
it drives was long (run 13). In release 1.6 five spare flops are
``SDFHx2``, each the ``flop_1`` of its island (islands 00, 11, 43, 49 and
51, final netlist of run 16). The final netlist gives the master of every
spare.

The gate outputs are open. The gates, the ties and the two tie nets carry
dont_touch, so timing repair neither sizes nor removes them. The
spare flops do not, since a dont_touch flop stops the clock tree builder.
Each spare flop takes its clock from the ungated tree of ``clk`` or
``pclk``, ``scan_en`` on its scan enable, and its place in a chain of its
clock. Its inverted output ``QN`` drives the next scan input of the chain.
The own spare check holds every island of the final layout to this mix,
these names, ties, open outputs, dont_touch settings, clocks and chain
places.

11.3 Using the spares
---------------------

A metal-only fix uses a spare gate by cutting the inputs that it needs
from the island's tie net and wiring them to the new nets, and by wiring
the gate's open output to its loads. Inputs that the fix does not use
stay on their tie. The NAND and OAI inputs are tied high and every other
input low, so each gate left on its ties drives a constant.

A spare flop has no reset. A fix that uses one builds the reset into its
data input, as the block's synchronous resets are built. The two flops of
an island stand next to each other in their chain, ``flop_0`` first, with
the scan input of ``flop_1`` on the ``QN`` of ``flop_0``, and never at a
chain's head or end. A used pair can therefore serve as a two-flop
synchronizer without moving the chain. A fix that uses one flop of a
pair alone, or puts a flop on another clock, rewires the scan chain in
metal: the pair's neighbours in the chain are reconnected, so the chain
lengths and ``scan_chains.txt`` change, and the fix's ECO must say so.
Every chain holds flops of one clock only (section 6.1).

A spare costs its wires as well as its own delay. With an x1 driver
ahead of it and an x2 spare, a spare at a distance d from the change
costs 1.42 ps of wire for each um of d at SS, so a spare 30 um away costs
about 43 ps of wire, and a ``NAND2x2`` there lengthens its path by about
70 ps (Barmouth-PTC Passthrough Compositor, section 11.2). The wire
budget of a spare is 5% of the grade's ``clk`` period, 41.85 ps at 96 Hz
and 44.65 ps at 90 Hz, which every row point of release 1.6 meets with
its nearest island (section 11.1). A fix is signed off at both grades,
so the 96 Hz grade's budget binds. A fix on a path with less setup slack
than its spare costs at SS takes a nearer spare, uses the island's
``BUFx4`` to drive the long wire, or goes to the base layers. Hold is eased by any spare, since a spare adds delay.

A metal-only fix changes no port, pin, outline or pin order, so the top
keeps the abstract, the floorplan and the pin order of release 1.6. The
models, the constraints and the chain file are written again from the
fixed layout. Release 1.4 was made so on the layout of release 1.3, with
a sign-off whose frozen table kept the base layers of that layout
(section 2.8).

11.4 Spares used
----------------

Release 1.6 uses no spare, and all 864 are left (own spare check at
both grades, run 16). Both ``pclk`` pairs, those of islands 31 and 32,
are free. Release 1.5 used none of its 736 spares (run 15). The sync
polarity bits, which release 1.4 built from spares, were RTL registers in
release 1.5 (section 2.9), so the spares that release 1.4 used were free
again.

A used spare keeps its name, its place, its dont_touch setting and, for
a flop, its chain place. Release 1.4 used 26 spares in six islands and
left 710, and its list of used spares stood beside the change's final
database for the own spare check. The islands that release 1.4's change
touched are given below, numbered on the 10 x 7 grid of releases 1.3 to
1.5, and every other island was whole.

======  ===============================================  ================================
Island  Used                                             Left
======  ===============================================  ================================
25      ``flop_0``, ``flop_1``, ``inv_0``, ``inv_1``,    ``nand2_0``, ``nand2_1``,
        ``nor2_0``, ``nor2_1``, ``ao22``                 ``aoi21``, ``oai21``, ``xor2``,
                                                         ``buf``, ``delay``
26      ``inv_0``, ``ao22``                              10 gates and both flops
31      ``flop_0``, ``flop_1``, ``inv_0``, ``inv_1``,    ``nand2_0``, ``nand2_1``,
        ``nor2_0``, ``nor2_1``, ``ao22``, ``oai21``      ``aoi21``, ``xor2``, ``buf``,
                                                         ``delay``
32      ``inv_0``, ``inv_1``, ``nor2_0``, ``nand2_0``,   ``nand2_1``, ``nor2_1``,
        ``ao22``, ``oai21``                              ``aoi21``, ``xor2``, ``buf``,
                                                         ``delay``, both flops
39      ``xor2``                                         11 gates and both flops
40      ``inv_0``, ``xor2``                              10 gates and both flops
======  ===============================================  ================================

In release 1.4 both ``pclk`` flops of island 31 held the staged
polarity bits, and every row point still lay within 29.65 um of an
island (run 14).
