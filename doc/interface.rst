.. ==========================================================================
.. interface.rst   Ports, handshakes and registers of ptc
.. ==========================================================================

===========================
Barmouth-PTC Port Interface
===========================

1 Design
========

Barmouth-PTC receives the rendered pixel stream of one eye and returns the
composited stream exactly 32 cycles later on the same clock, one pixel per
cycle. Camera rows and depth meshes arrive on two valid/ready streams of
the core clock ``clk``. Software writes the frame's pose and camera
parameters through an APB port on the asynchronous clock ``pclk``. They are
staged and take effect at a vertical sync after a commit.

The arithmetic behind the ports is defined in the block specification,
Barmouth-PTC Passthrough Compositor, and the sections of it cited below are
that document's.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. Every port but ``rst_n`` and ``presetn`` is
synchronous to the clock given, and is sampled or launched at the rising
edge.

=====================  ===  =====  ======  =====  =========================================
Port                   Dir  Width  Clock   Edge   Function
=====================  ===  =====  ======  =====  =========================================
``clk``                in   1              north  core clock
``rst_n``              in   1              north  core reset, asserted low, asynchronous
``px_in_rgba``         in   40     clk     north  rendered pixel, premultiplied RGBA
``px_in_de``           in   1      clk     north  rendered data enable
``px_in_hsync``        in   1      clk     north  rendered horizontal sync
``px_in_vsync``        in   1      clk     north  rendered vertical sync, active high
``px_out_rgb``         out  30     clk     north  composited pixel
``px_out_de``          out  1      clk     north  composited data enable
``px_out_hsync``       out  1      clk     north  composited horizontal sync (section 7.7)
``px_out_vsync``       out  1      clk     north  composited vertical sync (section 7.7)
``cam_data``           in   64     clk     north  two camera pixels
``cam_sof``            in   1      clk     north  first beat of a camera frame
``cam_valid``          in   1      clk     north  camera beat offered
``cam_ready``          out  1      clk     north  camera beat can be accepted
``mesh_data``          in   64     clk     north  four mesh depths
``mesh_sof``           in   1      clk     north  first beat of a mesh
``mesh_valid``         in   1      clk     north  mesh beat offered
``mesh_ready``         out  1      clk     north  mesh beat can be accepted
``pclk``               in   1              west   APB clock
``presetn``            in   1              west   APB reset, asserted low, asynchronous
``apb_psel``           in   1      pclk    west   select
``apb_penable``        in   1      pclk    west   access phase
``apb_pwrite``         in   1      pclk    west   write when 1, read when 0
``apb_paddr``          in   12     pclk    west   byte address
``apb_pwdata``         in   32     pclk    west   write data
``apb_prdata``         out  32     pclk    west   read data
``apb_pready``         out  1      pclk    west   transfer completes
``apb_pslverr``        out  1      pclk    west   transfer refused
``scan_en``            in   1              south  scan shift enable
``scan_mode``          in   1              south  scan mode
``scan_in[1:0]``       in   2      pclk    south  scan chain inputs (section 10)
``scan_in[15:2]``      in   14     clk     south  scan chain inputs (section 10)
``scan_out[1:0]``      out  2      pclk    south  scan chain outputs (section 10)
``scan_out[15:2]``     out  14     clk     south  scan chain outputs (section 10)
=====================  ===  =====  ======  =====  =========================================

The north pins stand in the display pipeline's order, which the project
holds in the pin-order file read by the floorplan, so that their nets cross
the abutment straight.

2.2 Timing budgets
------------------

The external delays of each interface are given below. They are measured
from the mean clock arrival at the block's registers. In ``shift`` mode
every port has 3.0 ns each way. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output is loaded with 5 fF. The clock
periods are given in the specification, section 3.

=================  =====================================  ===========  ============
Interface          Ports                                  Input delay  Output delay
=================  =====================================  ===========  ============
Rendered input     ``px_in_*``                            360 ps
Composited output  ``px_out_*``                                        360 ps
Camera rows        ``cam_*``                              400 ps       400 ps
Depth mesh         ``mesh_*``                             400 ps       400 ps
APB                ``apb_*``                              2.5 ns       2.5 ns
=================  =====================================  ===========  ============

