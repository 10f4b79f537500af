.. ==========================================================================
.. design_review.rst   Findings of the design review of ptc
.. ==========================================================================

==========================
Barmouth-PTC Design Review
==========================

1 Findings
==========

The implementation plan was reviewed against the block implementation
specification before design work began. Each finding below was fixed in the plan, and no target was relaxed.
The findings are listed below with the failing case, its severity, the fix
as the design now has it, the test or run that covers it, and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A right tap at u = 1023 + 26/64 on camera row 100. The old rule
       fetched word 128 when ``u0[2:0]`` was 7, which wrapped to word 0 in
       the 7-bit field, so column 1,023 was blended with column 0.
     - high
     - Taps are clamped before they are split, with ``u1 = min(u0 + 1,
       1023)`` and ``w1 = u1 >> 3``, and the other bank is read only when
       ``w1`` differs from ``w0``. When ``v1`` is clamped onto ``v0`` both
       row taps come from one pair, and the vertical pass uses its result
       twice.
     - Testbench run ``edges``, with coordinates at and beyond all four
       image edges and the band edges, checked bit-exact.
     - passes
   * - R2
     - Each filter pass is a two-tap 10-bit weighted sum of about 0.45 ns
       at SS. Spread over four stages, each stage ends with about 0.5 ns
       of slack against the specification's stage-balance limit of 223 ps.
     - medium
     - The filter has one stage a pass, and its first adder levels may sit
       in the excepted read stage. Stages that no unit fills are plain
       delay in blend and output. The geometry's stage count is set from
       the fixed-point study.
     - The stage-balance script ``scripts/stage_balance`` on the placed
       design, with every internal stage's worst slack.
     - passes after the rebalance: worst 137.9 ps, stage 5 (run 5)
   * - R3
     - 3,680 pixels in a 3,840-cycle line give 0.958 pixels a cycle, so a
       correct design misses the specification's goal of 1.0.
     - medium
     - The figure counts composited pixels, each checked against the
       model, over the cycles from the first to the last ``px_out_de`` of
       each row, summed over the rows.
     - Testbench run ``workload`` (figure ``pixels_per_cycle``) and the
       goal in the sign-off run.
     - passes (1.0)
   * - R4
     - The block is enabled and ``rst_n`` is held low for 16 cycles in
       mid-frame. The active registers' clock gate opens only at a commit,
       so they keep their values and the block stays enabled. In a
       four-state simulation the status, mesh write state and staging
       flags stay unknown, and so does ``cam_ready``.
     - high
     - Each clock gate's enable is its group's load condition ORed with
       the group's reset.
     - Testbench run ``reset_core`` with the block enabled, and the
       four-state reset simulation, in which no control output may be
       unknown after reset.
     - ``reset_core`` and the four-state check pass (run 5)
   * - R5
     - The second stage of the core reset synchronizer drives hundreds of
       control registers, and cloning it breaks the synchronizer's
       structure. A register tree below it delays the logic by two or
       three cycles while ``cam_ready`` follows the synchronizer, so a
       beat offered just after release is accepted and lost.
       ``apb_pready`` was not gated by reset at all.
     - high
     - Each synchronizer feeds a register tree of fixed depth with at most
       24 loads a register, and its stages are never cloned. Each ready
       port is driven from a leaf of the same depth as the logic behind
       it, ANDed with the synchronizer's asynchronous output.
     - Testbench runs ``reset_core`` and ``reset_apb``, with a transfer
       offered in every cycle around the release, on the RTL and the
       netlists. The fanout script and the sign-off crossings check.
     - runs pass; reset trees within 24 loads; crossings pass (run 5)
   * - R6
     - Taps are clamped to the newest row N. If N advanced when the last
       beat was accepted, words 126 and 127 would still be staged, and a
       read of them would return row N - 16 of the same slot, held under
       the new tag.
     - medium
     - A camera row is complete only when its last word has been written
       into its macro.
     - Testbench run ``backpressure``, with the camera just behind the
       display so that taps sit on the newest row and writes wait for
       reads of the same bank.
     - passes
   * - R7
     - A ``mesh_sof`` accepted in the cycle in which vsync swaps the
       macros lands in the macro that has just become active. A complete
       mesh that no new mesh follows swaps back and forth at every vsync.
     - medium
     - Completion is counted at the macro's write port and cleared by the
       swap. A beat accepted at the edge at which the vsync is sampled, or
       later, belongs to the next mesh, and ``mesh_ready`` is low in the
       cycle that follows that edge.
     - Testbench run ``mesh``, with ``mesh_sof`` and the last beat on and
       around the vsync, an incomplete mesh, and two frames without a new
       mesh.
     - passes
   * - R8
     - With a commit pending, ``presetn`` resets the request and the
       staged set at one edge, while the core still sees the old request
       for up to 2.7 ns and can copy a reset or partly reset set. Under
       ``rst_n``, an acknowledge that the reset cuts short is seen in the
       APB domain only in some cases.
     - medium
     - Under ``presetn`` the request is reset at the first ``pclk`` edge
       and the staged set two cycles later, and the core copies only while
       its synchronized request is high. The specification states that a
       commit acknowledged just before a core reset may or may not be
       applied again.
     - Testbench runs ``commit``, ``reset_apb`` and ``reset_core``, with
       each reset asserted around a pending commit and around the copy.
     - runs pass
   * - R9
     - A ``fakeram_256x64`` turned by 90 degrees has its M4 supply stripes
       parallel to the M5 straps, so most of them meet no strap and the
       grid check fails. Its pins would also need wrong-way M4.
     - medium
     - The mesh macros stay in R0 or MY, flush against E1 and O1, with
       their pins facing east or west into the row setup.
     - The floorplan check script's macro orientation check, and the
       sign-off grid and macros checks.
     - floorplan check, sign-off grid and macros pass (run 5)
   * - R10
     - Camera and mesh inputs captured below clock gates see 54 to 65 ps
       of extra insertion delay at SS, against a port-register skew limit
       of about 30 ps.
     - medium
     - Every ``cam_*`` and ``mesh_*`` input is first captured in a plain
       register on the ungated port branch, and gating starts behind it.
     - The sign-off clocks check on port registers, and the project's skew
       script.
     - port registers within 6 ps of the mean (run 3); sign-off clocks passes (run 5)

