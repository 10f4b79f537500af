.. ==========================================================================
.. specification.rst   Barmouth-PTC block specification
.. ==========================================================================

===================================
Barmouth-PTC Passthrough Compositor
===================================

1 Design
========

Barmouth-PTC composites the rendered image of a mixed-reality headset over
the image of its passthrough camera, one pixel per cycle of the 1.12 GHz
panel clock. For every display pixel the block interpolates the scene depth
from a 32 x 32 mesh, reprojects the display ray into the camera with the
row's predicted pose, corrects the result for the camera's rolling shutter,
samples the camera image bilinearly from a band of recent camera rows and
composites the premultiplied rendered pixel over that sample. A composited
pixel leaves exactly 32 cycles after its rendered pixel enters.

The block is the flat level ``ptc`` on ASAP7, with eight
``fakeram7_256x256`` macros in the camera-row ring and two
``fakeram_256x64`` macros in the mesh store. The SoC has one instance per
eye. The block holds about 40,000 cells (39,872 at the first
synthesis, run 1 of the run records), fewer than the 50,000 first planned,
because the geometry fills 11 pipeline stages rather than 20. The panel is 3,680 x 3,200 active pixels in a 3,840 x 3,240 raster at
90 Hz.

2 Interfaces
============

2.1 Ports
---------

The ports are listed below. Every port but ``rst_n`` and ``presetn`` is
synchronous to the clock given. Budgets are measured from the mean clock
arrival at the block's registers.

=====================  =====  =====  ======  =========================================
Port                   Dir    Width  Clock   Function
=====================  =====  =====  ======  =========================================
``clk``                in     1              core clock, 1.12 GHz
``rst_n``              in     1              core reset, asserted low, asynchronous
``px_in_rgba``         in     40     clk     rendered pixel, premultiplied RGBA
``px_in_de``           in     1      clk     rendered data enable
``px_in_hsync``        in     1      clk     rendered horizontal sync
``px_in_vsync``        in     1      clk     rendered vertical sync, active high
``px_out_rgb``         out    30     clk     composited pixel
``px_out_de``          out    1      clk     composited data enable
``px_out_hsync``       out    1      clk     composited horizontal sync
``px_out_vsync``       out    1      clk     composited vertical sync
``cam_data``           in     64     clk     two camera pixels
``cam_sof``            in     1      clk     first beat of a camera frame
``cam_valid``          in     1      clk     camera beat valid
``cam_ready``          out    1      clk     camera beat accepted
``mesh_data``          in     64     clk     four mesh depths
``mesh_sof``           in     1      clk     first beat of a mesh
``mesh_valid``         in     1      clk     mesh beat valid
``mesh_ready``         out    1      clk     mesh beat accepted
``pclk``               in     1              APB clock, 200 MHz
``presetn``            in     1              APB reset, asserted low, asynchronous
``apb_psel``           in     1      pclk    APB select
``apb_penable``        in     1      pclk    APB enable
``apb_pwrite``         in     1      pclk    APB write
``apb_paddr``          in     12     pclk    APB byte address
``apb_pwdata``         in     32     pclk    APB write data
``apb_prdata``         out    32     pclk    APB read data
``apb_pready``         out    1      pclk    APB ready
``apb_pslverr``        out    1      pclk    APB error
``scan_en``            in     1              scan shift enable
``scan_mode``          in     1              scan mode, bypasses reset synchronizers
``scan_in``            in     16             scan chain inputs
``scan_out``           out    16             scan chain outputs
=====================  =====  =====  ======  =========================================

A colour channel is 10 bits. ``px_in_rgba`` holds R in bits 9:0, G in
19:10, B in 29:20 and A in 39:30. ``px_out_rgb`` and a camera pixel hold R,
G and B in the same places. A camera pixel is the low 30 bits of a 32-bit
word, and a ``cam_data`` beat carries two pixels, the lower-numbered column
in bits 31:0. Bits 31:30 and 63:62 are ignored.

2.2 Handshakes
--------------

A camera or mesh beat is accepted at a rising edge of ``clk`` at which its
``valid`` and ``ready`` are both high. ``cam_ready`` and ``mesh_ready`` are
driven from registers. Both are low while the core domain is in reset and
in the first cycles after it, until the logic behind the port has left
reset.

3 Clocks, Modes and Resets
==========================

The two clocks are asynchronous to each other. Their periods in each mode
are given below.

=========  ==========  ==========
Clock      ``func``    ``shift``
=========  ==========  ==========
``clk``    0.893 ns    10 ns
``pclk``   5.0 ns      10 ns
=========  ==========  ==========

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode
both are 1. A capture is one edge of each clock at the ``shift`` period with
``scan_en`` at 0 and ``scan_mode`` at 1, and an own check times it (Barmouth-PTC
Port Interface, section 10.4). ``scan_mode`` reaches only the two reset
synchronizers, so a capture's register paths are those of ``func``, but
capture at the functional periods is not timed as a mode of its own.

Every flip-flop but the release stages of the reset synchronizers is a
scan flop on one of 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
and 1 hold the ``pclk`` flops and chains 2 to 15 the ``clk`` flops, so
that no chain crosses between the clocks and none needs a lockup latch.
The longest chain must not exceed the mean of the 16 by more than 5%.
Barmouth-PTC Port Interface, section 10, gives the chains' lengths and the
test protocol.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage synchronizer of
its own domain. A tree of registers of fixed depth below each synchronizer
carries the reset to the control registers, which reset synchronously.
Datapath registers have no reset. ``scan_mode`` bypasses both
synchronizers.

A reset of one domain alone behaves as given below.

=============  ===============================================  ===============================================
Reset          Core domain                                      APB domain
=============  ===============================================  ===============================================
``rst_n``      Pipeline, ring, mesh and active registers take   Keeps running. Staged registers keep their
               their reset values. ``px_out_*`` are 0,          values. A commit still pending when the core
               ``cam_ready`` and ``mesh_ready`` are 0. The      leaves reset is applied at the next vsync. A
               block is disabled.                               commit acknowledged within about two ``pclk``
                                                                cycles before the core reset may or may not be
                                                                applied again, so software commits again after
                                                                a core reset.
``presetn``    Keeps running on its active registers. A commit  The commit request is reset at the first
               not yet copied is cancelled.                     ``pclk`` edge of the reset and the staged set
                                                                two cycles later. ``apb_pready`` is 0.
=============  ===============================================  ===============================================

The core reset's timing at the ports is exact. Let A be the first rising
edge of ``clk`` after ``rst_n`` falls and B the first after it rises.
``cam_ready`` and ``mesh_ready`` fall as soon as ``rst_n`` falls. The
control registers take their reset values at edge A + 3 and leave reset at
edge B + 5, the status bits and the active registers included. Pixels
sampled at ``px_in_*`` from edge A - 28 to edge B + 3 are dropped, so
``px_out_de`` stays 0 where they would have left. The output registers
load 0 at edge A + 3 and hold it until the first pixel sampled at edge
B + 4 or later reaches them, so the display pipeline samples 0 at
``px_out_*`` from edge A + 4 to edge B + 35, except an inverted output
sync after a commit taken in that window (section 12.2). ``cam_ready`` and
``mesh_ready`` stay 0 from the fall of ``rst_n`` to edge B + 5, however
short the assertion, and are first high after edge B + 5, so the first
beat can be accepted at edge B + 6. ``apb_pready`` falls with ``presetn``
and is first high after edge Bp + 4, where Bp is the first rising edge of
``pclk`` after ``presetn`` rises, so an access completes at edge Bp + 5 at
the earliest.

4 Operation
===========

4.1 Raster
----------

The block follows the incoming timing, so any frame of at most 3,680 x
3,200 active pixels is processed by the same rules. A vsync is a rising
edge of ``px_in_vsync``. The display row ``y`` counts rising edges of
``px_in_de`` since the last vsync, from 0, and the column ``x`` counts
``px_in_de`` cycles within the row, from 0.

The composited outputs are the rendered syncs and data enable delayed by
exactly 32 cycles, counted between the edges at which the ports are
sampled. A value sampled at ``px_in_*`` at edge n is launched at
``px_out_*`` by edge n + 31, and the display pipeline, which samples
``px_out_*`` on ``clk``, takes it at edge n + 32. ``px_out_rgb`` is 0
whenever ``px_out_de`` is 0.

4.2 Row setup
-------------

The coefficients of each row are computed during the horizontal blanking
before it. Setup for row 0 starts at vsync, and setup for row y + 1 starts
at the falling edge of ``px_in_de`` that ends row y. A row whose first
``px_in_de`` comes at least 96 cycles after the start of its setup uses its
own coefficients. A row whose ``px_in_de`` rises earlier keeps all the
coefficients and node depths of the previous row, and sets the status bit
``SETUP_LATE``. The threshold is exact: 96 cycles of blanking are enough,
95 are not. A row whose ``px_in_de`` rises at edge V, the edge at which
``px_in_vsync`` is first sampled high, is row 0 of the frame that V
starts, and is late. If ``px_in_vsync`` rises while ``px_in_de`` is high,
setup for row 0 starts at the falling edge that ends that row. A setup in
progress at a core reset is lost. Until a row after the reset has taken
its own coefficients, a late row has undefined coefficients and node
depths.

The row setup computes, in the formats of section 5:

#. the pose fraction ``tau = min((TAU_BASE + y * TAU_STEP) >> 8, 2^17 - 1)``,
   unsigned with 16 fractional bits;
#. every pose coefficient ``c = P0_c + floor((P1_c - P0_c) * tau / 2^16)``,
   for ``c`` in AX, AY, AZ, BX, BY, BZ, CX, CY, CZ, TX, TY, TZ, KU and KV;
#. the row's ray offset ``R_k = B_k + C_k * y`` for ``k`` in x, y and z;
#. the reference camera row ``VREF = VREF_BASE + y * VREF_STEP``;
#. the row's principal point, ``PRINCIPAL_U`` and ``PRINCIPAL_V``, which
   every pixel of the row uses in section 4.3;
#. the 32 node depths of the row, interpolated vertically from two rows of
   the active mesh (section 4.5).

4.3 Geometry
------------

For each pixel the geometry pipeline computes, in the formats of section 5:

#. the depth ``d`` at column ``x``, interpolated horizontally between the
   row's node depths (section 4.5);
#. the ray ``r_k = A_k * x + R_k`` for ``k`` in x, y and z;
#. the point ``Q_k = d * r_k + T_k``;
#. the reciprocal ``rz`` of ``Qz`` by table and one Newton step
   (section 5.3);
#. the projection ``u_p = Qx * rz + PRINCIPAL_U`` and
   ``v_p = Qy * rz + PRINCIPAL_V``, saturated;
#. the rolling-shutter correction, with ``dv = v_p - VREF``,
   ``u_c = u_p + KU * dv`` and ``v_c = v_p + KV * dv``, each saturated;
#. the camera coordinate ``(u, v)``: ``u_c`` and ``v_c`` rounded half up to
   6 fractional bits and saturated to the signed 19-bit range
   (-4,096 to 4,096 - 1/64 pixel).

Every depth from 0 to the largest node value is valid. A point that
projects beyond the range of the formats is saturated rather than wrapped,
so it reaches the ring beyond the edge of the image on its own side, and
the ring clamps it to that edge. A point with ``Qz`` of 0 or below lies on
the camera's plane or behind it. It is taken at ``Qz`` = 1 LSB (section
5.3), which puts ``u_p`` and ``v_p`` on the saturated edge in the
direction of ``Qx`` and ``Qy`` wherever their magnitude is at least 2^-8,
and exactly on the principal point where they are 0.

4.4 Camera-row ring
-------------------

Camera beats are assembled into 256-bit words of eight pixels. Beat k of a
camera row carries columns 2k and 2k + 1, and word w of a row holds columns
8w to 8w + 7, column 8w + i in bits 32i + 29 to 32i. A beat with ``cam_sof``
starts camera row 0 of a new frame, and every 512 beats make one row.
Beats accepted before the first ``cam_sof`` after reset are dropped.

Each camera row ``r`` goes to slot ``s = r mod 16``. The slot's bank is
given by ``s[0]`` (the pair) and the word's parity ``w[0]``, the macro in
the bank by ``s[3]``, and the macro address is ``{s[2:1], w[6:1]}``. A word
is written into its macro only in a cycle in which its bank is not read for
the display. ``cam_ready`` falls while an assembled word cannot move into
its bank's staging register because that register is full.

A camera row is complete when its last word has been written into its
macro, and rows complete in order. ``N`` is the newest complete row of the
current camera frame. The valid rows are ``N - 15`` to ``N``, not below row
0, except that a row is no longer valid once the first beat of the row that
reuses its slot (the row 16 later) has been accepted. In normal operation
that releases row ``N - 15`` at the first beat of row ``N + 1``. A ``cam_sof`` empties the band: no row is valid until row 0 of
the new frame is complete.

The taps of a camera coordinate ``(u, v)`` are formed as follows:

#. ``u`` is clamped to 0 to 1,023 + 63/64. ``u0`` is its integer part,
   ``fu`` its 6 fractional bits and ``u1 = min(u0 + 1, 1023)``.
#. ``v0`` is the integer part of ``v`` (rounded down), ``fv`` its 6
   fractional bits and ``v1 = v0 + 1``. Each row tap is clamped into the
   valid rows.
#. With no valid row, the camera pixel is the active ``FALLBACK`` colour
   (0 in release 1.0, section 9).