2.3 Data formats
----------------

The fields of each data port are given below. A colour channel is 10 bits,
unsigned.

==============  =======  =====================================================
Port            Bits     Content
==============  =======  =====================================================
``px_in_rgba``  9:0      R, premultiplied
\               19:10    G, premultiplied
\               29:20    B, premultiplied
\               39:30    A
``px_out_rgb``  9:0      R
\               19:10    G
\               29:20    B
``cam_data``    29:0     column 2k of the camera row (R 9:0, G 19:10, B 29:20)
\               31:30    ignored
\               61:32    column 2k + 1, in the same layout
\               63:62    ignored
``mesh_data``   15:0     node 4k of the mesh
\               31:16    node 4k + 1
\               47:32    node 4k + 2
\               63:48    node 4k + 3
==============  =======  =====================================================

Here k is the number of the beat within its camera row or mesh, from 0. A
mesh node is an unsigned depth in the format of section 5.2 of the
specification, and node ``(i, j)`` is node number ``32i + j``.

3 Pixel Stream
==============

The rendered stream has no handshake. ``px_in_*`` are sampled at every
rising edge of ``clk`` and the block never stalls them. A value sampled at
edge n is launched at ``px_out_*`` by edge n + 31 and is sampled by the
display pipeline at edge n + 32, so ``px_out_de``, ``px_out_hsync`` and
``px_out_vsync`` are the rendered signals delayed by exactly 32 cycles
between sampling edges. ``px_out_rgb`` is 0 whenever ``px_out_de`` is 0.

A vsync is a rising edge of ``px_in_vsync``. In this document edge V is the
edge at which ``px_in_vsync`` is first sampled high after being sampled
low. The block follows the incoming raster, so a frame of up to 3,680 x
3,200 active pixels is processed by the same rules.
The row and column counts, the row setup and its 96-cycle rule are given in
the specification, sections 4.1 and 4.2. While the block is disabled, which
is its reset state, ``px_out_rgb`` is the rendered colour.

4 Camera Stream
===============

4.1 Handshake
-------------

A camera beat is accepted at a rising edge of ``clk`` at which
``cam_valid`` and ``cam_ready`` are both high. ``cam_ready`` is driven from
a register, so it changes only after a rising edge of ``clk``, except that
it falls at once when ``rst_n`` is asserted. It does not depend on
``cam_valid``. A beat that is offered and withdrawn before an edge with
``cam_ready`` high is not taken.

A stall is shown below. Each row is one rising edge of ``clk`` and gives
the values sampled at it.

====  =============  =============  ===========  ====================================
Edge  ``cam_valid``  ``cam_ready``  ``cam_sof``  Result
====  =============  =============  ===========  ====================================
1     1              1              1            beat 0 of a camera frame accepted
2     1              1              0            beat 1 accepted
3     1              0              0            no transfer, the source holds beat 2
4     1              0              0            no transfer
5     1              1              0            beat 2 accepted
6     0              1              0            no transfer
====  =============  =============  ===========  ====================================

4.2 Rows and frames
-------------------

A camera row is 1,024 pixels in 512 beats, and rows arrive in order.
``cam_sof`` marks beat 0 of camera row 0 of a frame, every 512 beats after
it make one row, and a beat with ``cam_sof`` empties the band. A camera
frame has at most 4,096 rows. Beats accepted before the first ``cam_sof``
after a core reset are dropped.

Four beats make one 256-bit word, which is staged for its bank and written
into the bank's macro in a cycle in which the bank is not read for the
display. ``cam_ready`` falls while an assembled word cannot move into its
bank's staging register because that register is full, and rises again
once it can. How long it stays low depends on the display's reads and is
not fixed.

A camera row is complete, and becomes valid for the display, when its last
word has been written into its macro. The valid rows, the clamping of taps
into them and the status bits that report clamping are given in the
specification, section 4.4.

5 Mesh Stream
=============

5.1 Handshake
-------------

A mesh beat is accepted at a rising edge of ``clk`` at which ``mesh_valid``
and ``mesh_ready`` are both high. ``mesh_ready`` is driven from a register
and has no combinational path from ``mesh_valid``. Outside reset it is low
in the following cycles and high in all others:

* the cycle that follows edge V, so no beat is accepted at edge V + 1;
* every cycle from the edge that accepts the 256th beat of a mesh to edge
  V of the swap that makes that mesh active, so the next beat is accepted
  at edge V + 2 at the earliest;
* the cycle that follows an edge at which ``mesh_ready`` was high while 255
  beats of the current mesh had been accepted before that edge.

The last rule holds because the ready register is loaded before the port
registers show whether the 256th beat was taken. A source that offers the
beats of a mesh back to back therefore loses no cycle, and one that pauses
before the last beat sees ``mesh_ready`` high in every other cycle until
the beat is taken.

5.2 Meshes and the swap
-----------------------

A mesh is 256 beats in raster order, and ``mesh_sof`` marks beat 0. Beats
accepted before a ``mesh_sof`` are dropped. A ``mesh_sof`` accepted while a
mesh is incomplete starts a new mesh, and the incomplete one is lost. A
complete mesh waits in the idle macro until its swap, and no beat is
accepted while it waits (section 5.1), so it is never overwritten.

Beats are written into the idle macro, and a mesh is complete once its
256th beat has been written. At every vsync the macros swap if a complete
mesh is waiting, and the swap clears the count. Otherwise the active mesh
is kept and ``MESH_KEPT`` is set. A beat accepted at edge V or later belongs
to the mesh after that swap, and a beat accepted at edge V - 1 or earlier
belongs to the mesh before it. The mesh that becomes active at edge V is
used from the setup of row 0 of the frame that starts there. Until the
first swap after a core reset, every node reads as ``DEPTH_DEFAULT``.

The edge rule is shown below for a mesh A whose last beat is accepted
one cycle before the vsync and a mesh B that is offered from edge V on.

=====  ===============  ==============  ============  ==============  ===========================================
Edge   ``px_in_vsync``  ``mesh_valid``  ``mesh_sof``  ``mesh_ready``  Result
=====  ===============  ==============  ============  ==============  ===========================================
V - 1  0                1               0             1               256th beat of A accepted, A is complete
V      1                1               1             0               no transfer, A becomes active
V + 1  1                1               1             0               no transfer
V + 2  1                1               1             1               beat 0 of B accepted, B goes to the
                                                                      other macro
V + 3  1                1               0             1               beat 1 of B accepted
=====  ===============  ==============  ============  ==============  ===========================================

Had the 256th beat of A been accepted at edge V instead, A would not be
complete at that vsync. The active mesh would then be kept, ``MESH_KEPT``
set, and A would become active at the next vsync, with ``mesh_ready`` low
until then. With no complete mesh waiting, a beat 0 offered at edge V is
accepted there and belongs to the mesh after the vsync.

6 APB Port
==========

6.1 Transfers
-------------

The port is an APB completer with ``apb_pready`` and ``apb_pslverr`` and
without byte strobes, so a write always writes the whole register. A
transfer has a setup phase, one ``pclk`` cycle with ``apb_psel`` high and
``apb_penable`` low, followed by an access phase with both high. The
transfer completes at the first rising edge of ``pclk`` in the access
phase at which ``apb_pready`` is high. A write takes effect at that edge,
and ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. Outside
reset ``apb_pready`` is high, so a transfer takes two ``pclk`` cycles.

A write is shown below, one row per ``pclk`` cycle.

=====  ============  ===============  ==============  ==============  ===============  ============================
Cycle  ``apb_psel``  ``apb_penable``  ``apb_pwrite``  ``apb_pready``  ``apb_pslverr``  Phase
=====  ============  ===============  ==============  ==============  ===============  ============================
1      1             0                1               1                                setup, address and data valid
2      1             1                1               1               0                access, write done at its end
3      0                                                                               idle, or the next setup
=====  ============  ===============  ==============  ==============  ===============  ============================

A read has the same phases with ``apb_pwrite`` low, and ``apb_prdata``
holds the register in the access cycle. While the APB domain is in reset
``apb_pready`` is 0, so an access phase is extended until the logic has
left reset, and then completes normally.

6.2 Refused transfers
---------------------

A refused transfer completes with ``apb_pslverr`` high and changes no
register. The cases are given below. Every other transfer completes with
``apb_pslverr`` low.