2 Second Reading
================

A second reading of the plan and the specification, made after the first
sign-off run and without running anything, raised the cases below. Each
was turned into a test and run on the design as it stood at commit
46b7eb3. Where the test failed, the design was changed at the cause, and
no target was relaxed. Where it passed, the design was left as it was.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R11
     - The output registers loaded at stage 32, so a display pipeline
       that samples ``px_out_*`` on ``clk`` saw each pixel and sync 33
       edges after the block sampled it. The testbench counted to the
       edge that launched the output and printed 32.
     - high
     - Latency is counted between the sampling edges at the ports. One
       plain alignment stage was removed, so the output registers load at
       stage 31, and the dropped pixels of a core reset are those sampled
       from edge A - 28 to B + 3.
     - Every testbench run checks each output against the input sampled
       32 edges before the display pipeline samples it, and the workload
       run prints ``latency_cycles``. At 46b7eb3 it printed 33 and the
       workload and ``reset_core`` runs failed.
     - fixed, runs pass
   * - R12
     - After a camera frame whose length is not a multiple of 16, new
       row 0 goes to a slot that still holds an old row, and once it is
       complete a tap at row -1 could read the old row in slot 15.
     - high
     - None needed. A ``cam_sof`` empties the band, and taps are never
       clamped below row 0.
     - Testbench run ``camera_frames``: a frame of 20 rows, then a new
       frame, with pixels reading the old slots while new row 0 fills and
       taps below row 0 afterwards. It passed at 46b7eb3.
     - already handled
   * - R13
     - A complete mesh waiting for its vsync was overwritten by the next
       mesh's ``mesh_sof``, and beats after the 256th were accepted and
       dropped, so accepted data was lost.
     - high
     - ``mesh_ready`` stays low from the edge that accepts a mesh's 256th
       beat until the vsync swap that makes the mesh active, and for one
       cycle after an edge that could have taken the 256th beat.
     - Testbench run ``mesh``, with a mesh completed before a vsync and
       the next offered before the same vsync, and a cycle-by-cycle check
       of ``mesh_ready``. At 46b7eb3 it failed with 712 wrong pixels.
     - fixed, runs pass
   * - R14
     - After ``rst_n`` alone, with mesh macro 1 active and macro 0 part
       written, the block could use the part-written macro, and camera
       beats resumed mid-row without ``cam_sof`` could be taken as row 0.
     - high
     - None needed. Beats before the first ``mesh_sof`` or ``cam_sof``
       after a core reset are dropped, and every node depth reads
       ``DEPTH_DEFAULT`` until the first swap.
     - Testbench run ``reset_streams``, with three swaps before the reset,
       both streams resuming mid-stream and ``ENABLE`` committed again. It
       passed at 46b7eb3.
     - already handled
   * - R15
     - A mesh node at depth 0 beside a far one drives ``Qz`` to 0 while
       ``Qx`` stays near ``Tx``. The capped reciprocal pulled such points
       towards the principal point, and ``dv`` wrapped, so points off the
       image landed inside it.
     - medium
     - ``rz`` is carried as a mantissa and a shift and never capped, and
       ``u_p``, ``v_p``, ``dv``, ``u_c`` and ``v_c`` saturate instead of
       wrapping. ``Qz`` of 0 or below is taken as 1 LSB. Results within
       the operating envelope are unchanged.
     - The near-depth run of the fixed-point study (section 8.4 of the
       specification), directed geometry unit vectors at ``d = 0`` and
       ``Qz`` of 0, below 0 and 1 LSB, and depth-0 nodes in testbench run
       ``reset_streams``. At 46b7eb3, 24,873 of 9,804,450 pixels off the
       image landed inside it.
     - fixed, study and runs pass

