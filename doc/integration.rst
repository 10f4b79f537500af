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
hard macro. ``make views`` writes its views from the final layout into
``build/ptc/views/``.

The behaviour is given in the specification, Barmouth-PTC Passthrough
Compositor, and the ports and handshakes in Barmouth-PTC Port Interface.

2 Views
=======

The views are listed below. Every one but the constraints is written from
the final layout.

=====================  ========================================================
File                   Contents
=====================  ========================================================
``ptc.gds``            layout in GDSII, with the kit's cells merged
``ptc.lef``            abstract: outline, pins and obstructions
``ptc.v``              netlist of every cell that has a timing view
``ptc_ss.lib``         timing model of ``func`` mode at SS (0.63 V, 100 C)
``ptc_ff.lib``         timing model of ``func`` mode at FF (0.77 V, 0 C)
``ptc.spef``           parasitics extracted from the final layout
``ptc_func.sdc``       constraints of ``func`` mode, as signed off
``ptc_shift.sdc``      constraints of scan ``shift`` mode, as signed off
``pin_order.txt``      signal pins by edge, in order, with layer and position
=====================  ========================================================

2.1 Layout and abstract
-----------------------

The outline of run 7 is 301.86 x 202.77 um. The abstract is a ``CLASS BLOCK``
macro that obstructs every layer from M1 to M9 over the whole outline, so
the top routes nothing across the block and reaches it only at its pins.
The kit has no layout for the SRAM macros. They stand in ``ptc.gds`` as
empty cells under their own names, which the SoC's GDS merge must fill.

2.2 Timing models
-----------------

Each model describes ``ptc`` as one cell, in the library ``ptc_ss`` or
``ptc_ff``. It is written by the router from the final layout with its
extracted parasitics and propagated clocks, in a session that has read
only that corner's libraries. With a second corner loaded, the fast model
would take the slow clock-to-output delays and hide hold misses at the
top. The constraints are those of ``func`` mode less their
``set_driving_cell`` lines, so that no arc counts the driver of the clock
port.

The arcs of each port are given below.

========================================  =====================================================
Ports                                     Arcs
========================================  =====================================================
``clk``, ``pclk``                         minimum period and pulse width, and the insertion
                                          delay of the block's tree (``max_clock_tree_path``,
                                          ``min_clock_tree_path``)
inputs of ``clk`` and ``pclk``            setup and hold to the rising edge of their clock
outputs of ``clk`` and ``pclk``           clock-to-output from the rising edge, late and early
``rst_n``, ``presetn``                    setup to their clock, and combinational arcs to
                                          the ready outputs of their domain (section 5)
``scan_en``, ``scan_mode``, ``scan_in``   none, since ``func`` mode holds scan off
========================================  =====================================================

Inputs that no logic reads (the ignored bits of ``cam_data`` and the write
data bits above the widest register) have no arcs. The model writer leaves
out exceptions given with ``-to`` or ``-through``, so ``scan_out`` can carry
clock-to-output arcs although ``func`` mode does not time it.

The delays include the block's own derates of 5% on cells and nets, and
10% on the SRAM macros, whose Liberty is a typical view only. The port
arcs pass through no SRAM.

2.3 Netlist and parasitics
--------------------------

The netlist instantiates the kit's cells in LVT, RVT and SLVT and the two
SRAM masters. Fill, decap and tap cells have no timing view and are left
out, so the netlist links in a timer with the kit's Liberty and the SRAM
views alone. The SPEF is extracted with the kit's rules, of which ASAP7
has one set, so it serves both corners.

2.4 Constraints
---------------

The two SDC files are the block's own constraints of each mode. They read
the port budget procedures of the sign-off command (``sdc.tcl``), which
find the register that stands at the mean clock arrival once
``::clock_tree_built`` is set to 1. With the netlist and the SPEF they
time the block alone as sign-off timed it.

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
uncertainties are given below. Every crossing between them is closed inside
the block.