The camera sample is then the bilinear filter of section 4.6 applied to the
pixels ``(u0, v0)``, ``(u1, v0)``, ``(u0, v1)`` and ``(u1, v1)``. The status
bit ``COLUMN_CLAMP`` is set by a pixel that finds a valid row and whose
``u`` is below 0 or above 1,023, ``ROW_CLAMP`` by a pixel whose ``v0`` or ``v1`` was moved by the
clamp, and ``BAND_EMPTY`` by a pixel that finds no valid row. These three
are set only by pixels with ``px_in_de`` high. Pixels with ``px_in_de`` low
do not read the ring, so staged camera words drain during blanking. A
staged word has no other bound on its wait, so the cycle at which a camera
row becomes valid, or is released, is not fixed at the ports. A camera row
whose last beat is accepted 48 cycles or more before the end of a blanking
of at least 48 cycles is valid for the pixels after that blanking. At the
headset's
nominal geometry, where a pair needs a new word about once in 29 pixels,
the camera port accepts a beat in at least 90% of the cycles in which one
is offered during active video.

4.5 Depth mesh
--------------

The mesh holds 32 x 32 unsigned 16-bit depths. A mesh is 256 beats in
raster order, beat k holding nodes 4k to 4k + 3 with node 4k in bits 15:0,
and node ``(i, j)`` is node number ``32i + j``. ``mesh_sof`` marks beat 0.
Beats accepted before a ``mesh_sof`` are dropped. A ``mesh_sof`` accepted
while a mesh is incomplete restarts the count, and the incomplete mesh is
lost.

Beats are written into the idle macro. A mesh is complete once its 256th
beat has been written. At each vsync the macros swap if a complete mesh is
waiting, and the swap clears the count. Otherwise the active mesh is kept
and the status bit ``MESH_KEPT`` is set. A beat accepted at the clock edge
at which the vsync is sampled, or later, belongs to the mesh after that
swap. A core reset clears the count and makes macro 0 active, and until
the first swap after it every node depth reads as ``DEPTH_DEFAULT``, so a
mesh that was written only in part before the reset is never used.

A complete mesh is never overwritten. ``mesh_ready`` stays low from the
edge that accepts the 256th beat of a mesh until the swap that makes that
mesh active, so no beat after beat 0 of a mesh is dropped. It is also low
for the one cycle that follows the sampling of a vsync. The cycles in which
``mesh_ready`` is low are listed in Barmouth-PTC Port Interface, section
5.1.

Node ``(i, j)`` sits at the centre of the 115 x 100-pixel tile ``(i, j)``.
Depth is bilinear between the node centres and constant beyond the outer
ones. In half-pixel units:

* vertically, ``ry = 2y + 1 - 100``. If ``ry < 0`` then ``i = 0`` and
  ``wy = 0``. Otherwise ``i = ry div 200`` and ``wy = floor((ry mod 200) *
  2^8 / 200)``, and if ``i >= 31`` then ``i = 31`` and ``wy = 0``.
  The row's node depth is ``n_j = m(i, j) + floor((m(i+1, j) - m(i, j)) *
  wy / 2^8)``, with ``i + 1`` limited to 31.
* horizontally, ``rx = 2x + 1 - 115``, and ``j`` and ``wx`` follow in the
  same way with 230 for 200. The pixel's depth is ``d = n_j + floor((n_(j+1)
  - n_j) * wx / 2^8)``, with ``j + 1`` limited to 31.

4.6 Bilinear filter
-------------------

For each channel, the horizontal pass forms ``h = (p0 * (64 - fu) + p1 *
fu + 32) >> 6`` on each row tap, and the vertical pass forms ``c = (h0 *
(64 - fv) + h1 * fv + 32) >> 6``, where ``h0`` belongs to row ``v0``.

4.7 Blend
---------