3 Scan Chain Balance
====================

The scan chains were rebalanced after run 7 (two ``pclk`` chains and
fourteen ``clk`` chains in place of one ``pclk`` chain of 818 flops). The
change was read for faults against the specification and the interface,
from those documents and the change alone, without running anything. Each
finding below was then turned into a
test, a run or a document change on the layout built at commit 5e7f5fa,
which holds the new chains.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R16
     - The chain check's balance damage made one ``clk`` chain 85 flops
       longer than another, so the spread rule within one clock failed it
       too, and the damage could not show that the 5% rule works.
     - medium
     - The damage grows the longest chain to the 5% limit plus one, one
       flop at a time from the longest other chains of its clock, and
       keeps the spread within its bound.
     - Chain check with damage ``balance``: chain 2 at 629 against the
       limit of 628 gives exactly one fault. With the 5% rule taken out
       of a scratch copy, the same damaged layout passed.
     - fixed
   * - R17
     - The longest chain is 2 flops under the 5% limit, and the copy
       stage, which adds 497 flops after stitching, decides where they go.
     - low
     - None needed. Copies join only chains of their own clock below
       ceil(8,755 / 14) = 626 flops, so the rule holds up to 9,100
       ``clk`` flops, 345 more than now. The stitch log now counts flops,
       not synchronizer units.
     - Chain check in every landing (placement) and on the final layout,
       stitch log (589 or 590 flops a ``clk`` chain) against the final
       chains (621 to 626).
     - already handled
   * - R18
     - A synchronizer pair split between two strips would leave its first
       stage inside one chain and its second in another, and only a chain
       that ends on a first stage was caught.
     - medium
     - The chain check requires every first stage to be followed in its
       chain by its own second stage.
     - Chain check (9 pairs found) and damage ``sync``, which splits one
       pair and gives one fault.
     - fixed
   * - R19
     - The chains' clocks are kept by hand in the settings, the shift
       constraints, the interface and the shift simulation. A scan port in
       the wrong budget group would be timed as a crossing, loosely.
     - medium
     - The chain check times every scan port under the shift constraints
       and requires the clock of its budget to be its chain's clock.
     - Chain check on the placed, clock-tree and final layouts. Copies of
       the shift constraints with ``scan_in[1]`` and ``scan_in[2]``, or
       ``scan_out[0]`` and ``scan_out[15]``, exchanged gave 2 faults each.
     - fixed
   * - R20
     - The interface gave no clock for the scan ports, no phase relation
       of the clocks while shifting, and no shift length or padding of the
       shorter chains.
     - low
     - Interface section 10 gives each chain's clock, ports and length,
       626 shift cycles for every load and unload, and 217 padding bits
       for the ``pclk`` chains.
     - Document change, with the chain lengths of the final layout.
     - fixed
   * - R21
     - The scan flop has only an inverted output, so a chain's inversion
       follows its length, which moves from one layout to the next.
     - low
     - Interface section 10.3 states the inversion of each element, and
       the tester's expected data are derived from the final netlist's
       chain order, which the chain order view carries.
     - Document change; chain order view of the hand-off.
     - fixed
   * - R22
     - Capture (``scan_en`` 0, ``scan_mode`` 1) and the ``scan_en`` tree
       were timed in neither mode, and the reset levels during test were
       not stated.
     - medium
     - An own capture check times the capture state at the ``shift``
       period at SS and FF and requires ``scan_en`` to settle within half
       the period. Resets are held high through shift and capture.
     - Capture check: setup +5,918.9 ps and hold +32.5 ps at SS, +11.5 ps
       hold at FF, ``scan_en`` settled by 1,236.1 ps. With a 600 ps period
       it fails at both corners.
     - fixed; at-speed capture is not timed as a mode of its own
   * - R23
     - Stitching replaced nearly every scan hop, and neighbour hops are
       those most at risk of hold misses.
     - medium
     - None needed. Hold repair runs after stitching and copying, with the
       scan enable left free.
     - Sign-off slack on the final layout: shift hold +31.7 ps at SS and
       +11.5 ps at FF on ``clk`` hops, +52.1 and +14.8 ps on ``pclk``
       hops, +147.8 and +53.2 ps at ``scan_out``.
     - already handled
   * - R24
     - The shift simulation's break and reorder damages each hit a chain
       of one clock only, with fixed chain numbers.
     - low
     - The damages take their chain from the chain clocks, and either
       clock may be named.
     - Scan shift simulation: break and reorder on chain 0 (``pclk``) and
       chain 2 (``clk``) all four fail, the undamaged netlist passes
       215,986 checks.
     - fixed
   * - R25
     - Comments said the ``pclk`` chains take the westmost scan pins near
       the APB registers and that every chain ends near its pins.
     - low
     - Comments follow the layout: the scan pins lie mid-south (x 119 to
       187 um), the ``pclk`` registers in the north-west quarter, and the
       ``pclk`` chain ends 138 to 141 um north of their pins.
     - Positions read from the floorplan DEF.
     - fixed