==================================================  ================================================
Transfer                                            Outcome
==================================================  ================================================
read of an unmapped address                         ``apb_prdata`` is 0, ``apb_pslverr`` is 1
write to an unmapped address                        refused
write to ``INFO``                                   refused
access with ``apb_paddr[1:0]`` not 0                refused, and a read returns 0
write to ``CTRL`` or to a staged register           refused while a commit is pending (section 7.4)
write to ``STATUS``                                 refused while a clear is in progress (section 7.5)
==================================================  ================================================

Reads of mapped registers are never refused. A write to ``STATUS`` while a
commit is pending, and a write to ``CTRL`` while a clear is in progress, are
accepted.

7 Registers
===========

7.1 Map
-------

The registers are 32 bits wide at word addresses, and ``apb_paddr[1:0]``
is 0 in every access. They are listed below. Offsets not listed are
unmapped. Staged registers are reset to 0 by ``presetn``, and their values
reach the core only through a commit. A read of a staged register returns
the staged value. The status bits are cleared by ``rst_n``.

=======  =================  ======  ==========  ===================================================
Offset   Name               Access  Reset       Function
=======  =================  ======  ==========  ===================================================
0x000    ``CTRL``           RW      0           enable and commit (below)
0x004    ``STATUS``         RW1C    0           sticky status bits (below)
0x008    ``INFO``           RO      0x00002010  band rows and latency (below)
0x010    ``TAU_BASE``       RW      0           pose fraction at row 0, 25 bits, 24 fractional
0x014    ``TAU_STEP``       RW      0           pose fraction per row, 16 bits, 24 fractional
0x018    ``VREF_BASE``      RW      0           reference camera row at row 0
0x01C    ``VREF_STEP``      RW      0           reference camera row per display row
0x020    ``PRINCIPAL_U``    RW      0           camera principal point, column
0x024    ``PRINCIPAL_V``    RW      0           camera principal point, row
0x028    ``DEPTH_DEFAULT``  RW      0           node depth before the first mesh, 16 bits
0x02C    ``FALLBACK``       RW      0           colour of a pixel with no camera row (section 7.6)
0x100    pose 0             RW      0           14 pose coefficients (section 7.3)
0x140    pose 1             RW      0           14 pose coefficients (section 7.3)
=======  =================  ======  ==========  ===================================================

``FALLBACK`` is mapped from release 1.1. Release 1.0 refuses an access at
0x02C as unmapped. The bits of ``CTRL``, ``STATUS``, ``INFO`` and
``FALLBACK`` are given below. Bits not
listed read 0 and are ignored on a write.

============  =====  ================  ======  ====================================================
Register      Bits   Name              Access  Function
============  =====  ================  ======  ====================================================
``CTRL``      0      ``ENABLE``        RW      staged enable of the block
\             1      ``COMMIT``        RW      write 1 to commit, reads 1 while a commit is pending
\             2      ``HSYNC_INVERT``  RW      staged: 1 inverts ``px_out_hsync``
\             3      ``VSYNC_INVERT``  RW      staged: 1 inverts ``px_out_vsync``
``STATUS``    0      ``COLUMN_CLAMP``  RW1C    a pixel's ``u`` was below 0 or above 1,023
\             1      ``ROW_CLAMP``     RW1C    a pixel's ``v0`` or ``v1`` was moved by the clamp
\             2      ``BAND_EMPTY``    RW1C    a pixel found no valid camera row
\             3      ``MESH_KEPT``     RW1C    a vsync found no complete mesh waiting
\             4      ``SETUP_LATE``    RW1C    a row started before its setup had ended
``INFO``      7:0    band rows         RO      16
\             15:8   latency           RO      32
``FALLBACK``  9:0    R                 RW      red of the fallback colour
\             19:10  G                 RW      green of the fallback colour
\             29:20  B                 RW      blue of the fallback colour
============  =====  ================  ======  ====================================================