The rendered pixel is premultiplied. For each channel, with the rendered
colour ``q``, alpha ``a`` and camera sample ``c``, the output is
``min(1023, q + ((c * (1024 - a') + 512) >> 10))`` where
``a' = a + (a >> 9)``. While the block is disabled the camera sample is 0.

4.8 Pipeline
------------

Stage k is the logic that ends at edge n + k for a pixel sampled by the
input registers at edge n. The output registers end stage 31, so the pixel
leaves them after edge n + 31 and the display pipeline samples it at edge
n + 32, which is the latency of section 4.1. Counting to output registers
at stage 32 would give 33 cycles between the sampling edges. The stages
are allotted as given below. The geometry fills 11 stages at the
stage-balance target, so the plan's 20 geometry stages shrink to 11 and the
stages left over become plain delay in the blend and output section, which
the balance rule does not cover.

========  ==========================================================
Stages    Work
========  ==========================================================
0         input registers, tile and weight counters
1         node select, node difference
2         depth interpolation, ray accumulators ``A*x + R``
3         ``d * r``
4         ``+ T``
5         clamp of ``Qz``, leading-zero count, normalize, table
6         ``e = m * y0``, ``Qx`` and ``Qy`` times ``2^s`` and held
7         ``y0 * (2 - e)`` for the high 15 bits of ``2 - e``
8         the same for the low 5 bits, sum ``y1``, mantissa of ``rz``
9         held ``Q`` times the mantissa
10        principal point, saturation of ``u_p`` and ``v_p``, ``dv`` and
          its saturation
11        ``K * dv``, saturation, rounding half up
12        clamp, split, slot, bank and word, arbitration, bank address
          registers
13        SRAM access (the macros sample the address)
14        read data or held word, 8:1 word select, tap registers
15        horizontal pass at each bank pair
16        vertical pass
17 to 19  blend products, rounding, sum and saturation
20 to 31  alignment delay and output registers
========  ==========================================================

5 Arithmetic
============

5.1 Notation
------------

A quantity has a format ``sI.F`` (signed) or ``uI.F`` (unsigned): I integer
bits, including the sign, and F fractional bits. A product is formed exactly
and then brought to its result's format by an arithmetic right shift, which
rounds towards minus infinity. A sum is formed exactly at the larger
fractional width and brought to its result's format in the same way.

The results ``u_p``, ``v_p``, ``dv``, ``u_c`` and ``v_c`` are saturated:
a value above the largest of its format becomes that largest value, and
one below the smallest becomes the smallest. Every other result is taken
modulo its width. The formats are chosen so that no result leaves its
format over the operating envelope (section 5.2). With the poses of the
envelope, the results taken modulo stay within their formats at every
depth from 0 to the largest node value, and only the saturated ones can
leave theirs (section 8.4).

5.2 Formats
-----------

Each quantity of sections 4.2 and 4.3 has the format given below, with W
bits in all and F fractional bits. Its value is an integer times
``2^-F``, from ``-2^(W-F-1)`` to below ``2^(W-F-1)`` when signed and from 0
to below ``2^(W-F)`` when unsigned, so W may be smaller than F. The formats
of ``TAU``, ``X``, ``Y``, ``DEPTH``, ``WEIGHT`` and ``UV`` are fixed by the
interface. The others are set by the fixed-point study (section 8), and the
peak is the largest magnitude that the study observed. Pose coefficients
and the coefficient registers of section 6.2 take the format of their
name.

=============  ================================  ====  ==  ==  =========
Format         Quantities                        Sign  W   F   Peak
=============  ================================  ====  ==  ==  =========
``TAU``        pose fraction ``tau``             u     17  16
``X``          pixel column ``x``                u     12  0
``Y``          display row ``y``                 u     12  0
``DEPTH``      node depths and ``d`` (metres)    u     16  12
``WEIGHT``     mesh weights ``wx``, ``wy``       u     8   8
``AXY``        ``AX``, ``AY``                    s     23  22  0.2768
``AZ``         ``AZ``                            s     19  31  3.377e-05
``BXY``        ``BX``, ``BY``                    s     22  10  515.4
``BZ``         ``BZ``                            s     22  19  1.099
``CXY``        ``CX``, ``CY``                    s     23  22  0.2767
``CZ``         ``CZ``                            s     19  31  3.381e-05
``TXY``        ``TX``, ``TY``                    s     19  13  14.99
``TZ``         ``TZ``                            s     18  21  0.03004
``K``          ``KU``, ``KV``                    s     14  17  0.02748
``VREF``       ``VREF_BASE``, ``VREF``           s     17  4   1448
``VREF_STEP``  ``VREF_STEP``                     s     15  14  0.2817
``PRINCIPAL``  ``PRINCIPAL_U``, ``PRINCIPAL_V``  s     21  8   1044
``RXY``        ``R_x``, ``R_y``                  s     22  10  515.4
``RZ_ROW``     ``R_z``                           s     22  19  1.099
``RAYXY``      ``r_x``, ``r_y``                  s     22  10  522.7
``RAYZ``       ``r_z``                           s     22  19  1.099
``QXY``        ``Q_x``, ``Q_y``                  s     27  12  7842
``QZ``         ``Q_z``                           s     28  21  16.43
``RECIP``      ``rz``                            u     26  22  6.177
``UVP``        ``u_p``, ``v_p``                  s     23  10  1518
``DV``         ``dv``                            s     14  4   139.9
``UVC``        ``u_c``, ``v_c``                  s     22  9   1518
``UV``         ``u``, ``v``                      s     19  6
=============  ================================  ====  ==  ==  =========

A step that multiplies and adds, such as ``r_k = A_k * x + R_k``, is
evaluated as one exact sum of the exact product and the addend, which is
then brought to the step's format once. The steps and their formats are
``R_k`` (``RXY``, ``RZ_ROW``), ``VREF``, ``r_k`` (``RAYXY``, ``RAYZ``),
``Q_k`` (``QXY``, ``QZ``), ``u_p`` and ``v_p`` (``UVP``), ``dv`` (``DV``)
and ``u_c`` and ``v_c`` (``UVC``). The camera coordinate is
``(u_c + 2^(F-7)) >> (F-6)``, saturated to 19 bits, where F is the
fractional width of ``UVC``.

``RECIP`` gives the fractional bits of ``rz`` and its range over the
envelope. ``rz`` itself is not limited to that range (section 5.3).

The constants of the reciprocal (section 5.3) are listed below.

========  =====  ================================================
Constant  Value  Use
========  =====  ================================================
M         24     width of the mantissa ``m``, M - 1 fractional bits
T         8      index bits of the table (256 entries)
Y0        11     fractional bits of the table value ``y0``
E         19     fractional bits of ``e`` and ``t``
Y1        22     fractional bits of ``y1``
========  =====  ================================================

In integer terms, with ``q`` the value of ``max(Qz, 1 LSB)`` in LSBs of
``QZ`` and ``p`` the bit position of its leading one, ``m`` is ``q``
shifted so that its leading one is at bit M - 1 (a right shift drops the
low bits). The index is ``m[M-2 : M-1-T]``, and the table holds
``floor(2^Y0 / (1 + (index + 0.5) / 2^T) + 0.5)``. Then
``e = (m * y0) >> (M - 1 + Y0 - E)``, ``t = 2^(E+1) - e`` and
``y1 = (y0 * t) >> (Y0 + E - Y1)``, which is below 2^(Y1+1). The
reciprocal in LSBs of ``RECIP`` is ``y1`` shifted by the count
``c = F_QZ + F_RECIP - Y1 - p``: left by ``c`` when ``c`` is 0 or more,
exactly and without a limit, and right with floor when ``c`` is negative.

5.3 Reciprocal
--------------

The reciprocal of ``Qz`` is formed in five steps:

#. ``q = max(Qz, 1 LSB)``. ``p`` is the position of its leading one.
#. ``m`` is ``q`` normalized to the range 1 to 2 and cut to the mantissa
   width ``M``.
#. The table index is the T bits below the leading one, and
   ``y0 = round(2^Y0 / (1 + (index + 1/2) / 2^T))``, rounded half up.
#. ``e = m * y0``, then ``t = 2 - e`` and ``y1 = y0 * t``, each cut to its
   format.
#. ``rz = y1 * 2^(Fq - p)``, exact where ``Fq - p`` is 0 or more, and cut
   to the fractional bits of ``rz`` where it is negative.

``rz`` leaves the reciprocal as a mantissa and a left shift ``s``, which
give ``rz = mantissa * 2^s`` in LSBs of ``RECIP``. Both are given below for
the formats of section 5.2.

==============  ============================  ========================
Item            Value                         Range
==============  ============================  ========================
Mantissa        ``y1``, or ``y1`` shifted     23 bits, unsigned
                right by ``-c`` when ``c``
                is negative
Shift ``s``     ``max(c, 0)``                 0 to 21, 5 bits
==============  ============================  ========================

Over the envelope ``s`` is at most 3, and ``rz`` stays below 16, the range
of ``RECIP``. ``Qz`` below 1/16 m takes ``rz`` beyond it, up to about 2^21
at ``Qz`` = 1 LSB, and such a point saturates ``u_p`` and ``v_p`` unless
its ``Qx`` or ``Qy`` is small. A ``Qz`` of 0 or below gives the ``rz`` of
1 LSB, (1 - 2^-18) * 2^21.

The product ``Qx * rz`` is formed as ``Qx * 2^s`` times the mantissa.
``Qx * 2^s`` is held to 28 bits (``s16.12``) before the product, so the
product is 28 x 23 bits. A held value times a mantissa of a shift above 0,
which is at least 1/2, exceeds the largest ``u_p`` plus the largest
principal point twice over, so the saturated ``u_p`` is exactly the one
given by the exact product. ``Qy`` is treated in the same way.

6 Registers
===========

6.1 Access
----------

The registers are 32 bits wide at word addresses on the APB port. Writes
with ``apb_pslverr`` change nothing. Every access completes with
``apb_pready`` high in its access phase, except while the APB domain is in
reset, when ``apb_pready`` is 0. A read of an unmapped address returns 0
with ``apb_pslverr`` high, and a write to it is refused in the same way.

Writes go to a staged register set in the ``pclk`` domain. Writing 1 to
``CTRL.COMMIT`` raises a commit request, which crosses to the core through a
two-stage synchronizer. At the next vsync at which the core sees the
request, it copies the whole staged set into its active registers and
acknowledges. The request falls when the acknowledge is seen, and the
commit is no longer pending once the acknowledge has fallen again. The
new set, and a newly swapped mesh, apply from row 0 of the frame that the
vsync starts. A commit whose write completes at least two ``pclk`` cycles
before a vsync is applied at that vsync; one that completes later may be
applied at that vsync or at the next. While a
commit is pending, a write to any staged register or to ``CTRL`` is refused
with ``apb_pslverr`` and changes nothing, so the staged set is stable while
the core copies it. Reads are always allowed.

Status bits are set in the core domain, only while the block is enabled,
and are cleared by ``rst_n``. They reach ``pclk`` through
synchronizers. Writing 1 to a bit of ``STATUS`` clears it through a request
and acknowledge of the same kind, and a write to ``STATUS`` while a clear is
in progress is refused. An event in the same core cycle as the clear leaves
its bit set.

6.2 Map
-------

The register map is given below. Coefficient registers hold a signed value
in their low W bits, where W is the register's width in section 5.2. A read
returns the value sign-extended to 32 bits, or zero-extended for the
unsigned ``TAU_BASE``, ``TAU_STEP`` and ``DEPTH_DEFAULT``, and the upper bits
of a write are ignored. Reserved bits read 0. ``apb_paddr[1:0]`` is
required to be 0. A write to ``INFO``, an unaligned address or an unmapped
word is refused with ``apb_pslverr``. A write
of ``CTRL`` that sets ``COMMIT`` commits the ``ENABLE`` that it writes.
Staged registers are reset to 0 by ``presetn``, and active registers by
``rst_n``.

=======  ==================  ======  ===============================================
Offset   Name                Access  Function
=======  ==================  ======  ===============================================
0x000    ``CTRL``            RW      bit 0 ``ENABLE`` (staged), bit 1 ``COMMIT``
                                     (write 1 to commit, reads 1 while pending),
                                     bits 3:2 ``VSYNC_INVERT``, ``HSYNC_INVERT``
                                     (staged, section 12)
0x004    ``STATUS``          RW1C    bit 0 ``COLUMN_CLAMP``, bit 1 ``ROW_CLAMP``,
                                     bit 2 ``BAND_EMPTY``, bit 3 ``MESH_KEPT``,
                                     bit 4 ``SETUP_LATE``
0x008    ``INFO``            RO      bits 7:0 band rows (16), bits 15:8 latency (32)
0x010    ``TAU_BASE``        RW      pose fraction at row 0, 25 bits, value / 2^24
0x014    ``TAU_STEP``        RW      pose fraction per row, 16 bits, value / 2^24
0x018    ``VREF_BASE``       RW      reference camera row at row 0
0x01C    ``VREF_STEP``       RW      reference camera row per display row
0x020    ``PRINCIPAL_U``     RW      camera principal point, column
0x024    ``PRINCIPAL_V``     RW      camera principal point, row
0x028    ``DEPTH_DEFAULT``   RW      node depth before the first mesh, u16
0x02C    ``FALLBACK``        RW      camera sample of a pixel with no valid row,
                                     R 9:0, G 19:10, B 29:20 (release 1.1)
0x100    pose 0              RW      14 words: AX, AY, AZ, BX, BY, BZ, CX, CY, CZ,
                                     TX, TY, TZ, KU, KV
0x140    pose 1              RW      14 words in the same order
=======  ==================  ======  ===============================================

7 Floorplan and Clocking
========================

7.1 Outline
-----------

The outline is a rectangle with its long edge north. It was sized for 52%
utilization (standard cells, taps and macros over the core) at an aspect
of 1.5:1, counting each flip-flop at the size of its scan flop, and is
fixed from RTL freeze on. The floorplan script takes the die from its
settings, prints the utilization of the netlist on it, and stops when the
standard cells fill the rows beyond the placement density (60%). The
outline check holds the die to the setting and the long edge north. The
main sizes are given below.

==========================================  ==================  ================================
Item                                        Value               Derivation
==========================================  ==================  ================================
Ring macros                                 8 x 2,793 um2       33.25 x 84 um each
Mesh macros                                 2 x 702 um2         16.72 x 42 um each
Macro area                                  23,748 um2
Standard cells at freeze                    6,758 um2           flops at scan size
Core area                                   59,047 um2          core width x height
Core                                        297.54 x 198.45 um  5,510 sites by 735 rows
Die                                         301.86 x 202.77 um  2.16 um margin on each side
Aspect                                      1.49:1
Macro columns                               168.1 um high       two ring macros, 96 nm apart
North band                                  30.4 um             core height - 168.1 um
Centre between the pairs' inner columns     116.5 um            core width - 4 x 33.25 - 2 x 24
==========================================  ==================  ================================

The RTL was frozen at commit 40cc2d4, and a later change needs a reason
from a report, a review or a failing test. On the freeze netlist (40,504
cells) the script, which then derived the outline from the netlist, gave
a die of 301.1 x 202.2 um. Three changes followed, each for a failing case
of the design review's second reading: the output registers moved to stage
31 (R11), the mesh port holds a complete mesh until its swap (R13), and
the projection saturates (R15). On that netlist (41,959 cells) it gave the
die above, which the SoC has allotted to the block and which is now fixed.
On the netlist of run 8 (42,745 cells, synthesized with the SRAM pin
margins of section 7.6) the utilization on the fixed outline is 52.1% at
the floorplan and 54.0% in the final layout.

7.2 Macros
----------

The ring macros stand in four columns of two, from the south edge, in the
order E0, E1, O1, O0 from west to east. E0 (MY) sits at the west edge and
E1 (R0) 24 um east of it, so that both face the west channel. O1 (MY) and O0
(R0, at the east edge) face the east channel in the same way. The 256-bit
read buses of a pair therefore stay inside its channel. The upper macro of
each column stands two M4 pitches (96 nm) above the lower one. Its lowest
read pin and the supply stripe along its south edge then lie 144 nm and
96 nm above the M4 obstruction of the macro below, clear of the wide-metal
spacing of 72 nm, and all its pins stay on the M4 tracks. Abutted macros
left that read pin 48 nm from the obstruction, and flipping the upper
macros north to south takes their pins off the tracks. The gap is far
narrower than a row, so no row lies in it. The mesh macros sit
unrotated at the south edge, one in MY against E1 and one in R0 against O1,
with their pins towards the row-setup logic in the centre. A rotation by
90 degrees is never used, because the macros' M4 supply stripes must cross
the M5 straps. Other gaps between macros are 0 or at least 14 um, so that
every row gets taps, and taps stand at most 25 um apart.

7.3 Pins
--------

The north edge carries, from west to east in the display pipeline's order,
``px_in_*``, ``px_out_*``, ``cam_*`` and ``mesh_*``, spread over the stretch
that no macro touches. ``clk`` sits at the north centre. The APB port and
``pclk`` sit on the west edge near the north-west corner, and the scan
ports on the south edge between the mesh macros. The order is held in
``constraints/pin_order.txt``, which the floorplan reads.

7.4 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
with the block's VDD and VSS pins on M9. M6 and M8 both run east to west,
so M7 straps join them. They take about a fifth of the M7 tracks, and M7
still carries signals. The macros join the grid through M5 straps over
their M4 supply pins. The first grid, at twice the present pitches, gave an
estimated drop of 4.9% over the geometry's multipliers, so every pitch was
halved (M5 1.35 um, M6 2.7 um, M7 and M8 5.4 um, M9 10.8 um).

7.5 Clocks
----------

``clk`` enters at the north centre and drives one tree for the registers
and the SRAM clock pins, with its trunk on M5 to M7. Each SRAM clock pin is
driven by a buffer of its own in the channel beside the pin, behind the
SRAM's clock gate (section 10.1), and the tree balances that buffer with
the register clock pins. The buffer is built
behind a spacer buffer, which is removed once the tree stands, so an
SRAM leads the mean register arrival by about one buffer delay (20 ps at
SS, 12 ps at FF). The lead eases the 50 ps hold time of the SRAM inputs.
The tree balances an SRAM's chain less closely than a register leaf, so an
SRAM left more than 22 ps ahead on placement estimates gets its spacer
back, and the ECO round decides each SRAM's clock path again on extracted
wires (section 11.4). Leaf clusters are at most 20 um across, so that no leaf drives sinks
on both sides of a ring macro. The port registers share one ungated
branch, so that they meet the port skew limit. ``pclk`` has a small tree in
the north-west. Integrated clock gates (ICGx1) gate the register groups
that load rarely, with ``scan_en`` as their test enable.

The skew of ``clk`` is the spread of its clock arrival, taken midway
between early and late arrival, over all its register and SRAM clock pins.
It must not exceed 5% of the period (44.7 ps) at SS or at FF. A path loses
the skew between its two clock pins from its setup slack when the capture
pin is the earlier one, and from its hold slack when it is the later one.
The budget of section 7.6 has no share for skew, so skew is given the same
share of the period as the derate. The budget of a stage whose capture pin
leads by the whole bound is given below.

=====================================  ==============
Item                                   SS
=====================================  ==============
Period                                 893 ps
Setup uncertainty                      27 ps
Derate, 5% of the period               about 45 ps
Clock-to-output and setup              about 70 ps
Skew, the whole bound                  44.7 ps
Logic                                  about 705 ps
=====================================  ==============

At FF skew costs hold only. A register that feeds another directly has a
clock-to-output of about 26 ps (SDFHx1 in LVT, early), a hold time of up
to 5 ps and 8 ps of hold uncertainty, which leaves about 13 ps. Where the
skew between two such registers is larger, the hold repair pads the path.

7.6 Timing budget
-----------------

Of the 893 ps period at SS, 27 ps go to uncertainty, about 45 ps to the 5%
derate and about 70 ps to clock-to-output and setup, which leaves about
750 ps of logic a stage. The stage-balance target is a worst setup slack of
at most 223 ps (25% of the period) for every internal stage of the geometry
and filter pipeline. The SRAM read stage has 893 - 218 - 27 ps, less the
derate, for the 8:1 word select and the tap registers.

The SRAMs have a typical timing view only, which gives a setup and a hold
requirement of 50 ps at every input pin for any slew. The macros' 10%
derate scales their delays but not these requirements, so the checks at
the address, data, write-enable and chip-enable pins carry a margin for the
corner. The margin is the largest shift from TT of the setup or hold
requirement of the kit's flops that the final netlist uses (SDFHx1 to
SDFHx4 and DFFASRHQNx1, in LVT and RVT). Each flop is evaluated at three
pairs of data and clock slews at each corner, the 10th percentile, median
and 90th percentile of the slews at the macros' pins in the layout of run 7
with sign-off's parasitics. The largest shifts are given below.

=====  ======  =============  ====================================
Check  Corner  Largest shift  Flop and slews
=====  ======  =============  ====================================
Setup  SS      +15.8 ps       SDFHx4 RVT, 90th percentile
Setup  FF      -1.7 ps        SDFHx2 LVT, median
Hold   SS      +11.4 ps       DFFASRHQNx1 RVT, 90th percentile
Hold   FF      +1.9 ps        SDFHx4 LVT, 90th percentile
=====  ======  =============  ====================================

Sign-off reads one constraints file at SS, FF and TT, and the router times
both corners of a mode from one reading of it. A margin for each corner
would need the constraints to take the corner from the session and the
router to read them once for each corner, so each check takes its larger
margin at every corner instead, TT included: 16 ps for setup and 12 ps for
hold. The constraints of both modes set them as clock uncertainty on the
macros' clock pins (43 ps for setup and 20 ps for hold, in place of 27 and
8 ps), which moves only the checks that the macros capture. In a timer
session on the layout of run 7 with sign-off's parasitics, exactly the
2,148 timed macro endpoints moved, for setup and hold at SS, FF and TT.
The shifts are printed by::

    python3 scripts/sram_margin.py --netlist build/ptc/final/ptc.v \
        --point TT=16.7/33.1,SS=25.9/48.5,FF=12.1/25.3 \
        --point TT=23.4/37.2,SS=37.2/52.8,FF=16.3/29.5 \
        --point TT=98.3/80,SS=134.4/95.9,FF=82.3/72.6

Each point gives the data and clock slews in ps at TT, SS and FF.

7.7 Timing exceptions
---------------------

Every exception of the two modes is listed below with the endpoints that it
reaches on the final layout of release 1.7 (commit 8d088f0), counted in the
router with sign-off's SS parasitics by ``scripts/exception_endpoints.tcl``
(``PTC_EXCEPTION_MODE`` and ``PTC_EXCEPTION_SPEF`` set). Selected counts
the endpoints of the paths that a path exception's ``-from`` and ``-to``
pick. Changed counts the endpoints whose checks appear, vanish or move when
the exception alone is taken out, which for case analysis is the only
count. One ``clk`` period is the grade's, 893 ps at 90 Hz and 837 ps at
96 Hz. No exception reaches a path inside one clock, so none needs a proof.

=====  =================================  ========  =======  ==============================================
Mode   Exception                          Selected  Changed  Reason
=====  =================================  ========  =======  ==============================================
func   case 0 on ``scan_en``,                       568      functional mode (section 3): the scan flops
       ``scan_mode``                                         take D, the clock gates follow their enables
                                                             and the reset synchronizers are in use
func   case 0 on ``scan_in``                        16       held low in functional mode, no budget
func   max one period to ``scan_out``     16        16       read by the tester only while shifting, no
                                                             functional budget, bounded so that no output
                                                             is unconstrained
func   max one period from ``rst_n``      7         7        reset assertion: both synchronizer stages,
                                                             the trunk register, ``mesh_ready_q``,
                                                             ``u_ring.u_camera.ready_seen``, ``cam_ready``
                                                             and ``mesh_ready``
func   no hold from ``rst_n``             7         0        no fixed phase to ``clk``
func   max 5 ns from ``presetn``          738       738      reset assertion: both synchronizer stages,
                                                             4 reset tree registers (``FALLBACK``'s branch
                                                             included), 2 requests, 5 clear mask bits, 722
                                                             staged bits, 2 sync polarity bits,
                                                             ``apb_pready``
func   no hold from ``presetn``           738       0        no fixed phase to ``pclk``
func   max one period, ``clk`` to         7         7        first stages of the synchronizers of the 5
       ``pclk``                                              status bits and the 2 acknowledges
func   no hold, ``clk`` to ``pclk``       7         7        asynchronous clocks
func   max one period, ``pclk`` to        731       731      722 active registers, 2 active sync polarity
       ``clk``                                               bits and 5 status bits, which the synchronized
                                                             commit and clear qualify, and first stages of
                                                             the 2 request synchronizers
func   no hold, ``pclk`` to ``clk``       731       731      asynchronous clocks
shift  case 1 on ``scan_en``,                       128      shift mode (section 3): every scan flop takes
       ``scan_mode``                                         its scan input, the clock gates are open and
                                                             the reset synchronizers are bypassed
shift  max 10 ns from ``rst_n``           7         7        held by the tester while shifting: both
                                                             synchronizer stages, and through the bypass
                                                             the trunk, the two ready registers and the
                                                             ready outputs
shift  no hold from ``rst_n``             7         0        no fixed phase to ``clk``
shift  max 10 ns from ``presetn``         738       738      held by the tester while shifting, the same
                                                             endpoints as in functional mode
shift  no hold from ``presetn``           738       0        no fixed phase to ``pclk``
shift  max 10 ns, ``clk`` to ``pclk``     7         7        D inputs behind the crossings, which the scan
                                                             flops do not take while shifting
shift  no hold, ``clk`` to ``pclk``       7         7        asynchronous clocks
shift  max 10 ns, ``pclk`` to ``clk``     731       731      as from ``clk`` to ``pclk``
shift  no hold, ``pclk`` to ``clk``       731       731      asynchronous clocks
=====  =================================  ========  =======  ==============================================

The hold exceptions from ``rst_n`` and ``presetn`` remove no check, because
the timer makes none from a port without an input delay. They stand beside
the bounds, the form that sign-off asks of an asynchronous input. The scan
outputs have no output delay and therefore no hold check, so they take no
hold exception.

Sign-off's figure ``excepted_endpoints`` is the sum of the selected counts
over both modes, in which a bound and its hold exception count the same
endpoints twice and case analysis counts nothing. Its figure
``exceptions`` counts the lines above, case analysis included. The
sign-off runs of release 1.7 (run 17) gave 5,948 endpoints under 20
exceptions at both grades, as the table sums.

8 Fixed-point study
===================

The formats of section 5.2 come from a study with the reference model, made
in the manner of Finite Precision Analysis of the 3GPP Standard Turbo
Decoder for Fixed-Point Implementation in FPGA Devices (sections 3 and 4).
The ranges seen in simulation over the operating envelope give the integer
bits, and the error against a double-precision model gives the fractional
bits. The study is run by ``python3 model/study.py`` from the repository
root, which prints the figures below and writes ``model/formats.py``, and
``python3 model/study.py --check`` holds the formats in that file to the
budget of section 8.2.

8.1 Operating envelope
----------------------

The study draws 32 frames from the envelope below with a fixed seed and
evaluates 12,000 display pixels of each frame: the corners and edges of the
display, the seams of the mesh tiles, a regular grid and random pixels.

====================  ======================================================
Parameter             Range
====================  ======================================================
Display               3,680 x 3,200 pixels, horizontal field of 95 to 105
                      degrees
Camera                1,024 columns and 768 to 2,048 rows, horizontal field
                      from the display's to 125 degrees, principal point
                      within about 10 pixels of the centre
Eye-camera mounting   offset up to 4 cm across the view and -1 to 3 cm
                      along it, rotation up to 3 degrees about each axis
Head motion           rotation up to 300 degrees/s and translation up to
                      1 m/s, both at their limits in every fourth frame
Timing                frame of 11.1 ms, camera readout of 4 to 10 ms, 0.5 to
                      3 ms from capture to display
Depth mesh            0.2 to 15 m: smooth fields, near objects in front of a
                      far background, a floor, all near and all far
====================  ======================================================

Pose 0 and pose 1 hold the transform from the display eye to the camera at
the first and the last display row. ``KU`` and ``KV`` are the image motion
per camera row, and ``VREF`` is the camera row seen at the centre of the
display row, both taken at 2 m. Software writes each coefficient rounded to
its nearest LSB.

8.2 Method
----------

The double-precision model evaluates sections 4.2 and 4.3 in real
arithmetic on the same frames. The quantities with interface formats
(``tau``, the mesh weights, the node depths and ``d``) follow their integer
rules in both models, so the error measured is that of the formats the
study sets. The error is taken on ``u_c`` and ``v_c`` before the final
rounding, over the pixels whose double-precision coordinate lies within
2 pixels of the camera image, because the ring clamps the others. The
budget is 1/64 pixel.

#. The integer bits of a quantity are those of its largest magnitude over
   all pixels and frames, plus the sign bit, plus one guard bit.
#. The fractional bits of each quantity are the fewest that keep the error
   within 1/512 pixel while every other quantity is exact. The constants
   of the reciprocal are found in the same way, one at a time, in the order
   T, Y0, M, E and Y1.
#. With all formats applied together, one fractional bit is added to the
   quantity with the largest error of its own for as long as the error
   exceeds 0.9 of the budget.

8.3 Results
-----------

The figures of the bit-exact model with the formats of section 5.2 are
given below.

=========================================================  ===================
Figure                                                     Value
=========================================================  ===================
Pixels within the camera image                             378,575
Largest error of ``u_c`` and ``v_c``                       0.0135 pixel
                                                           (0.865 LSB of UV)
Rounded coordinates that differ from the rounded double    31.6 %
Quantities widened in step 3                               none
Widest coefficient register                                23 bits
Products of the pixel pipeline                             ``A * x`` 23 x 12,
                                                           ``d * r`` 16 x 22,
                                                           ``Qx * rz`` 27 x 26,
                                                           ``K * dv`` 14 x 14
=========================================================  ===================

A rounded coordinate that differs from the double-precision one differs by
one LSB. Every quantity rounds towards minus infinity, so the error is
negative at 97 % of the pixels (about -0.2 LSB on average), and a third of
the rounded coordinates move to the neighbouring LSB while the error stays
within the budget. The product widths follow the formats of section 5.2.
The projection forms ``Qx * rz`` as the held ``Qx * 2^s`` times the
mantissa of ``rz``, 28 x 23 bits (section 5.3).

8.4 Depths below the envelope
-----------------------------

Depths below 0.2 m lie outside the operating envelope, but the mesh may
hold any depth, 0 included. A second run checks that such depths never
wrap a result and never move a point that lies off the camera image into
it. It is run by ``python3 model/near.py`` from the repository root, and
``python3 model/test_model.py`` runs a reduced set.

For each of the depths 0, 1 LSB, 1 cm, 5 cm and 0.2 m, the run draws ten
frames with a fixed seed: eight from the headsets of the envelope, and two
with the camera level with the eye and 3 cm to either side of it, without
rotation or motion, so that ``T = (Tx, 0, 0)`` and ``Qz`` is 0 at a node of
depth 0. Each mesh holds the near depth at single nodes, at pairs of
vertically adjacent nodes and along the first and last node rows, and
depths of 10 to 16 m at the other nodes. The pixels are every eighth column
and every eighth row of the display, the node columns and the last column
and row.

Each bit-exact coordinate is compared with the double-precision model. A
pixel is off the image when ``Qz`` is 0 or below, or when its
double-precision coordinate lies more than 2 pixels outside the camera
image. Where ``|dv|`` exceeds the range of ``DV``, the projection
``(u_p, v_p)`` decides instead, because the first-order correction holds
only near ``VREF``. The run fails on any of the following:

* a pixel off the image whose bit-exact coordinate lies within it;
* a pixel beyond one edge whose bit-exact coordinate lies beyond the
  opposite edge;
* a result taken modulo its width that leaves its format.

The figures of the run are given below.

=========================================================  ===================
Figure                                                     Value
=========================================================  ===================
Pixels                                                     9,804,450
Pixels with ``Qz`` of 0 or below                           9,737
Pixels off the image                                       63,795
Pixels off the image that land within it                   0
Pixels that land beyond the opposite edge                  0
Results taken modulo that leave their format               0
Pixels with ``rz`` beyond the range of ``RECIP``           29,977
Saturated ``u_p``, ``v_p``                                 12,765, 10,820
Saturated ``dv``                                           17,022
Saturated ``u_c``, ``v_c``                                 4,243, 5,992
Largest error within the image, ``d`` of 0.2 m or more     0.0120 pixel
Largest error within the image, ``d`` below 0.2 m          0.0514 pixel
Largest error within the image, ``dv`` saturated           2.03 pixel
=========================================================  ===================

A near point within the image can lie more than 512 camera rows from
``VREF``. Its ``dv`` is then saturated, and its rolling-shutter correction
is that of 512 rows.

9 Release 1.1: Fallback Colour
==============================

9.1 Function
------------

Release 1.1 gives a pixel that finds no valid camera row a programmable
colour in place of black. ``FALLBACK`` at 0x02C holds the colour in the
camera pixel's format (R in bits 9:0, G in 19:10, B in 29:20). Bits 31:30
are reserved, read 0 and are ignored on a write. The register is staged
like the others: it is reset to 0 by ``presetn``, a write is refused while
a commit is pending, a read is always accepted, and the staged value is
copied into the active ``FALLBACK`` with the rest of the staged set at the
vsync that takes a commit. ``rst_n`` resets the active copy to 0.

An enabled pixel that finds no valid row takes the active ``FALLBACK`` as
its camera sample and is blended as any camera sample. ``BAND_EMPTY`` is
set as before. A disabled block and a blanking pixel still give a camera
sample of 0. With ``FALLBACK`` at 0 every output equals release 1.0's,
cycle for cycle, except the response to an access at 0x02C, which release
1.0 refuses as unmapped (read data 0, ``apb_pslverr`` high) and release 1.1
accepts. The latency stays 32 cycles and the throughput one pixel a cycle.

9.2 Timing of the colour
------------------------

The decision is the ``BAND_EMPTY`` event of stage 12 (section 4.8), which
is formed with the row clamp. It is carried beside the valid bit through
stages 13 and 14 and, as two registers of 15 loads each, through stage 15,
so it reaches the camera register of stage 16 with its pixel. There the 0
of an empty band becomes the active ``FALLBACK``, as it stands when that
register loads. The active set changes only at a vsync, so a committed
colour first applies at row 0 of the frame that the vsync taking the
commit starts, provided the vertical sync rises at least 16 cycles after
the last pixel of the previous frame with ``px_in_de`` high. A pixel
sampled less than 16 cycles before that vsync may take either colour, and
the reference model allows both. A commit that completes at least two
``pclk`` cycles before a vsync is applied at that vsync (section 6.1).

Each reset alone acts on the two copies as given below.

=============  ============================  ============================
Reset          Staged ``FALLBACK``           Active ``FALLBACK``
=============  ============================  ============================
``presetn``    0, with the staged set        kept, and still used
``rst_n``      kept                          0, with the active set
=============  ============================  ============================

After ``rst_n`` alone the block is disabled. A staged colour is applied
by the next commit, as every staged register is.

Every access at 0x02C has one of the outcomes below.

=====================================  =====================================
Access                                 Outcome
=====================================  =====================================
Read                                   staged value in bits 29:0, no error
Write, no commit pending               bits 29:0 staged, no error
Write, commit pending                  refused with ``apb_pslverr``, no change
Any access while ``presetn`` is low    held in its access phase, as any
=====================================  =====================================

9.3 Implementation
------------------

Release 1.1 was an engineering change on the layout of release 1.0.1,
whose RTL, constraints and flow stayed frozen. Commit 053da01 holds that
change, and release 1.2 carries the same logic in its RTL and builds it
with the rest of the block. The new bits are appended to the
staged and active sets, so the existing crossing entries cover them, and
each reset tree keeps its partition. In the APB domain the 30 staged bits
take a branch register of their own below the synchronizer and three
leaves of 11 bits, at the same depth as the other staged bits. In the core
the 30 active bits take two leaves (23 and 7 bits) on the shadow unit's
second level-two register, at the depth of the other active bits. A leaf
of the active set drives one load a bit, and 30 bits on one leaf would
exceed the fanout limit of 24.

The changed registers are patched at their D pins. In release 1.0 each of
them holds its old next state wherever the new term is 0, so the new next
state is the old one OR the new term: the camera register (the colour of
an empty band), the read data (the value at 0x02C) and the write decision
(a write at 0x02C with no commit pending). The decode of 0x02C excludes
every other address by itself, but the valid bit and the empty-band bit
exclude each other only through the pipeline's history, so the RTL writes
the camera register's next state as that OR. A pixel that is both valid
and in an empty band cannot occur. ``apb_pslverr`` is the one
exception, whose old next state is 1 at 0x02C, so it takes the old one AND
the complement of an accepted access at 0x02C. Registers store their true
value, so these are one OR or AND gate a bit at the D pin.

9.4 Size of the change
----------------------

The estimate below counts the cells of the change before scan, placement
and repair, from the logic of sections 9.1 to 9.3 in the kit's cells.

====================================================  ======
Part                                                  Cells
====================================================  ======
Staged bits, reset branch and leaves (``pclk``)       34
Active bits and their leaves (``clk``)                32
Empty-band bit, stages 13 to 15                       4
Address decode, access phase and write strobe         9
Staged bit: data inverter, load and clear, value      90
Read data: four enables, AND and OR a bit             64
Response and write decision                           7
Staged leaf inverters, AND of the active bits         34
Empty-band stages, camera register: AND and OR        65
**Total**                                             **339**
====================================================  ======

Repair adds buffers for the write strobe and its complement, of 30 loads
each, and hold buffers on the short new paths, which is taken as 10% more,
so the estimate of the change is **373 cells**, against the 42,745 of
release 1.0's synthesis. The ECO's own limit on added cells is twice the
estimate, 746 cells, and no start cell may move.

10 Release 1.2: SRAM Clock Gating
=================================

10.1 Gating
-----------

Each SRAM wrapper gates its macro's clock with the block's clock gate
(ICGx1), enabled by the same net that drives the macro's chip enable, and
with ``scan_en`` as the test enable, as at the block's other gates. The
chip enable stays on the macro's pin. A ring macro's chip enable is the
bank's ``enable_q`` register, set one cycle ahead of the access, so the
gate passes exactly the rising edges at which the macro samples an access.
A mesh macro's chip enable is the write or read of that macro, decoded from
registers, and it must meet the gate's enable setup, which is timed at the
gate's clock pin, one gate delay ahead of the macro's pin. In shift mode
the test enable opens every gate, so the macros are clocked as before.
Function, ports, latency, throughput and every testbench output are those
of release 1.1, cycle for cycle.

The gate drives the SRAM's own clock buffer, never the macro's pin. The
smallest gate cell alone on the 25 fF pin gives a rising edge of about
357 ps at SS, beyond the library's limit of 320 ps, and the layout flow
keeps clock gates out of repair. The buffer is built behind its spacer as
in section 7.5, with the gate ahead of both, and the tree balances the
macro's pin, which keeps its lead on the mean register arrival (about
20 ps at SS and 12 ps at FF). An SRAM whose spacer is restored gets it
ahead of the gate's clock pin. The skew bound of section 7.5, the SRAM pin
margins of section 7.6 and the lead stay on the macros' clock pins, and the
gates' enable checks are timed as at the block's other gates.

10.2 Power on the workload
--------------------------

The power figure of sign-off is taken on the ``workload`` case of the
testbench, 27,791 cycles of ``clk`` in 24,817.4 ns. Each macro's Liberty
charges 1.345 pJ on every rising and every falling clock edge, 2.69 pJ a
cycle, so a macro clocked in every cycle draws 3.012 mW, and the ten macros
30.12 mW of release 1.1's 60.10 mW (run 11). With the gate a macro is
clocked only in its access cycles. The access cycles of each macro on the
workload, counted by the SRAM clock testbench (``make unit-sram-clock``) on
the gated RTL, are given below with the clock power that they give.

===========  =============  =======  ================
Macro        Access cycles  Share    Clock power (mW)
===========  =============  =======  ================
Ring 0, 0    560            2.02%    0.0607
Ring 0, 1    530            1.91%    0.0574
Ring 1, 0    563            2.03%    0.0610
Ring 1, 1    527            1.90%    0.0571
Ring 2, 0    664            2.39%    0.0720
Ring 2, 1    331            1.19%    0.0359
Ring 3, 0    667            2.40%    0.0723
Ring 3, 1    328            1.18%    0.0356
Mesh 0       0              0.00%    0
Mesh 1       352            1.27%    0.0382
**Total**    **4,522**               **0.4901**
===========  =============  =======  ================

A ring macro is accessed on a held-word miss or a camera write. The
workload loads one mesh, into mesh macro 1, so mesh macro 0 is never
accessed. The macros' fixed power (12.8 mW), their leakage (1.29 mW), the
switching power at their pins (0.10 mW) and the internal power of their
data pins (0.01 mW) do not change, and neither does the rest of the block
(15.77 mW in run 11). The ten gates add about 6 uW, from the power of the
twelve gates of run 11. With run 11's figures taken to the microwatt from
its report, the estimate of release 1.2's power on the workload is

    60.099 - 30.123 + 0.490 + 0.006 = **30.47 mW**,

of which 14.69 mW is in the SRAMs. The SRAM clock buffers now toggle only
in access cycles too, which saves up to their 0.08 mW of run 11 and is not
counted. The rest of the block is rebuilt from the start in release 1.2,
with a new placement, clock tree and repair, and its 15.77 mW can move with
them. The sign-off goal on ``power_mw`` is the estimate plus a margin of
10% of that rest, 1.58 mW, so at most **32.05 mW**. The SRAMs' part follows
from the workload's counts and the Liberty alone, and carries no margin.

11 Release 1.3: Spare Cells
===========================

11.1 Purpose and mix
--------------------

A block that has gone to the mask shop is changed, where it can be, in its
metal layers alone, by rewiring cells that are already placed. Release 1.3
adds unused cells for such later fixes of the block's function. They stand
in islands on a regular grid over the standard-cell rows, and each island
holds the cells that a metal-only fix of this block is expected to need: a
gate or two on an enable, a select or a reset term, a polarity, one more
register bit, and a buffer or delay cell for a path that the fix lengthens
or shortens. Release 1.3 kept the RTL, ports, pins, outline, macro plan,
power grid and floorplan of release 1.2.

Each island holds the following 16 cells, all in RVT.

====================================  ======  ======================================
Cell                                  Count   Name in the island
====================================  ======  ======================================
NAND2x2, NOR2x2, INVx2                2 each  ``nand2_0``, ``nand2_1``, and so on
AOI21x1, OAI21x1, XOR2x2, AO22x2      1 each  ``aoi21``, ``oai21``, ``xor2``, ``ao22``
BUFx4, HB1xp67 (hold delay)           1 each  ``buf``, ``delay``
SDFHx1 scan flop                      2       ``flop_0``, ``flop_1``
TIELOx1, TIEHIx1                      1 each  ``tielo``, ``tiehi``
====================================  ======  ======================================

A cell is named ``spare_NN_`` followed by its name in the island, where NN
is the island's number. The kit has no multiplexer, so AO22 stands in for
one. The x2 gates drive a long wire at half the delay of x1 (section 11.2),
and AOI21 and OAI21 come no larger than x1 in the kit.

Spare gates and ties carry dont_touch, so that timing repair neither sizes
nor removes them. The inputs of the NAND and OAI gates are on the island's
tie-high net, and every other gate input and each flop's data input on its
tie-low net. Gate outputs are left open. Spare flops are not dont_touch,
since a dont_touch flop stops the clock tree builder. Each takes its clock
from the ungated tree, ``scan_en`` on its scan enable, and its scan input
from the chain of its clock, which it joins when the chains are stitched
by location. The two flops of an island are stitched next to each other,
``flop_0`` first, and never at a chain's head or end, so that a used pair
can serve as a synchronizer without moving the chain, and no chain starts
on a register whose inputs are all constant in ``func`` mode. A spare flop
has no reset, so a fix that uses it builds the reset into its data input,
as the block's synchronous resets are built. Timing repair may size a
spare flop up (SDFHx2) where the scan hop that it drives is long, as it
sizes the block's other scan flops.

11.2 Distance and pitch
-----------------------

A spare costs its wires as well as its own delay. Where a fix puts a spare
gate into a path, the path's driver takes a wire to the island and the
spare drives a wire back, each as long as the Manhattan distance from the
change to the island. The figures below are those of the kit's RVT
libraries at SS for an input slew of 40 ps, with the load slope between
2.88 and 11.52 fF, as ``scripts/spare_budget.py`` prints them. Signal wire
costs 0.173 fF/um in the layout's wire model, 4.33 fF over 25 um.

=========  ==========  ==================  ==============
Cell       Slope       Delay at 2.88 fF    Input
=========  ==========  ==================  ==============
NAND2x1    5.40 ps/fF  35.9 ps             0.93 fF
NAND2x2    2.80 ps/fF  27.4 ps             1.79 fF
NOR2x2     2.88 ps/fF  27.9 ps             1.81 fF
INVx2      2.96 ps/fF  24.4 ps             1.11 fF
AOI21x1    5.38 ps/fF  34.8 ps             1.03 fF
XOR2x2     3.05 ps/fF  55.2 ps             0.85 fF
AO22x2     3.07 ps/fF  49.3 ps             0.47 fF
BUFx4      1.78 ps/fF  49.4 ps             0.51 fF
=========  ==========  ==================  ==============

With an x1 driver ahead of the spare and an x2 spare, a spare at distance
d costs (5.40 + 2.80) ps/fF x 0.173 fF/um = 1.42 ps for each um of d over a
gate in place. The budget of that wire is 5% of the period, 44.7 ps, the
share that section 7.5 gives skew, which allows 31.4 um. The grid pitch is
therefore 30 um: a row point lies at most half a pitch from the nearest
grid point in x and in y, so within 30 um, and at that distance a spare
costs 42.6 ps of wire. The own spare check holds every row point of the
final layout within 30 um of an island.

A fix that adds a NAND2x2 at the full distance lengthens its path by about
27 + 43 = 70 ps at SS. In run 12, 22,941 of the 22,972 setup endpoints in
``func`` mode at SS had more than 72 ps of slack. The 31 that had less are
in the bilinear filter (25, down to +35.7 ps), row setup (3) and geometry
(3). A fix there takes a spare within about 10 um, or its BUFx4 to drive
the long wire (1.78 ps/fF), or goes to the base layers. The APB registers,
the shadow registers and every path of ``pclk`` have over 300 ps of slack,
and hold is eased by any spare, since a spare adds delay.

11.3 Islands
------------

The grid divides the core (297.54 x 198.45 um) into 10 x 7 cells of
29.75 x 28.35 um, one point at the centre of each, so no row point lies
more than 29.05 um from its cell's centre. An island stands on two rows at
its point where both rows are free there. A point that falls on a macro,
its halo or the strip of 6 um in front of an SRAM's pin edge is dropped
where the other islands still cover its cell's row points. Otherwise it
moves, within its cell, to the free place on a 1 um lattice that brings
the farthest of those row points nearest. The rows in front of the SRAM
pins hold each SRAM's clock buffer and the hold padding of its inputs, so
the strip is kept clear. The flow finds rows, macros, halos and pin edges
by query (``flow/spares.tcl``), after the first global placement.

On the floorplan of section 7, 42 points fall on free rows and 28 on
macros, halos or pin strips. Of these, 4 move (beside the two mesh macros,
off their north and their pinned edges), and 24 are dropped, which leaves

=============================  ============
Item                           Count
=============================  ============
Islands                        46
Spare cells                    736
Spare flops on ``clk``         88
Spare flops on ``pclk``        4
Cell area                      101.9 um2
Largest row point distance     28.9 um
=============================  ============

The two islands nearest the centroid of the ``pclk`` registers, in the
north-west, take their flops on ``pclk``. The spares add 1.4% to the cell
count and 0.17 points to the utilization on the fixed outline. The spare
flops' clock pins and their share of the tree add about 0.1 mW to the
power on the workload, inside the goal of 32.05 mW (section 10.2). The
clock tree balances the spare flops with the other registers, and the
chains keep the 5% balance rule with them.

All 736 spares are unused on the layout of release 1.5. Release 1.4 used
26 of them for the sync polarity bits, which release 1.5 holds in its RTL
(section 12.4).

11.4 SRAM clock leads
---------------------

In release 1.2 the clock tree stage restored an SRAM's spacer when its lead
on placement estimates exceeded 22 ps. One spacer is worth about 20 ps,
routing moves a lead by up to 5 ps and registers reach up to 18 ps past
their mean, so an estimate between about 22 and 25 ps passes neither with
the spacer nor without it, and one SRAM ended 3.1 ps behind the mean. The
clock tree stage keeps that rule as a first guess, and the ECO round
decides each SRAM's clock path again on extracted wires. An SRAM whose
lead lies outside 3 to 20 ps at SS, or under 3 ps at FF, gets a spacer
ahead of its gate if it leads too far, or loses its spacer if it trails
and that helps. Its spacer and the buffers between gate and pin then take,
one at a time, the buffer from a ladder of BUFx2 to BUFx16f in RVT and
LVT, about 2 to 5 ps apart, that brings its leads nearest 11.5 ps at SS
and at least 5 ps at FF. One that still trails loses the tree's buffer
between its gate and its own buffer. Each choice is timed at SS and at
FF. The lead and skew checks run on the final layout, after that round,
and every SRAM clock pin must lead the mean register arrival at SS and at
FF.


12 Output Sync Polarity
=======================

12.1 Function
-------------

A panel controller that takes active-low syncs needs the block's output
syncs inverted. Two staged bits of ``CTRL`` set their polarity: bit 2
``HSYNC_INVERT`` and bit 3 ``VSYNC_INVERT``. Each output sync is its
delayed sync exclusive-ORed with its active bit ahead of the output
register, so the outputs stay registered, the latency stays 32 cycles and
the throughput one pixel a cycle. The input syncs, edge V, row setup,
``px_out_de`` and the pixel do not depend on the bits. With both bits at
0 the output syncs are active high, and the block behaves at every port as
release 1.3 did. The bits were added in release 1.4, and software that
wrote 1 to bits 3:2 before then, when they were ignored and read 0,
inverts a sync with them and reads the bit back as 1.

The bits are staged like ``ENABLE``. A write of ``CTRL`` stores bits 3:2
beside ``ENABLE``, and is refused with ``apb_pslverr`` while a commit is
pending, changing nothing. A read of ``CTRL`` returns the staged bits in
bits 3:2. The staged bits are copied into their active copies at edge V
with the rest of the staged set. Each reset alone acts on the two copies
as given below.

=============  ==============================  ==============================
Reset          Staged bits                     Active bits
=============  ==============================  ==============================
``presetn``    0, with the staged set          kept, and still applied
``rst_n``      kept, and read back             0, with the active set
=============  ==============================  ==============================

12.2 Timing of a polarity change
--------------------------------

Edge V is the edge that first samples ``px_in_vsync`` high (interface,
section 5.2). The copy of a commit taken at that vsync loads the active
bits at edge V + 1, with the rest of the active set. The output registers
take the delayed syncs of stage 30, so the register that edge V + 2 loads
is the first that carries the new polarity. The output registers that
edges V + 2 to V + 30 load carry the syncs sampled at edges V - 29 to
V - 1, the last 29 cycles of the frame before, in the new polarity, and
edge V + 31 loads the first cycle of the frame that V starts, its
vertical sync included, 32 cycles after it was sampled. Where the polarity
of a sync changes, its output changes level at edge V + 2 while the
delayed sync is inactive, and so moves to the inactive level of the new
polarity 29 cycles before that frame's first sync.

To a panel that still reads the old polarity that level change is a sync,
and a frame start if it is the vertical one. An integrator therefore
changes the polarity while the panel controller ignores the syncs: stop
its timing input, write ``CTRL`` with the new bits and ``COMMIT``, wait
until ``CTRL.COMMIT`` reads 0 (the copy at edge V has then happened), set
the controller's polarity and restart it. It locks on the next vertical
sync, the first of which in the new polarity leaves the block at edge
V + 31 at the earliest.

A core reset alone (``rst_n``) clears the output registers, so both syncs
are held at 0 while it lasts, which an active-low panel takes as both
syncs asserted. After it the active bits are 0 and the syncs come out
active high until software commits again. A commit still pending across
the reset is taken at the first vsync after it, and if that comes within
about 32 cycles of the release, the cleared sync stages leave at the
inactive level of the new polarity, which is 1 for an inverted sync,
before the first pixels sampled after the release reach the outputs. The staged bits are kept, so a
write of ``CTRL`` with ``COMMIT`` set and the same bits restores the
polarity at the next edge V. An integrator holds an active-low panel's
timing input off from a core reset until that commit has been taken. An
APB reset alone leaves the active bits and the output polarity as they
are. The staged bits are then 0, and a later commit applies them unless
software writes them again first.

12.3 Implementation
-------------------

The bits are two registers of the RTL, outside the staged and active
sets, and each clears from a leaf of its domain's reset tree. Bit 0 of each register is the hsync's and bit 1 the vsync's. The
registers are given below.

===============================  ========  ==================================  ==========================================
Register                         Clock     Loaded with                         Cleared by
===============================  ========  ==================================  ==========================================
``u_apb_regs.sync_invert``       ``pclk``  ``apb_pwdata[3:2]``, at a ``CTRL``  the last ``FALLBACK`` leaf of the APB tree
                                           write that is not refused
``u_shadow.active_sync_invert``  ``clk``   the staged bits, at the copy        the core control leaf
===============================  ========  ==================================  ==========================================

The staged register loads with ``ENABLE`` and is read back in bits 3:2 of
``CTRL``. The last ``FALLBACK`` leaf masks 8 bits (section 9.3), so it
takes the two bits without a new leaf, and it stands at the depth of the
other staged leaves, so the bits clear with the staged set. The active
register is clocked by ``clk`` itself, outside the clock gate of the
active set. It loads only at the copy or while the control leaf is
asserted, which clears it with the active set. In ``u_blend`` each delayed
sync of stage 30 is exclusive-ORed with its active bit ahead of its output
register. The output registers' reset takes precedence over the XOR, so
both syncs are 0 during a core reset whatever the bits hold.

``presetn`` reaches the staged bits through the ``CTRL`` write strobe
without a clock edge, so the ``presetn`` bound of ``func`` mode and its
hold exception (section 7.7) name their data inputs in the same list as
the staged set. The bound of ``shift`` mode names no endpoints and covers
the bits as it stands. The bound from ``pclk`` to ``clk`` covers the path from the staged
to the active bits, which the commit qualifies as it does for the rest of
the set.

12.4 Release 1.4's metal-only change
------------------------------------

Release 1.4 made the function as a mask change would be made on a block
already taped out, in the metal layers of release 1.3's layout (section
11) and with every cell, filler and tap in its place. Release 1.3's RTL,
testbench and constraints stayed as they were, and the change was kept as
a patch to a copy of them. It used 26 spare cells (4 flops and 22 gates
in islands 25, 26, 31, 32, 39 and 40) and rewired 48 nets, which were
routed with every other net held, so M8, M9 and their vias did not
change. The staged bits took the last ``FALLBACK`` leaf and the active bits the core
control leaf, the leaves that the RTL of section 12.3 uses. The mapping,
the figures of the change and its sign-off are recorded in the run record
of run 14, and release 1.4 stays buildable from its own commit, 91e79dd.