4 Release 1.1 Change
====================

The plan of the ``FALLBACK`` change was read for faults against the
specification and the interface before design work began, in one reading
across ordinary operation, limits, mode changes and the budgets. Each
finding below was fixed in the plan, and no target was relaxed. The runs
named are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The changed registers include the camera register (30 bits) and the
       APB read data. Copying their fan-in cones into the layout copies the
       vertical pass and the read multiplexer, and the copies connect to
       the original registers by name, so the copies of ``upper_pair_q``,
       ``lower_pair_q``, ``fv_q[0]`` and ``valid_q`` drive nothing and are
       swept. Those registers go back to 62, 62, 32 and 35 loads.
     - high
     - Each changed register is patched at its D pin, one gate a bit on the
       old next state: OR for the camera register, the read data and the
       write decision, AND with the complement of an accepted access for
       ``apb_pslverr``. The camera register's RTL is written as the same OR
       (specification, section 9.3).
     - The ECO's frozen check (no start cell removed or moved), the fanout
       check on the ECO's layout, and equivalence of the ECO's netlist
       with the resynthesized patched RTL in the ECO's sign-off.
     - fixed; frozen, fanout and equivalence pass (run 11)
   * - E2
     - ``ptc_apb_regs`` derives its reset leaves and branches from the
       staged width: 692 bits give 3 branches of 23 leaves, 722 give 4 of
       18. Every leaf from index 18 up is renamed, about 500 staged bits and
       the read mask change their next state by name, 13 leaf flops vanish
       (one heads scan chain 0) and 17 appear. In ``ptc_shadow`` the control
       leaf moves to a new index.
     - high
     - The new bits are appended to the flat sets, so the crossing entries
       cover them, and both trees keep their partition. The staged bits take
       a branch and three leaves of their own, the active bits two leaves of
       their own on the shadow's second level-two register.
     - The ECO's frozen check, the crossings check, and the chain order
       check, which requires every start chain to stand in the ECO's chains
       in its order with only the 70 new registers put in.
     - fixed; frozen, crossings and chain order pass (run 11)
   * - E3
     - The valid bit takes four registers from the stage-12 decision to the
       stage-16 register, and the empty-band bit needs as many. Its last
       register selects 30 bits and feeds a scan input, 31 loads against the
       limit of 24, and the ECO has no copy step.
     - medium
     - Four stages, the first the ``BAND_EMPTY`` event register of stage
       12, and the last carried as two registers of 15 loads each.
     - The fanout check on the ECO's layout, and the testbench's latency
       and throughput figures on the patched RTL.
     - fixed; fanout passes, latency 32 and 1.0 pixel a cycle (run 11)
   * - E4
     - Release 1.0 refuses an access at 0x02C as unmapped (read data 0,
       ``apb_pslverr`` high), and release 1.1 accepts it, so "every output
       equals release 1.0's" is false there.
     - low
     - The equality with release 1.0 leaves out the APB response at 0x02C.
     - The eleven release 1.0 runs on the patched RTL with their case files
       unchanged, and the run ``fallback``, which reads and writes 0x02C
       with and without a commit pending.
     - fixed; twelve runs pass (run 11)

5 Release 1.2 Change
====================

The plan to gate the SRAM clocks was read for faults before design work
began, in one reading across ordinary operation, limits, mode changes and
the budgets. Each finding below was fixed in the plan, and no requirement
was relaxed. The runs named are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - With the gate on the macro's clock pin and the tree balancing the
       gate's input, the pin arrives after the registers' mean by the
       gate's delay (42 ps at SS with a buffer load, 184 ps driving the pin
       alone) instead of 20 ps (SS) and 12 ps (FF) ahead of it. Registers
       and SRAM pins then spread at least 55 ps against the 44.7 ps bound,
       and the worst SRAM input hold at FF goes from +14.4 ps to about
       -18 ps, with most of the 2,148 timed macro inputs needing padding.
     - high
     - The gate drives the macro's own clock buffer, built behind its
       spacer as before, and the tree balances the macro's pin, which
       keeps its lead. A restored spacer goes ahead of the gate. The lead
       and skew checks stay on the pins (specification, section 10.1).
     - The lead printed by the clock tree stage, the own clock skew check
       on the final layout at SS and FF (registers and SRAM pins), and
       hold at FF on the SRAM inputs in sign-off.
     - fixed; nine SRAM pins lead the register mean by 13.4 to 27.1 ps at
       SS and 2.9 to 18.9 ps at FF, one with its spacer restored trails by
       3.1 ps at SS and 1.6 ps at FF; skew 42.4 ps at SS and 28.8 ps at FF; SRAM input hold at FF
       +17.1 ps (run 12)
   * - G2
     - The smallest gate cell (ICGx1) driving the 25 fF pin gives a 357 ps
       rising edge at SS, past the library's 320 ps limit, on all ten
       gates. The layout flow keeps clock gates out of repair, and the SRAM
       pin margins were derived for clock slews of at most 96 ps.
     - medium
     - The gate drives a clock buffer beside the pin, never the pin.
     - The electrical check in sign-off (slew at the gates and the macro
       pins), and the own SRAM clock check (``check_sram_clocks.tcl``),
       which requires every macro pin to be driven by a buffer of its own
       with a chain of single-load buffers back to its gate, the gate
       enabled from the chip enable's driver and opened by ``scan_en``. It
       fails on a copy with one pin moved onto its gate.
     - fixed; electrical and the own SRAM clock check pass, each gate
       drives one buffer (run 12)

