===========================================================================
011: both levels from a clean checkout, with the top's drop and load closed
===========================================================================

Run 011 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 7df3280
with an empty build folder, at 8 threads for the flow, 4 for the partition's sign-off and
12 for the top's. It built both levels from the committed files, with one ECO round on the
partition and two on the top, wrote the views, signed off both levels and ran the
project's own scripts, from 13:18 to 17:10 (3 h 52 min). A trial of the same flow in the working tree, at 4
threads, had found the two misses that the top's second round mends; its figures are
quoted below where they show the cause, and the clean run's where they show the result.

.. image:: img/011_cpm_top_final.png

Static drop
===========

Run 010 read VSS 1.33% at ``u_chan3`` and VDD_MOD 0.93% at ``u_chan0`` against the top's
0.8%. A partition's current enters its pins from its one or two taps along the TopMetal2
strap that carries the tap, so most of the drop lies in that strap and in the TopVia2
arrays where it crosses the partition's pins. ``u_chan0`` and ``u_chan3`` have one VDD_MOD
tap each, and ``u_chan3`` had no VSS tap over it at all. An estimate on the floorplan with
OpenROAD's analysis, the partitions at their peak power and nothing else, gave 0.93% and
1.23% at 5 um (the first equal to sign-off's figure) and 0.70% and 0.35% with the VSS and
VDD_MOD straps at 10 um and a VSS tap over each partition's centre. pdngen made no
VDD_MOD straps at 12 um or wider on this grid, so 10 um was kept. VDD_AON feeds only the
column and keeps 5 um straps.

Sign-off's ir check (``make handoff-reports`` prints the nodes and the taps)::

  VDD_AON: worst drop 2.62 mV (0.219% of 1.2 V) at place7302/VDD on Metal1 (1745.73, 657.89)
  VDD_MOD: worst drop 8.36 mV (0.696% of 1.2 V) at u_chan3/VDD on Metal1 (859.40, 2475.90)
  VSS: worst drop 5.26 mV (0.439% of 1.2 V) at fanout9221/VSS on Metal1 (1744.68, 1379.32)

The worst VSS node left the partitions for the logic column, where VSS now drops about as
much as VDD_AON does; the floorplan estimate had put VSS at 0.35% for the partitions alone.
With the partition's own drop (0.086% on VDD, 0.058% on VSS), the sum of both levels at
1.25 times the peak workload is 0.27% on VDD_AON, 0.98% on VDD_MOD and 0.62% on VSS,
against the block's 2%.

.. image:: img/011_ir_cpm_top_VSS.png

The drop maps of the other rails, plotted by ``make handoff-reports`` from sign-off's
voltage files, are img/011_ir_cpm_top_VDD_AON.png, img/011_ir_cpm_top_VDD_MOD.png (four
nodes, one a partition), img/011_ir_cpm_channel_VDD.png and img/011_ir_cpm_channel_VSS.png.

=======  ===========  ===========  =====
Rail     Run 010      Run 011      Limit
=======  ===========  ===========  =====
VDD_AON  0.250%       0.219%       0.8%
VDD_MOD  0.928%       0.696%       0.8%
VSS      1.329%       0.439%       0.8%
=======  ===========  ===========  =====

Port buffers
============

Global placement puts a port buffer anywhere on the line between its port and the logic,
and run 010's buffer of ``cfg_irq`` drove 767 um of wire to its port (301.2 fF against
300 fF). The placement now starts every port buffer at its pin before repair_design::

  port buffers moved to their pins: 624, the farthest from 1448.8 um

The legalizer then moved cells 76.4 um at most. Sign-off's electrical check passed in
every mode and corner (28 of 28 items). At the slow corner the worst capacitance is
``place8623/X`` at 294.9 fF against 300 fF, and the worst slew ``A_ADDR[0]`` of
``u_slice1``'s playback SRAM at 0.520 ns against 0.595 ns.

Clock balancing
===============