``COLUMN_CLAMP``, ``ROW_CLAMP`` and ``BAND_EMPTY`` are set only by pixels
with ``px_in_de`` high while the block is enabled. ``MESH_KEPT`` and
``SETUP_LATE`` are set only while the block is enabled, ``MESH_KEPT`` by
the ``ENABLE`` that its vsync applies. A write to ``CTRL``
stores bit 0 in the staged ``ENABLE`` and bits 3:2 in the staged sync
polarity, and when bit 1 is 1 it also raises a commit, which then carries
the bits just written. Bits 3:2 are mapped from release 1.4. Release 1.3
ignores them and reads them as 0, so software that wrote 1 there inverts
a sync from release 1.4 on (section 7.7).

7.2 Coefficient registers
-------------------------

Each coefficient register holds its value in its low W bits, where W is the
width of the quantity's format in the specification, section 5.2. The
upper bits of a write are ignored. A signed register reads back
sign-extended to 32 bits, and the unsigned ones (``TAU_BASE``,
``TAU_STEP`` and ``DEPTH_DEFAULT``) read back with zeros above bit W - 1.

7.3 Pose coefficients
---------------------

Each pose is 14 words in the order below. The offsets are those of pose 0,
and pose 1 adds 0x40. Every pose coefficient is signed.

======  =========  ======  =========
Offset  Quantity   Offset  Quantity
======  =========  ======  =========
0x100   ``AX``     0x11C   ``CY``
0x104   ``AY``     0x120   ``CZ``
0x108   ``AZ``     0x124   ``TX``
0x10C   ``BX``     0x128   ``TY``
0x110   ``BY``     0x12C   ``TZ``
0x114   ``BZ``     0x130   ``KU``
0x118   ``CX``     0x134   ``KV``
======  =========  ======  =========

7.4 Commit
----------

A commit moves the whole staged set into the core's active registers at a
vsync. Its steps are given below.

====  ===========  ==========================================================================
Step  Domain       Event
====  ===========  ==========================================================================
1     ``pclk``     A write to ``CTRL`` with bit 1 set completes. The commit is pending and
                   ``CTRL.COMMIT`` reads 1.
2     ``clk``      The request crosses to the core through a two-stage synchronizer.
3     ``clk``      At the first edge V at which the synchronized request is high, the core
                   copies the staged set and raises its acknowledge.
4     ``pclk``     The request falls once the acknowledge has crossed back.
5     ``clk``      The acknowledge falls once the low request has crossed.
6     ``pclk``     The commit is no longer pending once the low acknowledge has crossed.
                   ``CTRL.COMMIT`` reads 0 and writes are accepted again.
====  ===========  ==========================================================================

The frame that starts at edge V, row 0 included, uses the new active set.
Every pixel is composited with the ``ENABLE`` in force when it was sampled
at the input. A pixel sampled at edge V takes the ``ENABLE`` from before
the copy, and one sampled at V + 1 or later the new one. A commit is no
longer pending 12 ``pclk`` cycles after the vsync that takes it. A commit
whose write completes two ``pclk`` cycles or more
before edge V is applied at V. One that completes less than two ``pclk``
cycles before edge V may be applied at V or at the next vsync, and either
outcome is correct. Until a vsync comes, the commit stays pending and every
write to ``CTRL`` and to the staged registers is refused.

7.5 Status and clear
--------------------

The status bits are set in the core domain and reach ``STATUS`` through
synchronizers. A read that completes 6 ``pclk`` cycles or more after an
event shows it, counted for a pixel's bit from the edge at which the pixel
is sampled at ``px_out_*``. Writing 1 to a bit of ``STATUS`` clears that
bit through a request and acknowledge of the same kind as a commit, and
bits written 0 are left as they are. Every write to ``STATUS`` starts a
clear, one of 0 included. A clear acts in the core within 4 ``pclk``
cycles of its write and is no longer in progress 12 ``pclk`` cycles after
it, or, while the core is in reset, 12 ``pclk`` cycles after the core has
left reset. The clear is in progress from that write until the
acknowledge has fallen again, and a read in that time may return the bit
before or after the clear. An event in the same core cycle as the clear
leaves its bit set, and an event after it sets the bit again.

7.6 Fallback colour
-------------------

A pixel that finds no valid camera row, for example at the top of every
camera frame until camera row 0 is complete, takes the active ``FALLBACK``
as its camera sample while the block is enabled, and is blended as any
camera sample. ``BAND_EMPTY`` is set as before. A disabled block and a
blanking pixel still give a camera sample of 0, and with ``FALLBACK`` at 0
the block behaves as release 1.0 at every port but the APB response at
0x02C.