From release 1.5 the bits are registers of the RTL, the layout is built
from that RTL on a new base, and all 736 spare cells are unused.

13 Release 1.5: Cells Added by the Layout
=========================================

Release 1.3's layout added 13,446 cells to its synthesized netlist, 2,068
more than release 1.2 beyond the 736 spares, and its repairs worked to
round margins. Release 1.5 counts those cells on a new base of the folded
RTL, removes the classes whose cause can be removed, and derives each
repair margin from measurement. Function, ports, pin order and positions,
outline, macro plan, power grid, floorplan, spare islands and every
target stay.

13.1 Census
-----------

The census build is the layout of commit e8ddb91, the folded sources with
release 1.4's flow settings unchanged, made from an empty build folder.
Its sign-off run passed 28 checks and failed only ``rebuilt`` (no views
were written) and ``record`` (the figures moved from release 1.4's). It
gave 42,462 synthesized and 53,599 placed cells, so the layout added
11,137 cells, with a cell area of 8,029.3 um2 and 30.364 mW on the
workload. ``make census`` charges each cell to the first stage whose DEF
holds it and to a class by the name that the step gave it, and takes each
cell's power from sign-off's instance table. The classes are given below.

=======  ============================================  =====  ========  ========
Stage    Class                                         Cells  um2       mW
=======  ============================================  =====  ========  ========
stitch   spare cells                                     736    102.03    0.1214
stitch   setup repair in timing-driven placement       1,782    138.23    0.5896
place    port buffers                                    291     23.97    0.1317
place    tie cells                                       140      6.12    0.0000
place    setup repair                                    190     13.81    0.0777
place    design repair (slew 41, fanout 2)                43      4.18    0.0040
clone    register copies                                 488    183.11    0.7003
clone    inverters behind the copies                     646     32.35    0.0976
clone    design repair (slew)                             23      2.58    0.0018
cts      clock trees                                     696    115.69    3.6057
cts      setup repair                                    169     12.99    0.0151
cts      hold repair, ``func`` mode at SS                288     27.79    0.0817
cts      hold repair, ``shift`` mode at SS                41      4.10    0.0108
grt      design repair (slew)                             11      0.90    0.0000
grt      hold repair, both modes at SS and FF          5,664    461.05    0.1632
eco      SRAM lead step                                    2      0.29    0.0092
eco      hold repair, both modes at SS and FF            492     35.95    0.0331
=======  ============================================  =====  ========  ========

The stages also removed 565 synthesized cells, which the new cells
outnumber by the 11,137. No cell of the census comes from a repair
against crosstalk: no instance carries such a name and no log names such
a cure. The hold cells are 6,485 of the 11,137, and they serve the
endpoints below.

=====================================  ==========
Endpoints behind the hold cells        Hold cells
=====================================  ==========
SRAM inputs                            3,279
scan hops                              2,266
register to register                   848
other logic                            92
=====================================  ==========

At the SRAM inputs nearly every hold cell stands on write data, few on
address or enable pins, and ring banks 2 and 3 take the most (492 to 541
cells a macro, against 157 to 509 in banks 0 and 1 and about 100 a mesh
macro). Of the 9,714 scan
hops, 4,959 join two flops of one clock leaf and carry 11 hold cells, and
4,755 join flops of different leaves and carry 2,222. The chains were
stitched by location before the tree was built, so the skew between
leaves falls on half of the hops. The setup repair of the timing-driven
placement put 322 of its cells on paths from input ports and the rest
across the die, and the 696 tree cells draw 3.61 mW, the largest power of any class.

13.2 Hold movement and SRAM leads
---------------------------------

Each stage that repairs hold was timed at its end on its own wires, and
the final layout on the same estimates, one mode and corner a session,
against sign-off's extraction of the final layout (``make census``). The
worst hold slack of each group at FF in ``func`` mode is given below;
``shift`` mode reads the same within 1.5 ps. At SS no group comes within
20 ps of failing at sign-off (worst 24.9 ps, on a scan hop).

======================  ==========  ==============  =================  ========
Group                   Clock tree  Global routing  ECO round (start)  Sign-off
======================  ==========  ==============  =================  ========
register to register    +2.8        +12.7           +2.0               +17.0
SRAM inputs             -18.4       +3.0            +5.3               +13.4
scan hops               -6.8        +9.8            +3.2               +10.0
======================  ==========  ==============  =================  ========

A stage's worst slack moves by the repairs that follow it, so the error
of each estimate is taken on one netlist: the final layout on the
placement estimate, on global routes and on the ECO round's own
extraction, against sign-off's. Over the endpoints that an estimate holds
under 25 ps at FF, sign-off's slack less the estimate's is given below
(tenth percentile and least).

======================  ================  ================  ================
Group                   Placement         Global routes     ECO extraction
======================  ================  ================  ================
register to register    -1.9 / -6.5       -3.5 / -5.5       -1.1 / -2.0
SRAM inputs             +0.6 / -9.0       -3.2 / -9.2       -3.2 / -5.5
scan hops               -1.4 / -5.6       -1.7 / -8.6       -1.0 / -2.8
======================  ================  ================  ================

The SRAM leads moved between the stages as given below, at FF (SS in
parentheses), in ps ahead of the register mean. The clock tree stage
restored no spacer in the census.

====================  ==============  ==============  ==============  ==============
SRAM                  Clock tree      Global routing  ECO round       Sign-off
====================  ==============  ==============  ==============  ==============
ring bank 0, macro 0  5.2 (16.6)      6.3 (19.7)      3.3 (12.1)      0.8 (8.4)
ring bank 0, macro 1  3.9 (16.1)      8.8 (25.4)      4.6 (16.6)      3.2 (14.1)
ring bank 1, macro 0  5.2 (16.6)      6.1 (19.6)      3.8 (12.5)      1.3 (8.9)
ring bank 1, macro 1  3.4 (15.2)      7.4 (23.2)      4.1 (15.8)      2.8 (13.5)
ring bank 2, macro 0  8.1 (19.8)      -5.7 (7.4)      4.8 (16.2)      5.2 (16.6)
ring bank 2, macro 1  9.4 (21.1)      3.8 (17.6)      10.3 (21.9)     5.3 (16.1)
ring bank 3, macro 0  7.0 (18.7)      -6.9 (6.1)      3.6 (15.0)      4.0 (15.3)
ring bank 3, macro 1  8.6 (20.4)      3.1 (17.0)      9.6 (21.2)      4.5 (15.0)
mesh bank 0           10.1 (16.4)     7.9 (18.6)      12.0 (19.1)     11.8 (18.3)
mesh bank 1           8.9 (15.3)      10.3 (21.3)     11.0 (19.0)     11.1 (18.4)
====================  ==============  ==============  ==============  ==============

From the clock tree stage to sign-off an SRAM lost up to 4.5 ps of lead at
FF (ring bank 0, macro 0), and from global routing up to 5.6 ps (ring bank
0, macro 1). The global routes also read ring banks 2 and 3, macro 0, 6 to
7 ps behind the mean at FF, 11 to 12 ps later than sign-off, and the
repair padded those macros' inputs for it, which is where the SRAM input
hold cells gather.

13.3 Goals
----------

The goals count only the classes whose cause is removed (section 13.4).
A margin change is counted as nothing. The figures removed are those of
the census, taken as follows.

- Scan hops across leaves. Taken in leaf order on the census' clock tree,
  the chains cross leaves 963 times in place of 4,755. The hold cells of
  those hops scale with the crossings, from 2,222 to 450, which removes
  1,772 cells, 142.4 um2 and 0.055 mW.
- Hold chains. A chain of two or more hold buffers whose delay at FF is
  within the 35 ps of one delay cell becomes one delay cell. Outside the
  scan hops the census has 69 such chains, which removes 79 cells,
  5.7 um2 and 0.010 mW.

The goals below add a stated margin to what remains, for a new placement
and clock tree that the census cannot foretell, and keep under the floors
of 11,378 added cells (release 1.2's 10,642 and the 736 spares) and
30.42 mW (release 1.2's 30.30 mW and the spare flops' 0.12 mW).

===========================  ========  =========  =========  ======  ========
Figure                       Census    Removed    Remains    Margin  Goal
===========================  ========  =========  =========  ======  ========
added cells                  11,137    1,851      9,286      5%      9,750
cell area (um2)              8,029.3   148.1      7,881.2    1%      7,960
power on the workload (mW)   30.364    0.065      30.299     0.1     30.40
===========================  ========  =========  =========  ======  ========

The added cells are a formula goal, ``placed_cells - synth_cells``, in the
sign-off configuration, beside ``cell_area_um2`` and ``power_mw``. They
were set before the release build. Six trial builds of changed flows
(one stopped at the clock tree stage) had run in scratch folders by then,
for the judgements of section 13.4, and none of their figures entered the
goals.

13.4 Causes and fixes
---------------------

Each class that the flow can shrink was traced to its cause and changed
there. Trial builds on the census placement judged the changes, and the
release run measures them (section 13.5).

- Scan hops across leaves. After the tree is built, the clock tree stage
  takes each chain's flops leaf by leaf, in the order in which the chain
  first reached each leaf and in chain order within a leaf. A chain keeps
  its flops, its two ends, each synchronizer's two stages and each
  island's two spare flops, so its length and its ends do not change. On
  the census' tree the crossings fall from 4,755 to 963, and the scan
  wire from 32.1 mm to 28.6 mm. The scan chain view changes with it.
- Hold padding with buffers. The cells that no repair may use include the
  kit's delay cells (``HB1xp67`` to ``HB4xp67``), so the repair padded with
  BUFx2 and BUFx4, whose delays at FF were 16.4 and 20.1 ps (median), two or
  three to an endpoint. The hold repairs, and no other step, may now use
  the delay cells in RVT. On one placement with the other changes in, the
  hold cells fell from 5,174 with buffers alone to 3,713, and setup on the
  ECO round's extraction from +33.6 ps to +22.5 ps, so the delay cells
  give up 11 ps of setup, which the target leaves to spare.
- Hold at FF before routing. The clock tree stage repaired hold at SS
  alone, so the SRAM inputs (-18.4 ps at FF) were padded on global routes,
  whose estimate read two SRAMs 11 to 12 ps later than sign-off did. The
  stage now repairs hold in both modes at SS and FF.
- Round margins. The margin of each stage comes from section 13.2, at FF,
  the corner that binds, over the three groups. Before the ECO round it
  covers the tenth percentile of the estimate's optimism, and leaves the
  rest to the round, which reads extracted wires. The round's own margin
  covers the largest error of its extraction. A stage repairs all modes
  and corners with one margin, so the FF value stands for SS and for
  ``shift`` mode, whose derived values are smaller.

  ===================  =====  ===========================================  ======
  Stage                Was    Derivation                                   Margin
  ===================  =====  ===========================================  ======
  clock tree           20 SS  placement estimate, tenth percentile 1.9 ps  2
  global routing       10     global routes, tenth percentile 3.5 ps       4
  ECO round            5      own extraction, largest 5.5 ps               6
  ===================  =====  ===========================================  ======

- SRAM leads (design review, A1). The leads stay decided in the ECO round
  on extracted wires, and the round repairs hold after its lead step. The
  clock tree stage sizes a spacer that it restores from BUFx2 to BUFx10, to
  the lead nearest 11.5 ps at SS and never under 3 ps on its estimate, so
  that no SRAM is left behind the register mean, and it names any SRAM
  that the tree leaves behind. Until the ECO round the SRAM inputs carry a
  further hold margin for the lead that the round may take, 5 ps at the
  clock tree stage and 6 ps on global routes, over the 4.5 and 5.6 ps that
  section 13.2 measured. Run 13 left every spacer to the ECO round, for
  683 fewer buffers but setup at SS of +5.8 ps against +27.4 ps, so the
  spacers stay with the clock tree stage.
- Design repair margins. The kit's limits are 320 ps of slew and each
  pin's capacitance. Over the 300 worst pins sign-off read slews up to
  1.19 times and loads up to 1.05 times the global routes' estimate, and
  1.014 and 1.00 times the ECO round's extraction, so the margins are 16%
  and 5% on global routes (were 20% and 10%) and 2% and 1% in the round
  (were 20% and 10%).
- Crosstalk. The census has no cell of a repair against crosstalk. The
  router's cures of nets that neighbours disturb (resets, SRAM inputs and
  wires over the macros) size cells by default. A trial with them off gave
  +16.3 ps of setup at placement against +22.8 ps, and -0.7 ps after
  detailed routing against +22.6 ps, so setup needs them and they stay.
- Recovery of area and power. The router's power recovery after the setup
  repair of the clock tree stage changed no cell (31,527 um2 before and
  after), because that repair already sizes every cell for slack and area
  before routing. The flow has no recovery step.

The spare cells, the register copies and their inverters, the port
buffers, the tie cells, the clock trees and the setup and design repairs
stay, since the targets need them: the spare rule, the 24-load rule, a
buffer at each switching port, and setup and slew at sign-off.

13.5 Results
------------

Run 15, the release run from a clean clone of commit 93020bd, measured
the changes against the census as given below. Every target of section
13 and of the earlier sections holds, and the run record of run 15 gives
the classes one by one.

==========================  ==========  ==========  ==========
Figure                      Census      Goal        Run 15
==========================  ==========  ==========  ==========
cells added by the layout   11,137      9,750       8,397
hold cells                  6,485       -           3,709
scan hops across leaves     4,755       -           963
cell area                   8,029.3     7,960       7,719.7
power on the workload (mW)  30.364      30.40       30.097
setup at SS                 +32.4 ps    -           +30.2 ps
hold at FF                  +10.0 ps    -           +10.4 ps
==========================  ==========  ==========  ==========

The goals counted 1,851 removed cells in advance. The layout added 2,740
fewer than the census. The goals counted no saving from the margins, nor
from delay cells at single endpoints, where a trial on one placement gave
3,713 hold cells with the delay cells against 5,174 without them (section
13.4).

14 Release 1.6: 96 Hz Speed Grade
=================================

The panel also runs at 96 Hz, for 24-frame video, on the same raster of
3,840 x 3,240 total pixels. That takes 1,194.4 Mpixel/s, a core clock
period of 837.2 ps. Release 1.6 closes the one layout at 837 ps, so that
one block serves both panel rates, and the layout is signed off at both
grades. Function, ports, pin order and positions, outline, macro plan,
power grid, the latency of exactly 32 cycles, the APB clock and scan shift
stay.

14.1 Grades
-----------

Two sign-off configurations judge the one layout, as given below. Each
includes its own limits and ``signoff/ptc_common.toml``, which holds every
other entry (modes, crossings, allows, copied and inserted registers,
rebuilt views), and sets only the core clock period and its goals.

=======  ===========================  ==========  ============================
Grade    Configuration                ``clk``     Macro power (ring, mesh)
=======  ===========================  ==========  ============================
90 Hz    ``signoff/ptc.toml``         893 ps      1.50, 0.40 mW
96 Hz    ``signoff/ptc_96hz.toml``    837 ps      1.61, 0.43 mW
=======  ===========================  ==========  ============================

The macro powers scale with the access rate, since each SRAM is clocked
only in its access cycles. Uncertainty, derates, the port budgets in ns,
``pclk``, the shift clock, layers, the IR limit and the outline are the
same at both grades. ``constraints/func.sdc`` is one file. It takes the
core clock period from ``PTC_CLK_PERIOD``, which each configuration sets
for its ``func`` mode and the build sets in the environment, and stops
without it. The four bounds of one core period (``scan_out``, ``rst_n``
and both crossings) take the same value. The layout is built and repaired
at 837 ps and judged at both periods.

The workload that gives the activity for power and IR runs at the grade's
period. The bench takes the first ``+period_ns`` of its command line, and
sign-off adds design.json's 0.893 ns after the workload's own, so the
other eleven runs keep 893 ps. At 837 ps in RTL simulation the workload
ran 27,791 cycles, checked 18,400 pixels with none in error and printed
one note, that the period differs from the case's.

14.2 Timing census at 837 ps
----------------------------

Release 1.5's layout (run 15) was timed at 837 ps with sign-off's
extraction, in both modes at SS and FF, before any change (run 16c).
Sign-off's slack check of the 96 Hz configuration failed at ``func`` SS by
25.8 ps, with 84 of 21,513 endpoints missing by 904 ps in all. Hold at FF
stayed +10.4 ps, on a scan hop. ``make stage-timing`` groups every
endpoint by the stage that it ends, as given below for ``func`` mode at
SS. The 893 ps column is the same layout at its own grade.

=====================  =========  ========  ========  =======  =========
Stage                  Endpoints  893 ps    837 ps    Failing  TNS (ps)
=====================  =========  ========  ========  =======  =========
1 geometry             170        +60.1     +4.1      0        0
2 geometry             188        +45.7     -10.3     2        -14.6
3 geometry             157        +53.5     -2.5      2        -2.9
4 geometry             82         +96.2     +40.2     0        0
5 geometry             73         +61.1     +5.1      0        0
6 geometry             93         +43.0     -12.9     4        -23.5
7 geometry             47         +88.4     +32.4     0        0
8 geometry             27         +61.5     +5.5      0        0
9 geometry             204        +30.3     -25.7     19       -183.6
10 geometry            66         +49.9     -6.1      1        -6.1
11 geometry            38         +30.2     -25.8     29       -367.2
12 bank registers      220        +83.5     +27.6     0        0
13 SRAM inputs         2,276      +210.2    +154.2    0        0
14 SRAM read           1,080      +137.2    +81.2     0        0
15 filter              77         +57.3     +1.3      0        0
16 filter              30         +57.0     +1.0      0        0
17 to 19 blend         132        +69.2     +13.2     0        0
row setup              2,339      +32.5     -23.5     30       -373.6
=====================  =========  ========  ========  =======  =========

The worst paths of each failing stage look alike. They pass 14 to 22
gates, of which cell delay is 650 to 700 ps and wire delay 2 to 8 ps (at
most 1%). Their gates are x1 and x2, with one x3 to x6 driver on a net of
40 or more loads in stages 3 and 9, and 3 to 9 of them in SLVT, the rest
mostly LVT. Each path spans 16 to 37 um of the die. The worst of stage 11
(``u_row_setup.row[59]`` to ``u_geometry.v[10]``, -25.8 ps) has 21 gates,
11 of them LVT and 4 SLVT, and 666 ps of cell delay against 4 ps of wire.
The row setup's worst (``issue_a[21]`` to ``high_product[26]``, -23.5 ps)
is the product of the row coefficients, one cycle of the row unit.

The other groups meet 837 ps with room. The bank addresses reach the
macros with +154.2 ps (mesh store) and +306.3 ps (ring), the SRAM clock
gate enables with +114.7 ps, and the SRAM read stage ends with +81.2 ps.
The input ports keep +127.7 ps (``mesh_data``) and more, the output ports
+96.0 ps (``mesh_ready``). Hold does not move with the period. At FF the
SRAM inputs keep +20.8 ps, the registers +16.6 ps and the scan hops
+10.4 ps. Power on the workload at 837 ps is 32.084 mW (30.097 mW at
893 ps), and the IR drop 0.11% per rail.

Every failing stage misses by less than 26 ps, on paths of gate delay in
low-drive LVT cells, which the router's repair can take up with SLVT and
sizing. No stage needs an RTL change, so the geometry keeps its 11 stages.
The balance rule holds on the census layout at both periods (largest
stage slack +96.2 ps at 893 ps against 223 ps).

Synthesis at 837 ps gave 43,505 cells (42,472 at 893 ps) and 0.5% more
area, with its estimate 113 ps short, against 121 ps short at 893 ps, so
its paths came out about 63 ps faster. That synthesis is the only run
made for the goals below.

14.3 Goals
----------

The goals take release 1.5's figures on the census layout and add, class
by class, what the planned fixes change, as given below.

- Spare islands. The grid of 11 x 7 points (section 14.5) takes about 51
  islands of 16 cells in place of 46, 80 cells, 11 um2 and 0.01 mW more.
- Setup repair. Run 15's repairs added 2,135 cells against a synthesized
  estimate 121 ps short of 893 ps. At 837 ps the estimate is 113 ps short,
  and the layout's repairs must recover the 26 ps that the census misses
  by, so a quarter more is allowed: 530 cells, 37 um2 and 0.18 mW at
  837 ps.
- Hold repair. Faster cells shorten the shortest paths a little, so a
  tenth more hold cells is allowed: 370 cells, 22 um2 and 0.01 mW.
- Sizing and Vt. Upsizing on the failing paths is allowed 1% of the cell
  area (77 um2) and of the combinational power (0.04 mW), and the
  synthesis at 837 ps 35 um2 and 0.08 mW. SLVT leaks 8.6 nW a cell at TT
  against 1.2 nW in LVT, so a swap of 5,000 cells adds 0.04 mW.

======================  ==========  ========  ========  ======  ========
Figure                  Census      Planned   Sum       Margin  Goal
======================  ==========  ========  ========  ======  ========
cells added             8,397       +980      9,377     5%      9,850
cell area (um2)         7,719.7     +182      7,902     1%      8,000
power, 96 Hz (mW)       32.084      +0.36     32.44     1%      32.80
power, 90 Hz (mW)       30.097      +0.34     30.44     1%      30.75
======================  ==========  ========  ========  ======  ========

Both configurations carry the cell and area goals, and each its own power
goal. They were set before the first build with the changed flow.

14.4 Settings derived from the period
-------------------------------------

Each figure that the flow, the constraints or the own checks take from the
period is derived from the grade that it serves, as given below. The flow
serves the 96 Hz grade, at which it builds, and each own check the grade
that it judges.

==============================  ==========  ==========  ======================================
Setting                         893 ps      837 ps      Derivation
==============================  ==========  ==========  ======================================
one-period bounds of func.sdc   893 ps      837 ps      the period
setup floor before routing      -           -16.74 ps   2% of the build's period
read-back pessimism             17.86 ps    16.74 ps    2% of the period
stage balance bound             223.25 ps   209.25 ps   a quarter of the period
clock skew bound                44.65 ps    41.85 ps    5% of the period
SRAM lead restore limit         -           18 ps       skew bound less 5 + 18 ps
spare distance                  31.42 um    29.45 um    5% of the period at 1.421 ps/um
==============================  ==========  ==========  ======================================

The lead restore limit keeps room for the 5 ps that routing moves an SRAM's
lead and the 18 ps that registers reach past their mean (section 11.4).
Some figures are fixed at both grades, with their reasons. The read-back's
tolerance of 1.0 ps is what the router's and the timer's delay calculation
differ by on one path. The port registers' 30 ps window around the mean
arrival follows the port budgets, which are times at the abutment in ns.
The SRAM leads of 3 to 20 ps at SS are the specification's window at both
grades, and the hold margins do not depend on the period.

14.5 Spare islands at 837 ps
----------------------------

The wire budget of a spare is 5% of the period (section 11.2), 41.85 ps at
837 ps, which allows 29.45 um at 1.421 ps/um. Release 1.5's 30 um grid
gave 29.05 um at its points and 29.65 um on its layout, over that
distance. The grid therefore keeps its 10 columns of 29.75 um, which fall
between the ring macros, and takes 8 lines of 24.81 um in place of 7, so
that no row point lies more than 27.3 um from its cell's centre. A grid of
11 x 7 points was tried first and put 48 of its 77 points on macros,
halos or pin strips, with one cell that had no free place for its
island. On the 10 x 8 grid 48 points fall on free rows, 6 islands move
off macros, halos or pin strips, and the largest distance at placement is
27.27 um. That gives 54 islands of 16 cells, 864 spare cells in 119.7 um2,
with 104 spare flops on ``clk`` and 4 on ``pclk``. The own spare check
holds every row point of the final layout within 29.45 um of an island at
the 96 Hz grade and within 31.42 um at the 90 Hz grade.

14.6 Fixes
----------

The census named failing paths of gate delay in low-drive LVT cells, so
the fixes are physical and no RTL changed.

- Period. Synthesis and every repair of the flow work at 837 ps, the 96 Hz
  grade's period. Synthesis then gave 43,495 cells, and 42,193 with the
  ring's fifth reset leaf (run 16), and the repairs use SLVT on the
  failing paths within the 25% limit (18.3% of cells in run 16).
- Clock tree on routed wires. In the first build at 837 ps the register
  clock arrivals spread over 17 ps on the placement estimate of the clock
  tree stage and over 49 ps once routed and extracted, past the skew bound
  of 41.85 ps, and one SRAM led by 24.2 ps. The placement estimate prices
  every clock wire at M5, and its arrivals correlated with the extracted
  ones at 0.22, where the global routing estimate reached 0.94. The tree is
  therefore evened out on routed, extracted wires in a stage of its own
  between detailed routing and the ECO round (``flow/balance.tcl``). On the
  same routed layout the skew fell to 30.9 ps at SS and 23.3 ps at FF, the
  SRAM leads came to 11.4 to 18.0 ps at SS, and the clock power at 837 ps
  from 4.30 to 3.80 mW, for 7 ps of setup.
- Hold margins. Derived again with release 1.5's method from the census of
  release 1.5's layout at FF, the placement estimate's optimism at its
  tenth percentile is 1.4 ps, that of the global routing estimate 3.0 ps,
  and the ECO round's own extraction errs by at most 2.2 ps. The margins
  are 2 ps at the clock tree stage, 3 ps on global routes (was 4) and
  3 ps in the ECO round (was 6). The SRAM inputs keep their further lead
  margins of 5 and 6 ps before the ECO round.
- Padding on global routes. The global routing repair pads endpoints that
  meet hold under its margin. Left unpadded there, each such endpoint sits
  under the ECO round's own margin too, since the estimate is optimistic by
  up to its margin, so the ECO round would pad it after a second detailed
  routing. The padding stays, at the smaller margin: on the first build's
  placement, the global routing repair's hold cells fell from 1,789 to
  1,744 and the ECO round's from 230 to 128. Run 16's layout took 1,649
  and 369.
- No multicycle path and no exception was added. Both grades time the
  same constraints.

One RTL change came from the build and not from the census. Synthesized at
837 ps, the ring's four banks took 27 loads of reset logic on one leaf of
their reset tree, over the 24-load rule, and the copy stage leaves the
reset trees to the RTL. The ring's reset tree now has a fifth leaf, and
each bank pair resets from a leaf of its own. Function and latency do not
change, and the locked testbench passes on the RTL and both netlists.

On the final layout at 837 ps, 11,792 of the 11,815 setup endpoints in
``func`` mode at SS (register data inputs, SRAM inputs, clock gate
enables and output ports) have more than the 69.2 ps that a spare at the
full distance costs (27.4 ps of gate and 41.85 ps of wire). The 23 with
less are in geometry stage 3 (18) and the bank registers of stage 12 (5),
down to +43.1 ps. A fix there takes a spare within about 10 um, or its
BUFx4 to drive the long wire, or goes to the base layers. At 893 ps every
such endpoint has more than the 72.0 ps that the full distance costs
there.

14.7 Results
------------

Run 16, the release run from a clean clone of commit d33ccd5, measured the
layout at both grades as given below. Every target of the specification
holds at 893 ps, and every target of section 14.1 at 837 ps, and the run
record of run 16 gives the figures one by one.

==========================  ==========  ==========  ==========  ==========
Figure                      Run 16c     Goal        Run 16,     Run 16,
                            (837 ps)                893 ps      837 ps
==========================  ==========  ==========  ==========  ==========
setup at SS                 -25.8 ps    -           +99.2 ps    +43.2 ps
hold at FF                  +10.4 ps    -           +9.8 ps     +9.8 ps
cells added by the layout   8,397       9,850       9,283       9,283
cell area (um2)             7,719.7     8,000       7,791.6     7,791.6
power on the workload (mW)  32.084      30.75 and   30.415      32.419
                                        32.80
largest stage slack         +40.2 ps    -           +181.7 ps   +125.7 ps
SLVT share of cells         8.5%        25%         18.3%       18.3%
==========================  ==========  ==========  ==========  ==========

The stage slacks above are those of ``make stage-timing`` on sign-off's
extraction; the own stage check, on placement estimates, read at most
+200.5 ps at 893 ps against its bound of 223.25 ps. Every internal stage
ends between +43.1 and +125.7 ps at 837 ps, inside the window of 0 to
167 ps that the balance rule at 893 ps leaves.

15 Release 1.7: Short Resets, Row at Vsync and Status
=====================================================

15.1 Changes
------------

Release 1.7 mends three faults of the function and one of the
constraints, and changes nothing else.

- Ready ports in a short reset. The ready ports were gated by the reset
  synchronizer's output alone, which falls two edges after the release,
  while the ready registers clear from leaves two (APB) or three (core)
  register levels below it. A pulse shorter than the tree is deep opened
  ``cam_ready`` and ``mesh_ready`` at A + 2 and A + 3, and ``apb_pready``
  at Bp + 2, and a transfer taken there was lost to the leaves an edge
  later. Each port is now also gated by its unit's branch register (the
  ring's and the row setup's in the core, the control leaf's in the APB
  registers). The synchronizer's output is sampled high at two edges at
  least, so the branch takes over from it without a gap and holds the
  port until the leaf has cleared the ready register. Every APB access,
  and so every write, takes the same gated ready, and the ring counts a
  camera beat from ``cam_ready`` as driven (``u_ring.u_camera.ready_seen``).
  The release timing of section 3 is unchanged.