The reading also found the points below sound, and each was run. The ring
gate opens for exactly the access edges, and the mesh gate for exactly the
mesh accesses, on every case of the testbench (SRAM clock testbench, which
fails with one gate held open). The enable checks of the ten gates meet
setup by at least 292 ps and hold by at least 241 ps at SS (108 ps at FF)
in sign-off. The power figure of sign-off takes its activity from the
workload on the final netlist, and it fell from 60.10 mW to 30.30 mW
against the estimate of 30.47 mW (specification, section 10.2). The fold
of release 1.1's change left every expected output as it was, and
``fallback`` is the twelfth bench run.

6 Release 1.3 Change
====================

The plan to add spare cells was read for faults before design work began,
in one reading across ordinary operation, limits, mode changes and the
budgets. Each finding below was fixed in the plan, and no requirement was
relaxed. The runs named are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The clock tree stage restores an SRAM's spacer when its lead on
       placement estimates exceeds 22 ps. One spacer is worth about 20 ps,
       routing moves a lead by up to 5 ps and registers reach 18 ps past
       their mean, so a lead between about 22 and 25 ps passes neither
       with the spacer nor without it. Ring bank 1, macro 0 ended 3.1 ps
       behind the mean in release 1.2.
     - medium
     - The ECO round decides the spacer and the SRAM's clock buffers on
       extracted wires, timing each choice at SS and at FF, to a lead of
       3 to 20 ps at SS and at least 3 ps at FF (specification, section
       11.4). The lead and skew checks run on the final layout.
     - The own clock skew check on the final layout at SS and FF, which
       now faults an SRAM pin that trails the register mean. It fails on
       a copy with four small buffers ahead of one SRAM's clock buffer.
     - fixed; the ECO round changed nine of the ten SRAM clock paths,
       and every SRAM pin leads the register mean by 11.5 to 19.6 ps at
       SS and 4.6 to 6.2 ps at FF; skew 38.0 ps at SS and 24.2 ps at FF
       (run 13)
   * - S2
     - 25 um of signal wire is 4.3 fF, and NAND2x1 at SS loses about
       5.1 ps/fF, so a spare 25 um away adds about 50 ps over a gate in
       place, and 70 ps at the 35 um distance of a 35.4 um grid, against a
       worst setup slack of +35.7 ps.
     - medium
     - x2 gates and BUFx4 in each island. The pitch is derived from a
       wire budget of 44.7 ps with the kit's Liberty slopes and Manhattan
       distance, which gives 30 um, and the specification names the
       stages that have the slack for a spare at that distance
       (specification, section 11.2).
     - The specification's derivation (``scripts/spare_budget.py``) and
       the own spare check's distance rule (every row point within 30 um
       of an island), which fails on a copy with one island moved away.
     - fixed; 30 um pitch from a 44.7 ps wire budget at 1.42 ps/um,
       largest row point distance 29.65 um on the final layout (run 13)
   * - S3
     - The ECO round moves the first flop that is not a synchronizer
       stage to the head of chain 0. A spare there has its data input on
       a tie and its scan input and enable held in ``func`` mode, so all
       its inputs are constant and the read-back counts it as untimed.
     - medium
     - The island's two flops are stitched together, never at a chain's
       head or end, and the head move and the register copies step over
       them. The own check requires a timed data input on every chain
       head.
     - The own spare check and ``make readback``.
     - fixed; no spare at a chain's head or end, every chain head with
       a timed data input, no register untimed in the read-back's eight
       sessions (run 13)
   * - S4
     - Stitched by location, an island's two ``pclk`` flops are not
       adjacent, so a synchronizer built from them has its first stage
       feeding another flop's scan input, which the crossings check
       refuses.
     - low
     - The pair is stitched adjacent, ``flop_0`` ahead of ``flop_1``. A
       change that uses one flop alone or moves one to another clock
       rewires scan in metal and says so (integration notes, section 11).
     - The own spare check (each flop beside its twin in the chain order
       and in the netlist), which fails on a copy with one pair swapped.
     - fixed; all 46 pairs adjacent, ``flop_0`` ahead of ``flop_1``, in
       the chain order and the netlist (run 13)
   * - S5
     - A 35.4 um grid over the core has 48 points. Moving the 21 that fall
       on macros or halos keeps all 48 (768 cells, 96 flops), and 14 land
       in the first rows beyond a pin edge, where each SRAM's clock buffer
       and its inputs' hold padding go.
     - low
     - Points on macros are dropped where the other islands cover their
       cell's rows, otherwise moved to a free row clear of a pin edge by
       at least 6 um, and the count comes from the grid actually used.
     - The own spare check (no island on a macro, its halo or the 6 um
       strip in front of a pin edge), which fails on a copy with one
       island moved into a strip, and the specification's count.
     - fixed; 42 of the 70 grid points on free rows, 4 moved and 24
       dropped, which gives 46 islands and 736 cells, none in a pin strip
       (run 13)