``FALLBACK`` is staged and committed with the rest of the set (section
7.4). A pixel takes the active colour when its camera sample is formed,
16 cycles after the pixel is sampled, so the colour committed at edge V
first applies at row 0 of the frame that V starts, provided the vertical
sync rises at least 16 cycles after the last pixel of the previous frame
with ``px_in_de`` high. A pixel sampled less than 16 cycles before V may
take either colour. ``presetn`` alone clears the staged copy and keeps the
active one, which the core goes on using. ``rst_n`` alone clears the
active copy with the rest of the active set, which disables the block, and
keeps the staged copy, which the next commit applies.

7.7 Sync polarity
-----------------

The output syncs are active high with ``HSYNC_INVERT`` and
``VSYNC_INVERT`` at 0. A 1 inverts that sync at the output register, so
the syncs stay registered and the latency stays 32 cycles. Both bits are
staged and committed with the rest of the set (section 7.4), and are read
back staged.

A polarity committed at the vsync sampled at edge V loads the active
bits at edge V + 1 and first applies to the output register that edge
V + 2 loads. The output registers loaded at edges V + 2 to V + 30 carry
the last 29 cycles of the frame before in the new polarity, and edge
V + 31 loads the first cycle of the frame that V starts, vertical sync
included. A sync whose polarity changes moves at edge V + 2 to the
inactive level of its new polarity, which a panel still set to the old
polarity takes as a sync. To
change the polarity without a false frame start, stop the panel
controller's timing input, write ``CTRL`` with the new bits and
``COMMIT``, wait until ``CTRL.COMMIT`` reads 0, then set the controller's
polarity and restart it. It locks on the next vertical sync.

``presetn`` alone clears the staged bits and keeps the active ones, which
stay applied. ``rst_n`` alone clears the active bits and keeps the staged
ones. While ``rst_n`` is asserted both syncs are 0, which an active-low
panel reads as both asserted, and after it the syncs are active high
until software commits again. Writing ``CTRL`` with ``COMMIT`` set and the
same bits restores the polarity at the next vsync, so keep an active-low
panel's timing input stopped from a core reset until that commit is taken.

8 Resets
========

The two domains are reset apart. Each reset is asserted asynchronously and
released through a two-stage synchronizer of its own clock, which holds the
reset for two clock cycles after the release, so even a short assertion
resets the whole domain. The clock of the domain must run during
its reset, because the control registers below the synchronizer are reset
synchronously through a register tree of fixed depth. ``scan_mode``
bypasses both synchronizers in test.

What is seen at the ports during a reset of one domain alone is given
below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``cam_ready``, ``mesh_ready``
     - Fall as ``rst_n`` falls, without a clock edge, and stay 0 until the
       core's control registers have left reset.
     - Unaffected.
   * - ``px_out_*``
     - Pixels in flight may still leave until the reset has reached the
       output registers through the tree. From then until release they are
       0, also for a sync set to active low (section 7.7).
     - Unaffected.
   * - ``apb_pready``
     - Unaffected.
     - Falls as ``presetn`` falls, without a clock edge, and stays 0 until
       the APB domain's control registers have left reset.
   * - Registers
     - Active registers and status bits take their reset values, so the
       block is disabled and the syncs are active high. Staged registers
       keep their values and can be written and read.
     - The commit request is reset at the first ``pclk`` edge of the reset
       and the staged set two cycles later. Status bits are held in the core
       and are kept.
   * - Commit
     - A commit still pending when the core leaves reset is applied at the
       next vsync. A commit acknowledged within about two ``pclk`` cycles
       before the reset may or may not be applied again, so software commits
       again after a core reset.
     - A commit not yet copied is cancelled. A vsync just after the
       assertion may still copy it, and the copy is then whole. The active
       set never takes a partly reset staged set.
   * - Camera and mesh
     - The band is empty, the mesh count is cleared and mesh macro 0 is
       active. Beats before the first ``cam_sof`` or ``mesh_sof`` after
       release are dropped, and node depths read ``DEPTH_DEFAULT`` until the
       first swap, so a mesh written in part before the reset is never
       used.
     - Unaffected.