=========  ============  ========  =========  =================  ================
Clock      Frequency     ``func``  ``shift``  Setup uncertainty  Hold uncertainty
=========  ============  ========  =========  =================  ================
``clk``    1.12 GHz      0.893 ns  10 ns      27 ps              8 ps
``pclk``   200 MHz       5.0 ns    10 ns      27 ps              8 ps
=========  ============  ========  =========  =================  ================

4.2 Port budgets
----------------

The block was closed against the external delays below, in ``func`` mode.
Each is the share of the period that lies outside the block, counted from
the mean clock arrival at the block's registers, with every input driven by
a ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. An input of
360 ps, for example, lets the top's path from its launching clock edge to
the pin take 360 ps when the block's registers are clocked at the same
time as the top's. Every minimum is 0. In ``shift`` mode every port has
3.0 ns each way.

=================  =====================================  ===========  ============
Interface          Ports                                  Input delay  Output delay
=================  =====================================  ===========  ============
Rendered input     ``px_in_*``                            360 ps
Composited output  ``px_out_*``                                        360 ps
Camera rows        ``cam_*``                              400 ps       400 ps
Depth mesh         ``mesh_*``                             400 ps       400 ps
APB                ``apb_*``                              2.5 ns       2.5 ns
=================  =====================================  ===========  ============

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
clock (893 ps and 5 ns), without a hold check. After a release the ready
outputs stay low until the logic behind the port has left reset, and no
transfer is accepted while they are low. The exact cycles are given in the
specification, section 3.

``scan_en`` and ``scan_mode`` are tied low in normal operation.
``scan_mode`` bypasses both reset synchronizers.

6 Power
=======

The block's supply pins are vertical M9 stripes, 1.6 um wide, from
y = 2.151 um to 200.079 um. They are given below, with positions of the
stripe centres from the lower left corner.

=======  =======  ===================  =========
Net      Stripes  Centres              Pitch
=======  =======  ===================  =========
``VSS``  28       6.16 to 297.76 um    10.8 um
``VDD``  28       11.56 to 292.36 um   10.8 um
=======  =======  ===================  =========

The top's supply reaches the block only on these stripes. The grid below
them reaches the M1 and M2 rails through M8, M7, M6 and M5 straps, and the
SRAM macros through M5 straps over their M4 supply pins.

Static drops add from level to level. The block takes 2% of each rail
(14 mV at 0.7 V) of the SoC's budget, counted from its M9 stripes to its
cells, and the top's grid and bumps must deliver the supply at the stripes
within the rest. Sign-off judges the block's own drop on the final layout.
At trial placement it was estimated at 13.3 mV on ``VDD`` at SS with
default activity (run 2 of the run records), which rests on the SRAMs'
assumed power and is an estimate.

7 Timing at the Top
===================

7.1 With the timing models
--------------------------

The top reads ``ptc_ss.lib`` at its slow corner and ``ptc_ff.lib`` at its
fast corner, and the abstract for the layout. Every arc counts from the
block's ``clk`` or ``pclk`` pin and includes the insertion delay of the
block's tree, which the clock pins give as their clock tree path arcs. The
top's tree must allow for that delay, so that the block's registers and the
top's registers that exchange data with it are clocked together. Timed
with the models, the top's paths into and out of the block are checked
whole, and the budgets of section 4.2 are only the share that the block
was closed against.

The top's own derates also apply to the ``ptc`` cell, so the block's part
of each port path is derated twice. The result errs on the safe side by
about 5% of that part.

The models hold ``func`` mode only. The top holds ``scan_en`` and
``scan_mode`` at 0 by case analysis, and sets a false path to ``scan_out``,
in its functional mode. Scan shift is timed flat.

7.2 Flat
--------

For flat timing the top reads the kit's Liberty of the corner in LVT, RVT
and SLVT and the SRAM views, links ``ptc.v`` with its own netlist, and
reads ``ptc.spef`` with ``read_spef -path`` and the instance name of each
copy. Paths inside the block are then timed with the top's clock tree and
constraints. For the block alone, ``ptc_func.sdc`` and ``ptc_shift.sdc``
reproduce the sign-off timing of each mode.