The reading also found the points below sound, and each was run. The
chains keep the 5% balance rule with the spare flops, the spares add
about 0.1 to 0.2 mW on the workload and about 0.17 points of utilization,
the kit has AO22, the tie cells and the HB delay cells, spare flops in a
chain's middle are timed through their scan inputs, the stage-balance,
fanout and copy scripts leave spares alone, and equivalence and sign-off
need no entry for them. In run 13 the chains were 428 and 631 to 634 flops long (4.3% over
the mean), the spare cells drew 0.12 mW, the spares took 0.17 points of
utilization, and both equivalence checks passed with no entry
for them.

7 Release 1.4 Change
====================

The plan to make the output sync polarity programmable in the metal
layers of release 1.3's layout was read for faults before design work
began, in one reading across ordinary operation, limits, resets and mode
changes, and the budgets. Each finding below was fixed in the plan, and no
requirement was relaxed. The runs named are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The router moves neighbouring wires and clock trunks in an
       incremental route, and can stop on nets that the change never
       touched. The rerouted-net goal then fails, the clock tree check
       still passes on a moved trunk, and the SRAM leads of 4.6 to 6.2 ps
       at FF can be lost with no buffer swap allowed to restore them.
     - high
     - The changed nets are routed in a session of their own from the
       DEF, with every other net, clock nets included, held as special
       wires, and their wiring is spliced into the patched DEF. The list
       of rerouted nets counts the tie nets that lose pins and the nets
       cut by an inserted gate. Leads, skew and FF hold are measured again
       on the change's extraction.
     - ``[frozen]`` with the rerouted-net goal (M8, M9, V7 and V8 held
       whole), the own DEF comparison with release 1.3 (``make
       polarity-def-change``, which fails on a list with one net left
       off), and the own clock skew check and sign-off's slack check at
       SS and FF on the change's layout.
     - fixed; 48 nets rerouted against a goal of 48, every other net's DEF
       entry unchanged, M8, M9, V7 and V8 whole; SRAM leads 11.6 to 19.7 ps
       at SS and 4.6 to 6.3 ps at FF, skew 38.0 and 24.2 ps, hold at FF
       +7.2 ps, as in release 1.3 (run 14)
   * - P2
     - The ``CTRL`` write carries the APB reset, so a staged spare flop's
       data input is an endpoint of ``presetn``, which the locked
       constraints bound only to the staged set's own registers, and the
       crossing entries name only the staged and active sets.
     - high
     - The patch adds the two staged spare flops to the ``presetn`` bound
       and its hold exception in its copy of the constraints, which the
       change's flow, sign-off modes and hand-off constraints read, and
       the change's configuration adds them, and the active spare flops,
       to the staged set's crossing entries.
     - Sign-off's constrained and crossings checks on the change's
       configuration.
     - fixed; constrained and crossings pass on the change's layout; the
       first run failed crossings on the polarity bits' RTL names, which
       the final netlist does not hold (run 14)
   * - P3
     - The bench already has twelve runs, the most that sign-off's design
       check takes, so a polarity run of its own fails the change's
       configuration.
     - medium
     - The new cases go into the ``commit``, ``reset_core`` and
       ``reset_apb`` runs of the patched copy, and the locked runs are
       run on the change's netlists.
     - Sign-off's bench, gatesim, coverage and mutants on the change's
       configuration, and release 1.3's locked bench on the change's
       netlists (``make polarity-locked-bench``).
     - fixed; twelve runs pass on the RTL and in gatesim, mutants 29 of 30
       and 20 of 20, coverage 680 of 680 lines, and the locked bench
       passes on both netlists (run 14)
   * - P4
     - Each active leaf of the shadow set masks 23 bits and a scan hop,
       and a staged leaf can hold 23 loads, so one or two more bits break
       the 24-load rule, and a metal-only change cannot copy a leaf.
     - medium
     - The specification's connection list gives each tapped driver's
       load count and names leaves with room: the last ``FALLBACK`` leaf
       of the APB tree for the staged bits and the core control leaf for
       the active bits (specification, section 12.3).
     - The own fanout check on the change's layout, which counts through
       buffers and inverters.
     - fixed; the staged leaf drives 5 loads, the control leaf 13 and the
       read leaf 19, and no register drives more than 24 (run 14)
   * - P5
     - Every spare gate, tie cell and tie net carries dont_touch, and the
       database refuses to connect or disconnect a pin of such a cell or
       net, so the change stops at its first edit, and lifting it for
       good fails the spare check.
     - low
     - The change lifts dont_touch from the cells and nets that it edits
       for the edit alone and sets it again before the database is
       written, and carries the marks into the final database.
     - The own spare check on the change's layout, which takes the list
       of used spares, holds dont_touch on used and unused spares alike
       and fails on a list with a used spare left off.
     - fixed; 26 spares listed as used, dont_touch on all 644 spare gates
       and ties and the 92 tie nets, and the check failed on a list with
       one used gate left off (run 14)