- Row at the vsync edge. A row whose ``px_in_de`` rises at edge V took the
  old frame's finished setup. It now takes none and is late (section 4.2).
- Status of a disabled block. ``MESH_KEPT`` and ``SETUP_LATE`` are gated
  by the active ``ENABLE`` ahead of the sticky status, which a vsync's
  copy has already loaded when its ``MESH_KEPT`` event arrives.
- The ``presetn`` bound of ``func`` mode takes the data input of
  ``u_apb_regs.u_fallback_branch.reset_out``, which the synchronizer feeds
  as it feeds ``u_reset_branch`` (section 7.7).

15.2 Layout
-----------

A new layout from the changed RTL (run 17a) missed three bars that
release 1.6's layout meets. Synthesis mapped the arithmetic anew (42,673
cells against 42,203), and the placement, the clock tree and the repairs
followed, with the results given below.

=============================  ==============  ==============  ===========
Figure                         Release 1.6     Run 17a         Bar
=============================  ==============  ==============  ===========
cells added by the layout      9,283           10,588          9,850
hold cells of global routing   1,649           3,380           -
largest scan enable net        51 pins         65 pins         64
stage 8 at 893 ps              +138.2 ps       +237.7 ps       223.25 ps
=============================  ==============  ==============  ===========

The hold cells went mostly to the write data of the second macro of each
ring bank, whose clock that tree delivered later before the ECO round set
the leads. The setup repair of the clock tree stage removed a buffer of
the scan enable tree, which joined two of its nets. Stage 8 has the least
logic of the geometry stages, and in release 1.6 its worst endpoint is a
register copy placed far from its loads.

