==============================================
002: trial netlist of both levels placed
==============================================

Both levels were synthesized at full size from the RTL and placed (global and detailed)
on their designed floorplans, with scan flops in place of every flop and the clock gates
of the RTL. cpm_top reads the partition as a macro, through an abstract written from the
partition's placement, one corner to a session, with the 1.8 ns partition insertion budget
in its arcs. Both levels meet the slow-corner period at placement.

.. image:: img/cpm_top_place.png

Sizes
=====

==========================  ==============  ==============
Figure                      cpm_channel     cpm_top
==========================  ==============  ==============
cells after synthesis       25,892          18,016
cells at floorplan          26,602          17,036
cells placed                29,273          20,009
of which buffers            2,671           2,973
die                         1,660 x 665 um  2,250 x 2,831 um
utilization at floorplan    52.2%           --
==========================  ==============  ==============

The partition holds 2,187 flops and 2,274 tie cells. Every flop of the kit has an
asynchronous reset pin, so a flop without a reset, or with the synchronous ``srst``, ties
that pin high through its own tie cell.

The planned sizes were about 17,000 cells a partition and 10,000 for the top, 78,000 in
all. The trial netlist comes to 4 x 29,273 + 20,009 = 137,101 placed cells. Per unit, a
synthesis of the partition's modules gave about 4,900 cells for the phase unit, 1,300 for
each pulse filter, 2,000 for each sine/cosine synthesizer (after its coarse table took the
correction slopes, which halved it from about 4,400) and 900 for the symbol timing. The
top's four sequencers and register banks take about 1,370 and 860 cells each. The design
is not padded or cut to meet the plan, and the size is reported as it stands.

Lane count
==========

LANES stays at 4. Three lanes give 420 MS/s a channel, against the specification's goal
of 560 MS/s, which the testbench's workload run measures (``channel_msps`` 560.07 with four
lanes). A synthesis of the partition with three lanes gave 20,585 cells
(three lane SRAMs) against 25,892 with four, nearer the planned 17,000 but still above it,
and it cannot reach the goal, so the lane count follows the goal.

Timing
======

::

   cpm_channel, placed, slow corner, func
   worst slack max 0.085
     g_lane[3].u_sincos/stage1_octant[1] -> g_lane[3].u_sincos/stage2_i[13]    +0.085
     g_lane[3].u_sram/u_macro -> g_lane[3].u_filter/tap_data[60]               +0.589
     srst -> smp_q[40]                                                         +0.931
     sym_req[1] -> sym_req[1] (output)                                          +2.651

   cpm_top, placed, slow corner, func
   worst slack max 0.504
     u_clock/u_clk_reset/stage2 -> u_seq2/stage2_index_a[2] (recovery)         +0.504
     u_seq3/u_sram/u_macro -> u_seq3/read_data[31]                             +1.061
     u_chan0/smp_valid -> u_out0/dac_i[26]                                     +1.610
     u_global/bist_running -> u_bank3/set_bound1[28] (clk_cfg)                 +2.014

The worst partition path is the correction stage of the synthesizer, 32 stages from the
table register. The lane SRAM read path has 0.59 ns left after the SRAM's 5.46 ns
clock-to-output, with two wire buffers between DOUT and its register. Those registers
must be placed at the pins before the clock tree takes its share of the margin.

What was not checked
====================

Hold, clock latency and skew, congestion and routing come with the clock tree and global
route. Scan chains are not stitched yet, so the top's shift mode has 16 unconstrained
endpoints (``scan_out[19:4]``) until the partitions' views carry scan arcs. The supply
taps of the top are not placed, and IR drop is not analysed.