The balancing took its target again at each step, so each overshoot of up to half a pad
raised the target for the next step: 0.28 ns of creep at the tree and 0.23 ns at global
route in run 010. With the first step's target kept, the tree needed two steps and the
global route one (the clean run's lines)::

  clock groups, cts step 0: 1.029 to 3.309 ns, spread 2.280 ns, target 3.309 ns
  clock groups, cts step 1: 2.953 to 3.299 ns, spread 0.346 ns, target 3.309 ns
  clock groups, cts step 2: 2.953 to 3.358 ns, spread 0.405 ns, target 3.309 ns
  clock groups, grt step 0: 3.115 to 3.745 ns, spread 0.630 ns, target 3.745 ns
  clock groups, grt step 1: 3.406 to 3.829 ns, spread 0.423 ns, target 3.745 ns

``make clock-insertion`` over both levels' 11,739 clock pins, on sign-off's extraction::

  PASS insertion 3.677 ns (at most 5.1) at u_chan3/bound_triple[12]$_SDFF_PP0_/CLK
  PASS skew 0.499 ns (at most 0.6), u_chan0/u_phase/boundary[1]$_SDFF_PP0_/CLK at 3.178 ns to u_chan3/bound_triple[12]$_SDFF_PP0_/CLK at 3.677 ns
  PASS insertion 1.668 ns (at most 5.1) at u_chan3/smp_q[40]$_SDFF_PP0_/CLK
  PASS skew 0.289 ns (at most 0.6), u_slice1/u_bank/seq_loops[0]$_DFFE_PN0P_/CLK at 1.379 ns to u_chan3/smp_q[40]$_SDFF_PP0_/CLK at 1.668 ns

Insertion fell from 4.189 ns (run 010) to 3.677 ns at the slow corner, and the partitions'
clock pins from 2.585 to 2.623 ns to 1.959 to 2.138 ns; skew rose from 0.482 to 0.499 ns,
within the 0.6 ns limit. The spread between the partitions' clock pins (0.18 ns) follows
their distance along the column from the trunk.

Hold after the ECO
==================

In the trial, sign-off found hold missed by 0.044 ns in every mode at the fast corner,
from a write-data register to ``A_DIN[18]`` of ``u_slice0``'s playback SRAM, which the ECO
round had passed. The round's repair_design had split the register's output net behind a
new buffer (``load_slew9207``), and the split net kept the extracted parasitics of the whole
net, so the path looked 0.2 ns slower in the round than it routed. A second round now runs
the same ECO script against sign-off's extraction of the first round's routing. The clean
run's second round read the same miss and made the same repair::

  before  fast: setup 2.580 ns (TNS 0.000), hold -0.044 ns (TNS -0.044)
  [INFO RSZ-0032] Inserted 1 hold buffers.
  nets rerouted: 40

TopMetal2
=========

The trial's DRC also failed on one rule::

  fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
  line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at
  (1969.10, 590.89) in cpm_top

Three signal nets had wires on TopMetal2, and one ran beside a 10 um strap at the LEF's
2 um spacing, which is all that the router knows of that layer. The second round takes
their wires off, moves their TopMetal2 guides one layer down to Metal5, limits signal
routing to TopMetal1 and routes them again (0 router violations). In the clean run the
same three nets were cleared::

  signal nets on TopMetal2: 3 (net280, u_slice0/u_out/smp_i\[31\], u_slice0/u_out/smp_q\[30\])

and DRC passed.

Results
=======

Sign-off of both levels in the run, each one full ``signoff run`` with DRC::

  SIGNOFF PASS cpm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS cpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and ``signoff run --release`` on the same databases, after the run (the partition's
beside the top's flow, 11 minutes at 4 threads; the top's beside the own scripts, 15
minutes at 12 threads)::

  SIGNOFF PASS cpm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS cpm_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs left the kit's extra DRC rules out (590 rules, for a release of over
10,000 cells); the run's own sign-off ran all 862.

=============================  ================  ================
Figure (sign-off)              cpm_top, run 010  cpm_top, run 011
=============================  ================  ================
setup, slow                    +0.150 ns         +0.081 ns
hold, fast                     +0.040 ns         +0.032 ns
capacitance, worst pin         301.2 fF (over)   294.9 fF
power, peak workload, typical  333.3 mW          332.7 mW
standard-cell area             397,671 um2       395,643 um2
wire length                    1,880,620 um      1,877,780 um
cells, no fill                 24,209            24,076
=============================  ================  ================

The partition is the same as run 009's: the same netlist, setup +0.061 ns, hold
+0.041 ns, 73.1 mW and 31,225 cells. The whole block holds 148,976 placed cells without
fill, the 20 SRAMs included.