After ``rst_n`` is released, ``px_out_*`` stay 0 until the first pixels
sampled after the release reach the output registers. The one exception
is an inverted sync: a commit still pending across the reset and taken
at a vsync in those cycles puts that sync at 1, its inactive level
(section 7.7). From then on the
output is the input delayed by exactly 32 cycles. Pixels sampled while the
core is in reset are not delivered.

After either release, the ready signals of that domain stay low until its
control registers have left reset, and then rise. A beat or access offered
in the first cycle with ready high is accepted, as is one that was held
through the cycles with ready low. No transfer is accepted while the logic
behind its port is in reset.

9 Concurrent Requests
=====================

The outcome of each case in which two requests meet on one address or
resource is given below. Where the order is free, either outcome is
correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A staged camera write and a display read of the same bank
     - The display read wins and the write waits for a cycle in which the
       bank is not read. Only ``cam_ready`` and the moment at which a row
       becomes valid show this at the ports.
   * - A display read of the newest row while its last words are staged
     - The row is not valid until its last word has been written. The tap is
       clamped to the previous row, which is the newest complete one, and
       ``ROW_CLAMP`` is set.
   * - The first beat of camera row N + 1 and a read of row N - 15
     - Row N - 15 is released when that beat is accepted, and a tap on it is
       then clamped to row N - 14. The release comes before the first write
       into the slot, so no pixel reads a mix of the two rows.
   * - A row completing or being released while a pixel is in the pipeline
     - A pixel meets the band at one edge inside the pipeline, and a staged
       word may wait for its bank. A pixel sampled near the event may
       therefore see the band before or after it. The order is free.
   * - A mesh beat and the swap at a vsync
     - A beat accepted at edge V or later belongs to the mesh after the
       swap. One accepted at V - 1 or earlier belongs to the mesh before it
       (section 5.2).
   * - A new mesh offered while a complete mesh waits for its vsync
     - ``mesh_ready`` stays low until the swap, so the new mesh is accepted
       from edge V + 2 on and the complete one becomes active at V
       (section 5.1).
   * - Row setup and a mesh write
     - They never meet, since setup reads only the active macro and beats go
       to the idle one.
   * - The first ``px_in_de`` of a row and an unfinished row setup
     - A row whose data enable rises less than 96 cycles after the start of
       its setup keeps the previous row's coefficients and node depths, and
       ``SETUP_LATE`` is set.
   * - A commit and a vsync
     - The copy happens at the next vsync at which the synchronized request
       is seen. A commit landing within two ``pclk`` cycles before a vsync
       may take effect at that vsync or the next (section 7.4).
   * - An APB write and a pending commit
     - A write to ``CTRL`` or to a staged register, ``FALLBACK`` included,
       is refused with ``apb_pslverr`` and changes nothing. Reads are
       answered, and a read of ``FALLBACK`` returns the staged colour.
   * - A ``FALLBACK`` commit and pixels in flight
     - Pixels sampled from 16 cycles before the vsync that takes the commit
       may take the old or the new colour. The order is free.
   * - A ``STATUS`` write and a clear in progress
     - The write is refused with ``apb_pslverr``.
   * - A status clear and a new event in the same core cycle
     - The bit stays set.
   * - A ``STATUS`` read and an event or clear that is still crossing
     - The read may return the bit before or after the event or the clear.
       The order is free.
   * - A commit and a reset of either domain
     - As given in section 8.
   * - A transfer in the first cycle after a reset
     - ``cam_ready``, ``mesh_ready`` and ``apb_pready`` are low until the
       logic behind the port has left reset. The first beat or access
       offered in the first cycle with ready high is accepted.

10 Scan
=======

10.1 Chains
-----------

The scan ports are used only in test. The block has 16 chains, with
``scan_in[i]`` and ``scan_out[i]`` the ends of chain i, and every chain
holds registers of one clock only, so no chain needs a lockup latch. Each
scan port is timed on its chain's clock in ``shift`` mode. The chains of
the final layout are given below, as the chain check measured them in run
8 (``make signoff`` at commit 25edcd4).

