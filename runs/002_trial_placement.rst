.. ==========================================================================
.. 002_trial_placement.rst   Trial placement on the planned floorplan
.. ==========================================================================

=========================
Run 2: Trial Placement
=========================

1 Result
========

The netlist of run 1 was placed on the planned floorplan (``make place`` at
commit 99fbf3e, 4 threads, 2 minutes from RTL). Clocks are ideal, and the
figures are at SS with the SRAM derate and scan flops in place. They are
given below.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Outline                     core 296.5 x 197.9 um, die 300.8 x 202.2 um
Utilization                 52.4% (cells, taps and macros over the core)
Instances                   48,091, of them 5,745 taps
Setup WNS, TNS              +23.0 ps, 0 ps
Hold WNS                    -6.2 ps (port input registers, ideal clocks)
SLVT share                  13.2% of cells
Registers over 24 loads     201, none in a reset tree
IR drop estimate            13.3 mV on VDD (2.1% of 0.63 V) at 117 mW
==========================  ===============================================

2 Stage balance
===============

The stage-balance script gives each stage's worst setup slack below. Two
geometry stages end with more than the 223 ps that the target allows.

=====  =========  =========================================================
Stage  Slack ps   Worst register
=====  =========  =========================================================
1      167.6      ``u_geometry.span_s1[11]``
2      23.0       ``u_geometry.ray_y_s2[25]``
3      64.3       ``u_geometry.q_x_high_s3[22]``
4      97.0       ``u_geometry.u_reciprocal.zeros_s4[2]``
5      257.0      ``u_geometry.u_reciprocal.first_s5[7]`` (fails)
6      37.8       ``u_geometry.u_reciprocal.estimate_s6[17]``
7      105.5      ``u_geometry.u_reciprocal.refined_s7[21]``
8      334.0      ``u_geometry.u_reciprocal.reciprocal[19]`` (fails)
9      33.4       ``u_geometry.v_part_s9[1][13]``
10     75.9       ``u_geometry.dv_s10[13]``
11     59.0       ``u_geometry.v[5]``
12     116.5      ``u_ring.g_bank[0].u_bank.enable_q[1]``
15     102.5      ``u_filter.horizontal_q[59]``
16     105.2      ``u_filter.camera[17]``
=====  =========  =========================================================

Stage 5 (normalize and table) and stage 8 (denormalize and saturate) carry
too little logic. They are to be rebalanced in the RTL while that is cheap.

3 Power grid
============

The first grid had straps at twice the present pitches and gave an
estimated drop of 4.9%, centred over the geometry's multipliers. Halving
every strap pitch brought the estimate to about 2%, and the sign-off run
with the workload's activity at the typical corner is still to come.

4 Open
======

The fanout check fails on 201 registers, led by the ring's word-select
parity (``u_ring.left_parity_q[1]``, 991 loads) and each bank's fresh-word
select (481 loads). These are for the cloning stage after placement. The
clock tree, hold repair and routing were not run.