Flat timing over both levels (``make flat-timing``, sign-off's netlists and extraction):

=======  ======  =========  =========
Mode     Corner  Setup      Hold
=======  ======  =========  =========
func     slow    0.081 ns   0.203 ns
standby  slow    0.081 ns   0.219 ns
shift    slow    17.897 ns  0.203 ns
func     fast    2.508 ns   0.032 ns
standby  fast    2.597 ns   0.032 ns
shift    fast    19.026 ns  0.032 ns
=======  ======  =========  =========

The project's own scripts all passed on the final databases: the floorplan check of both
levels, scan shift of every chain (20 chains, 11,718 flops), the power-cycle simulation
of both netlists (33 passed, and its four failing cases failed), flat timing, clock
insertion and skew, the latency measurement (trigger to first sample 21 cycles, playback
read to first sample 16), the UPF check and the four-state reset simulation (19 passed).

The kit's antenna deck with its diode credit taken out was run by hand on the view
``cpm_top.gds`` (partitions merged) in 18 minutes. It marks seven gates over the
cumulative ratio of 200 (rule Ant.b); sign-off's antenna check, which credits the
diodes, passed at both levels:

===========  ================  ================  ============
Cell         Gate at (um)      Layers            Ratio
===========  ================  ================  ============
cpm_channel  1203.1, 586.3     Metal1 to Metal4  262.5
cpm_channel  1193.4, 570.3     Metal1 to Metal4  219.5
cpm_channel  1068.8, 115.7     Metal1 to Metal4  206.2
cpm_channel  39.5, 115.7       Metal1 to Metal4  203.8
cpm_top      1957.3, 2729.5    Metal1 to Metal2  204.5
cpm_top      1958.8, 618.5     Metal1 to Metal4  202.2
cpm_top      1816.3, 466.5     Metal1 to Metal4  200.9
===========  ================  ================  ============

The partition's gates lie in each of its four instances. Six of the seven gates lie inside
the kit's SRAM macros: the partition's in the SRAMs of ``g_lane[1]`` (the first two),
``g_lane[3]`` and ``g_lane[2]``, the top's first two in the playback SRAMs of
``u_slice3`` and ``u_slice0``. The same reading of the bare macros, from the kit's GDS,
marks nothing, so the metal that tips these gates over is the routing to the macros' pins,
which the router and sign-off judge by the gate area that the SRAM's LEF gives each input
pin. The last of the top's lies in the flop ``u_slice0/u_bank/rdata[29]``. The gate at
262.5 is open; which pin's net reaches it was not traced.

Stage times
===========

Wall time of each stage in the run, from the flow's logs (``make stage-times``) and the
times of make's stamps; 8 threads for the flow.

==============================  ===============  ===============
Stage                           cpm_channel      cpm_top
==============================  ===============  ===============
synthesis                       16 s             14 s
floorplan                       25 s             22 s
placement                       5 min 37 s       3 min 35 s
clock tree                      1 min 53 s       1 min 18 s
global route                    3 min 12 s       48 min 2 s
detailed route                  26 min 24 s      38 min 47 s
finish                          1 min 45 s       2 min 2 s
ECO, first round                13 min 22 s      14 min 6 s
ECO, second round               --               12 min 54 s
views                           1 min 14 s       1 min 20 s
sign-off                        30 min 55 s      36 min 48 s
                                (-j 4)           (-j 12)
own scripts                     --               17 min 37 s
==============================  ===============  ===============

The top's first round holds its antenna stage, and the second the sign-off extraction,
the ECO, the TopMetal2 clearing, the antenna stage, the report and the GDS. The
partition's ECO holds sign-off's extraction of its routing. The top's floorplan waited for
the partition's views (14:13); the partition's sign-off ran beside the top's flow, so the
top's path sets the total: 3 h 52 min.

What failed or was not checked
==============================

* The first clean attempt, at commit 5c92edf, stopped in the top's synthesis: the flow's
  first database of the netlist reads every macro's LEF, the partition's included, and
  make had not built the partition's views yet. That database is now written with the
  floorplan, whose hash covers the views. The same attempt asked for ``--record`` and
  ``--release`` in one run, which the command refuses.
* A second clean attempt, at commit 2d77d30, was cut off when its machine stopped; run
  011 started again from an empty build folder.
* The strict antenna deck is not part of ``make``; it was run once by hand, as above.
* Insertion and skew over both levels were not measured at the typical corner.