=========  ========  ===================  =====================  ==========
Chains     Clock     Inputs               Outputs                Scan flops
=========  ========  ===================  =====================  ==========
0, 1       ``pclk``  ``scan_in[1:0]``     ``scan_out[1:0]``      409 each
2          ``clk``   ``scan_in[2]``       ``scan_out[2]``        625
3          ``clk``   ``scan_in[3]``       ``scan_out[3]``        624
4          ``clk``   ``scan_in[4]``       ``scan_out[4]``        622
5 to 15    ``clk``   ``scan_in[15:5]``    ``scan_out[15:5]``     625 each
=========  ========  ===================  =====================  ==========

The longest chain sets the shift cycles of every pattern, and it must not
exceed the mean length of the 16 chains by more than 5%. The 9,564 scan
flops give a mean of 597.8 and a limit of 627, and the longest chain of
625 lies 4.6% above the mean. The register copies made during layout join
``clk`` chains that are shorter than the ``clk`` flops divided by 14,
rounded up, so the ``clk`` lengths can move by a few flops from one layout
to the next. With the 818 ``pclk`` flops as they are, the rule holds up to
9,100 ``clk`` flops, 354 more than the 8,746 of this layout.

The two stages of each synchronizer follow each other in their chain, and
no chain ends on a first stage. The two release registers of each reset
synchronizer are reset asynchronously, have no scan flop and are on no
chain.

10.2 Modes
----------

The scan controls set the mode as given below. In both test modes the
clocks run at the ``shift`` period given in the specification, section 3.

===========  ============  =============  ===================================
Mode         ``scan_en``   ``scan_mode``  Use
===========  ============  =============  ===================================
``func``     0             0              normal operation
``shift``    1             1              load and unload of the chains
capture      0             1              one capture edge between shifts
===========  ============  =============  ===================================

In both test modes ``scan_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``presetn`` act at once. A low level holds ``cam_ready``,
``mesh_ready`` or ``apb_pready`` low and blocks APB accesses, and at a
capture edge it sets the first registers of its reset tree and, for
``presetn``, clears the commit and clear requests. The chains have no
asynchronous reset, so a reset does not disturb shifting. ``rst_n`` and
``presetn`` must be held high through shift and capture, so that every
register captures its functional next state.

10.3 Shift
----------

``clk`` and ``pclk`` are asynchronous, and every chain has one clock, so
the two clocks need no phase relation while shifting. Every load and
unload takes as many shift cycles as the longest chain (625) with both
clocks running. The ``pclk`` chains are shifted for all 625 cycles, so they
take 216 padding bits ahead of their data. The element next to the scan
output is seen first, so the captured data of a ``pclk`` chain leave in the
first 409 unload cycles, and the 216 that follow carry the padding of the
next load.

The scan flop has only an inverted output, so every element inverts. A bit
shifted in reaches element p (counted from 0 at the scan input) inverted p
times, and the captured state of element p of a chain of L elements
reaches the scan output inverted L - p times. A chain of odd length
therefore returns its input inverted. The lengths and the order move from
one layout to the next, so the tester's expected data must be derived from
the final netlist's chain order, which the hand-off will carry as the
chain order view.

10.4 Capture and scan enable
----------------------------

A capture is one rising edge of each clock with ``scan_en`` at 0 and
``scan_mode`` at 1, at the ``shift`` period. The capture check times this
state on the final layout with the port budgets and exceptions of ``shift``
mode. It also requires ``scan_en`` to reach every scan flop and every clock
gate's test enable within half the ``shift`` period of a change at the
port. ``scan_en`` must therefore change at least 5 ns before the next rising
edge of either clock. Capture on the functional clocks is not timed. The
figures below come from the capture check at commit 914ae22 on the layout
of commit 5e7f5fa.

=============================================  ===========  ===========
Figure                                         SS           FF
=============================================  ===========  ===========
Worst setup slack                              5,918.9 ps   6,460.2 ps
Worst hold slack                               32.5 ps      11.5 ps
Latest ``scan_en`` arrival at a scan flop      1,236.1 ps   592.8 ps
Latest ``scan_en`` arrival at a clock gate     1,084.6 ps   523.7 ps
=============================================  ===========  ===========
