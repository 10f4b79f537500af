.. ==========================================================================
.. 003_clock_tree.rst   Scan chains, register copies and clock trees
.. ==========================================================================

======================================
Run 3: Scan Chains, Copies and Clocks
======================================

1 Result
========

The stages after placement were run on the netlist of commit 99fbf3e with
the reciprocal of commit dcdb028, using the flow that commit 68eaf9a
holds except for its last two changes (the flipped upper ring macros and
the port buffers). Figures are at SS with placement estimates of the
wires, 4 threads, and are given below.

================  =========  ==================  ========  =========  ======  ===============
Stage             Run time   Setup WNS / TNS ps  Hold ps   Cells      Util.   Chains
================  =========  ==================  ========  =========  ======  ===============
stitch            17 s       -121.7 / -1,881     -6.4      37,028     52.5%   15 x 551, 813
place             17 s       +23.2 / 0           n/a       36,974     52.5%   same
clone             14 s       +29.5 / 0           n/a       37,362     52.8%   569 to 578, 813
cts               30 s       +23.8 / 0           +20.8     38,303     53.1%   same
================  =========  ==================  ========  =========  ======  ===============

2 Decisions
===========

The first tree clocked the ten SRAMs 17 to 66 ps after the register mean,
and the hold repair then needed about 1,000 buffers on their inputs. The
SRAM clock pins were taken off before the tree and hung on register-tree
leaves after it, which now clock them 3 to 59 ps before the mean, and the
hold buffers fell from 1,610 to 581.

The clk tree reaches the registers between 316 and 338 ps (21.7 ps of
skew). The 207 port registers share one ungated branch and lie within
6.0 ps of the mean, against the limit of 30 ps. The pclk tree reaches 815
registers between 199.6 and 202.7 ps.

Copying left the ring's word-select parity ``left_parity_q[0]`` at 45
loads once ``left_parity_q[1]`` had 43 copies, so the copy stage runs a
second round. 391 copies of 199 registers are listed in ``clones.rst``,
and the worst setup slack at a copy's output rose from -155.8 to +29.5 ps.

3 Failed and open
=================

The equivalence job of the project gave no answer on the netlists with
copies whose clocks are gated, although it proves the placed netlist. The
sign-off command's own equivalence check passes on the clock-tree netlist
(89 s). After stitching, 42 reset-tree registers had 25 loads, 24
functional and one scan input, which the RTL then cut to 23.
