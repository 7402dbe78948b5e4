=========================================
003: cpm_channel through routing to GDS
=========================================

The partition was taken through scan stitching, the clock tree, global and detailed
routing, fill and GDS, as the first pass of its layout. It routes clean and meets setup
and hold at both corners after the flow's extraction. It has not been through
``signoff run`` yet.

.. image:: img/cpm_channel_final.png

Stages
======

Setup is at the slow corner and hold at the fast one. Run times are at eight threads.

==========================  =========  ===========  ========  =========  =====================
Stage                       Time       Worst setup  TNS       Hold       Other
==========================  =========  ===========  ========  =========  =====================
placement, ideal clocks     4.5 min    -0.143 ns    -0.54 ns  --         chains stitched
clock tree and repair       1.3 min    +0.046 ns    0         +0.099 ns  223 hold buffers
global route                3.5 min    -0.050 ns    -0.18 ns  +0.100 ns  overflow 0
detailed route and fill     26 min     --           --        --         0 router violations
finish, extracted           1.8 min    +0.209 ns    0         +0.012 ns  GDS written
==========================  =========  ===========  ========  =========  =====================

Stitching the four chains (546, 547, 547 and 547 flops) moved cells, so the placed slack
fell from +0.085 ns (run 002) to -0.143 ns, and the repair after the tree recovered it.
The -0.05 ns at global route lay on the synthesizer's correction stage
(``g_lane[3].u_sincos/stage1_fine`` to ``stage2_i[11]``), close enough to start the
detailed router, and it closed after extraction. Layer use at global route was Metal2 57%,
Metal3 69%, Metal4 19% and Metal5 36%. Antenna repair took four rounds to reach zero.

Clock tree
==========

The tree builder put the lane SRAMs on a tree of their own, so their clock pins are taken
off before the tree is built and each SRAM is hung on the nearest register leaf with room
under the fanout limit of 8. The free-running registers came out about 0.17 ns earlier
than the gated datapath, and two buffers ahead of their tree bring the medians together.
Measured over all 2,191 register and SRAM clock pins from the ``clk`` pin:

==========================  ===========  ==========  =========  ==================
Point                       Mean         Max         Skew       SRAM clock pins
==========================  ===========  ==========  =========  ==================
global route, slow          1.888 ns     1.988 ns    0.254 ns   1.740 to 1.896 ns
extracted, slow             1.604 ns     1.755 ns    0.322 ns   1.451 to 1.589 ns
extracted, fast             0.713 ns     0.797 ns    0.168 ns   0.640 to 0.714 ns
==========================  ===========  ==========  =========  ==================

The extracted insertion delay is within the partition's 1.8 ns budget, and the SRAM clock
pins lie inside the registers' range, with no deliberate skew.

Open
====

* 10 slew violations on lane SRAM ``A_DIN`` pins (up to 0.74 ns against 0.60 ns) and 14
  capacitance violations on ``A_DOUT`` pins (0.08 pF against 0.064 pF). Each DOUT drives
  a buffer placed away from the pin, because the read registers are not yet placed at
  the pins (noted in run 002). The next pass places them there.
* Fast-corner hold is +0.012 ns from the flow's own report, which reads one extraction for
  both corners. The sign-off extraction of each corner comes with ``signoff run``.
* The chains were traced from each ``scan_in`` to its ``scan_out`` on the final database
  by a scratch query, not yet by the scan shift simulation.
* The partition's abstract for the top is still written from placement with the 1.8 ns
  budget in its arcs, not from the routed database.