The change is therefore made on release 1.6's layout. ``make eco``
rebuilds release 1.6's layout from its own sources, which
``eco/release16.patch`` restores from the current ones, in
``build/release16``, and stops unless its final DEF is release 1.6's byte
for byte (MD5 6338158ab289ac6c26f83d484cbfe750). ``flow/mend.tcl`` then
changes the routed database after release 1.6's ECO round, before fill.
It finds each point of the change by walking from named registers and
ports, stops on any structure other than release 1.6's, and makes the
edits given below.

========================  ===========  ==============================================
Cell                      Master       Function
========================  ===========  ==============================================
``mend_cam_ready_hold``   AND2x2       ``cam_ready`` ahead of its buffers, with the
                                       ring's branch register
``mend_mesh_ready_hold``  AND2x2       ``mesh_ready`` and ``mesh_ready_q``, with the
                                       row setup's branch register
``mend_pready_hold``      AND2x2       ``apb_pready`` and the APB access, with the
                                       control leaf's branch register
``mend_load_vsync``       NOR2x1       the pending term of the row setup's load, with
                                       ``vsync_rise``
``mend_late_enable``      OR2x2        ``SETUP_LATE`` into the status, with ``ENABLE``
``mend_kept_enable``      OR2x2        ``MESH_KEPT`` into the status, with ``ENABLE``
========================  ===========  ==============================================