Three points were taken from the reading into the plan and checked: the
read-back term goes in at the data inputs of the ``apb_prdata``
registers, which load in the setup phase, the exclusive OR stands ahead of
the output register's reset gate, so that a core reset still gives 0, and
the mutants of the patched lines are sign-off's own on the patched RTL.

8 Release 1.5 Recovery
======================

The plan to recover the area and power of the cells that the layout adds,
on a new base with release 1.4's function in the sources, was read in one
reading against the run records of releases 1.2 to 1.4 and the flow, for
a change that removes cells and retunes repair margins on a closed block.
Each finding below was fixed in the plan, and no requirement was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - The first hold repair runs on estimates at the clock tree stage,
       while the SRAM leads are decided on extracted wires in the ECO
       round, which moved them by -12.0 to +21.2 ps at SS and -9.1 to
       +9.3 ps in run 13. Setting the leads earlier rests them on
       estimates that miss by about 5 ps, as much as the FF leads, and
       leaving every spacer to the ECO round cost setup.
     - high
     - The leads stay decided in the ECO round, with its hold repair after
       the lead step. The clock tree stage sizes a restored spacer from
       the estimate so that no SRAM is left behind the mean, and the SRAM
       inputs carry a margin for the lead movement that the census
       measured until the ECO round (specification, section 13.4).
     - The census' lead table, the own lead and skew checks, and
       sign-off's hold at FF in run 15.
     - fixed; no SRAM behind the mean after the tree, leads 13.0 to
       19.3 ps at SS and 3.2 to 12.1 ps at FF, skew 34.2 and 26.0 ps,
       hold at FF +10.4 ps and at the SRAM pins +20.8 ps (run 15)
   * - A2
     - The folded RTL is release 1.4's patched RTL, which synthesizes to
       about 42,500 cells, so an absolute floor of placed cells leaves
       about 900 cells of release 1.3's excess in place, and a power floor
       of release 1.4's own figure is met by the unchanged flow.
     - medium
     - A formula goal on the cells that the layout adds, with the floor at
       11,378, and power at most 30.42 mW, with tighter goals from the
       census.
     - Sign-off's goals check in run 15.
     - fixed; 8,397 cells added against 9,750, 7,719.7 um2 against
       7,960 and 30.10 mW against 30.40 mW, goals passed (run 15)
   * - A3
     - Global routing read FF hold up to 12 ps better than extraction in
       run 4, more than its 10 ps margin, and the clock tree stage timed SS
       alone while FF binds, so a margin derived at SS moves the misses to
       later stages.
     - medium
     - Margins per stage from the census' measured movement at the binding
       corner, FF timed at the clock tree stage, a margin larger than
       before where the measurement says so (ECO round, 5 to 6 ps), and no
       saving counted from a margin in advance.
     - The census and sign-off's hold in both modes at FF in run 15.
     - fixed; margins of 2, 4 and 6 ps and SRAM margins of 5 and 6 ps
       (specification, section 13.4), hold +10.4 ps at FF and +31.4 ps
       at SS in both modes (run 15)
   * - A4
     - The nine ``[[rebuilt]]`` entries lived in the metal-only change's
       configuration, which the fold removes, so release 1.4's models and
       hand-off constraints (with ``-quiet`` lines naming spare flops)
       would pass as release 1.5's.
     - medium
     - The entries move into the base configuration, pointed at the base
       build's views. ``make views-commit`` and ``make readback`` take the
       base build, and every view is written again.
     - Sign-off's rebuilt check and ``make readback`` in run 15.
     - fixed; rebuilt 9 of 9, and make readback passed on release
       1.5's views (run 15)
   * - A5
     - The register comparison's ``[[retimed]]`` list names RTL registers,
       which exist whether or not the layout copies them, so a stale entry
       passes unseen, and a new copy missing from the list fails the
       comparison with about 2,000 registers unmatched.
     - low
     - The list is written from the clone stage's copy list by
       ``scripts/retimed_list.py``, and ``make retimed-check`` fails when
       the list, the copy list and the final DEF's copies differ in either
       direction.
     - ``make retimed-check`` in ``make signoff``, and sign-off's rtl check
       in run 15.
     - fixed; the check passed on 488 copies of 209 registers and
       failed on a list with one register left off and on one with an
       extra register, and sign-off's rtl check passed (run 15)

The reading also noted that the router's repair can buffer against
crosstalk, which no limit asks for. The census counts such cells as a class
of their own and found none (specification, section 13.1).

9 Release 1.6 Speed Grade
=========================

The plan for a 96 Hz grade at 837 ps on the one layout was given two
readings, one against the budgets, limits and mode changes of the new
grade and one through its ordinary operation, with the specification, the
RTL, the constraints, the flow and run 15's record for facts. Each finding
below was fixed in the plan, and no requirement was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 29 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - One power entry with one design.json (0.893 ns) runs the workload
       at 893 ps in both configurations, and sign-off times power at the
       SDC's period within 1%, so the 96 Hz grade's power check fails its
       period item and IR gets no power figure. A workload at 837 ps in
       both fails the 90 Hz grade instead.
     - high
     - The workload takes the grade's period as its first ``+period_ns``,
       from ``clk_period_ns`` in each configuration's ``[vars]``. One
       design.json stays, so the other eleven runs keep 893 ps.
     - Sign-off's power and IR checks in both configurations in run 16.
     - fixed; power 30.42 mW at 893 ps and 32.42 mW at 837 ps,
       each timed at its grade's period, IR 0.20% and 0.21% (run 16)
   * - F2
     - With 12 geometry stages the camera sample arrives one stage later,
       and shortening the rendered colour and weight delays would pair
       each camera sample with the colour of the pixel two ahead, which
       the bench fails on every blended pixel.
     - medium
     - Where a 12th stage is needed, the cycle comes from the alignment
       delay after the blend and the colour and weight delays grow by one
       stage.
     - The locked testbench on the RTL and the netlists, and the
       copied-register check, in run 16.
     - not needed; the census found no stage that physical repair
       could not take up, so the geometry keeps 11 stages, and the
       bench and the copied-register check passed (run 16)
   * - F3
     - Splitting the worst stage of about 720 ps in two leaves each half
       with about 338 ps of slack at 837 ps, over the 167 ps that the
       balance rule leaves.
     - medium
     - A 12th stage, where needed, cuts the geometry again across its
       whole length, each stage checked in the window of 0 to 167 ps at
       837 ps.
     - The stage balance check at both grades in run 16.
     - fixed; no stage was split, and every covered stage ends
       between +43.1 and +125.7 ps at 837 ps and at most +181.7 ps at
       893 ps, own check passed at both grades (run 16)
   * - F4
     - The hand-off writer copies ``constraints/func.sdc`` line by line and
       one make rule writes one ``ptc_func.sdc``, so a period variable is
       handed off unresolved and both grades would hand off one period or
       stop.
     - medium
     - The resolve, assemble and read-back sessions take the grade's
       period. The writer puts in the number and fails on any variable
       left. Each grade has its hand-off constraints, both rebuilt views,
       both read back.
     - Sign-off's rebuilt check and ``make readback`` at both grades in
       run 16.
     - fixed; the writer failed on a variable left in a copy, rebuilt
       10 of 10, make readback passed at both grades (run 16)
   * - F5
     - The spare budget is 5% of the period, 41.85 ps at 837 ps, which
       allows about 29.4 um, while the 30 um grid gives up to 42.6 ps and
       run 15's layout reached 29.65 um.
     - medium
     - The distance is derived at 837 ps (29.45 um), the islands are
       pitched again to it, and which endpoints can take a full-distance
       spare is measured on the new layout.
     - The spare check at both grades in run 16, and the endpoint count
       in the specification (section 14.5).
     - fixed; grid of 10 x 8 points, 27.73 um against 29.45 um, and
       23 of 11,815 endpoints short of a full-distance spare at 837 ps
       (run 16)
   * - F6
     - Four one-period bounds of the constraints, the route stage's -18 ps
       floor, the read-back's 18 ps pessimism bound, the stage check's
       fixed 223 ps and the SRAM lead restore limit of 22 ps would stand
       at 837 ps with their written reasons untrue.
     - low
     - Each is derived from the grade that it serves, or stated as fixed
       with its reason (specification, section 14.4).
     - The constraints as sign-off reads them at both grades, and the
       checks of run 16.
     - fixed; every setting derived or stated as fixed
       (specification, section 14.4), checks passed at both grades
       (run 16)

The readings also set the 96 Hz grade's macro powers by the access rate
(1.61 and 0.43 mW), and left release 1.5's goals behind, so that the
release derives its own (specification, section 14.3).