``ready_seen`` takes the gated ``cam_ready`` through its hold cell, and
its former input gate (a NOR2 of the ready register and the ring's first
leaf) is removed. The six cells are legalized with every other cell
locked (largest move 0.5 um), and the 21 nets whose pins changed are
routed again, with no violation. The scan chains, the clock tree, the
spares and every other cell are those of release 1.6. Sign-off's
comparison of the final netlist with the synthesized netlist of the
changed RTL, and its register comparison with the RTL, judge the edits.

15.3 Results
------------

The results of run 17, the release run, are given below against release
1.6 (run 16). The worst setup path at SS is now the new gate of
``cam_ready``, from the ring's branch register to the port, with 56 ps
less at 837 ps than at 893 ps.

===========================  ==============  ==============  ==============
Figure                       Release 1.6     Release 1.7,    Release 1.7,
                                             893 ps          837 ps
===========================  ==============  ==============  ==============
setup at SS                  +99.2 / +43.2   +95.6 ps        +39.6 ps
hold at SS / FF              +27.5 / +9.8    +27.5 / +9.8    +27.5 / +9.8
placed cells                 51,476          51,481          51,481
cells added by the layout    9,283           8,818           8,818
cell area (um2)              7,791.6         7,792.1         7,792.1
power on the workload (mW)   30.415 / 32.419 30.415          32.419
clock skew at SS / FF (ps)   30.1 / 18.6     30.2 / 18.7     30.2 / 18.7
excepted endpoints           5,942           5,948           5,948
===========================  ==============  ==============  ==============

Sign-off counts the cells added against the synthesized netlist of the
changed RTL, which has 460 cells more than release 1.6's, so the figure
fell while the layout gained five cells.
