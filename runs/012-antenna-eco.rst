===========================================================
012: antenna ECO on release 1.0's databases (release 1.1)
===========================================================

Run 012 adds antenna diodes to the routed databases of release 1.0 at both levels, in a
flow variant of their own (``antenna``) that starts from each level's released
``6_final.odb``, and signs the result off with the configurations
signoff/cpm_channel_antenna.toml and signoff/cpm_top_antenna.toml. The frozen design's RTL,
constraints and flow scripts are unchanged, so ``make`` still rebuilds release 1.0's
databases first. The ECO was worked out on copies of run 011's databases in the working
tree. The record is the clean build that followed: ``make handoff`` in a fresh clone of
commit bfb9c69 with an empty build folder rebuilt release 1.0's databases, and after a
pull of the ECO, ``make signoff SIGNOFF_ARGS=--record`` in that clone found every stage of
release 1.0 up to date by the hash of its inputs and ran the ECO at both levels. Its top
sign-off started before the partition's had written its report, so the top's power, drop
and levels checks found none and failed. Commit 22a0cd8 makes the top's sign-off wait for
the partition's, and a second ``make signoff SIGNOFF_ARGS=--record`` in the same clone
found the ECO up to date and signed off release 1.1 at both levels. The flow and ECO
scripts are the same in both commits.

.. image:: img/012_cpm_top_blocks.png

The seven gates
===============

The kit's antenna deck with its diode credit taken out (``make strict-antenna``,
scripts/strict_antenna.sh) marked seven gates of release 1.0 over the cumulative ratio of
200 (rule Ant.b) on the top's GDS with the partition merged::

  cell                          x um      y um   ratio  status   marked on                 m1      m2      m3      m4
  cpm_channel                 1203.1     587.1   262.5  FAIL     Metal4-TopMetal2         0.9   114.4    26.6   120.6
  cpm_channel                 1193.4     570.3   219.5  FAIL     Metal4-TopMetal2         1.0    41.9     6.5   170.1
  cpm_channel                 1068.8     116.0   206.2  FAIL     Metal3-TopMetal2         0.9    27.3   176.6     1.5
  cpm_top                     1957.3    2729.9   204.5  FAIL     Metal2-TopMetal2         0.9   203.6     0.0     0.0
  cpm_channel                   39.5     116.0   203.8  FAIL     Metal4-TopMetal2         0.9    20.5   176.7     5.7
  cpm_top                     1958.8     618.6   202.2  FAIL     Metal4-TopMetal2         0.9    61.9   119.7    19.6
  cpm_top                     1816.7     466.8   200.9  FAIL     Metal4-TopMetal2         2.4     0.6     0.6   197.2

Each gate was traced in the GDS by a net extraction of the layout around the marker
(GatPoly through Cont, Metal1 and the vias up to TopMetal2) and by the routed database's
pin shapes, which the extracted net reaches at the macro's edge. The ratios of
check_antennas are those of the routed database before the ECO; the macro's own metal is
ANTENNAPARTIALMETALAREA over ANTENNAGATEAREA in the SRAM's LEF.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 14 8 10

   * - Strict
     - Gate
     - Net
     - check_antennas
     - Own
     - Diffusion joins
   * - 262.5
     - ``g_lane[1]`` SRAM ``A_BIST_ADDR[5]``
     - ``net12318``, BIST address to the SRAM
     - 193.2 on Metal4
     - 68.0
     - Metal5
   * - 219.5
     - ``g_lane[1]`` SRAM ``A_ADDR[1]``
     - ``g_lane[1].u_sram/net10364``
     - 179.5 on Metal4
     - 38.7
     - Metal5
   * - 206.2
     - ``g_lane[3]`` SRAM ``A_DIN[23]``
     - ``g_lane[3].u_sram/net12711``
     - 196.1 on Metal4
     - 8.9
     - Metal5
   * - 203.8
     - ``g_lane[2]`` SRAM ``A_DIN[3]``
     - ``g_lane[2].u_sram/net11371``
     - 193.7 on Metal4
     - 8.9
     - Metal5
   * - 204.5
     - ``u_slice3`` SRAM ``A_ADDR[6]``
     - ``u_slice3/u_seq/u_sram/net6255``
     - 148.7 on Metal2
     - 54.5
     - Metal3
   * - 202.2
     - ``u_slice0`` SRAM ``A_BIST_ADDR[7]``
     - ``u_slice0/u_seq/u_sram/net9075``
     - 140.5 on Metal4
     - 60.5
     - Metal5
   * - 200.9
     - ``u_slice0/u_bank/rdata[29]`` SCD (sg13g2_sdfrbpq_1)
     - ``net327``, scan-in from ``u_axi/rdata[26]``
     - 198.5 on Metal4
     - --
     - Metal5

The first six are the SRAMs' own input gates, 0.2009 um2 of gate in the layout against the
LEF's 0.20085 um2, so the LEF gives the gate area right. What check_antennas leaves out is
the metal inside the macro that the LEF lists as ANTENNAPARTIALMETALAREA: for
``A_BIST_ADDR[5]`` it reads 46.0 on Metal2 where the layout has 114.4, and 193.2 on Metal4
where the strict reading has 262.5, the difference being the LEF's 13.66 um2 over
0.20085 um2 (68.0) with the SRAM's own Metal1 and Via1. The router repairs against the same figures, and sign-off's antenna check is
check_antennas on the routed wires, so both passed. The kit's deck passes the gates too,
because it credits the driver's diffusion, which joins these nets only on Metal3 or
Metal5, at every metal. The seventh is a standard cell's gate on a long Metal4 run at
198.5 in check_antennas, which leaves out the cell's own Metal1 (2.4 in the strict
reading).

Fix
===

The cause is common to every macro input, so the ECO judges the class and not the seven.
flow/scripts/antenna_gates.tcl reads each routed net's report from check_antennas, takes
for each input pin the largest cumulative ratio over the layers at which no diffusion has
joined the net yet, and adds the macro's own metal from its LEF up to that layer. This
counts a gate that joins above Metal2 (``A_BIST_ADDR[3]``, gate on Metal3) too high, never
too low. Every pin over 180, a margin of 10% for the cell's own Metal1 and for the
rerouting, gets an sg13g2_antennanp in the row beside it, and so does every other SRAM
input on the same net, because rerouting the net can tip them (a BIST mask bit reaches
all four lanes' SRAMs). Only the diodes move in legalization, since every other cell
is locked around it, only the nets that gain a diode are rerouted, and the fill is placed
again. Over the SRAM strips only Metal5 and TopMetal1 are free, so a jumper above the
strip would have had to climb over the macro; the pins face the logic, and the rows there
hold a diode within 38 um of every pin. The routing of one round can tip gates on other
nets, which the next round finds, so the rounds run until none is over 180.

=============  ==================================  ==================================
Round          cpm_channel                         cpm_top
=============  ==================================  ==================================
1              14 gates over 180, 18 diodes        35 gates, 35 diodes
2              2 gates, ``A_BIST_BM[35]`` of       3 gates, two of them on nets that
               lanes 1 and 3, on a net that the    round 1 rerouted for a diode at
               router moved beside round 1's       another gate, 3 diodes
               nets; 4 diodes, one for each
               lane's SRAM
3              none                                1 gate (``u_slice3/place7334/A``),
                                                   1 diode
4              --                                  none
Diodes         22, the farthest 37.9 um from its   39, the farthest 25.9 um from its
               gate                                gate
=============  ==================================  ==================================

The top's rerouted nets are held to Metal2 through TopMetal1, as after release 1.0's second
ECO round, and the round fails if any signal wire is left on TopMetal2. check_antennas
finds nothing after the last round at either level, so repair_antennas did not run.

Result
======

Sign-off of release 1.1 in the clean build::

  SIGNOFF PASS cpm_channel_antenna: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpm_top_antenna: 31 passed; not applicable: rebuilt, faults, record

and ``signoff run --release`` on the same databases::

  SIGNOFF PASS cpm_channel_antenna: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cpm_top_antenna: 32 passed; not applicable: rebuilt, faults

The strict reading of the ECO's GDS, the partition alone and the top with the partitions
merged::

  report: build/strict_antenna/cpm_channel/antenna.lyrdb (top cell cpm_channel, 0 markers)
  gates over the bar: 0
  strict antenna cpm_channel: PASS
  merged: build/cpm_channel/views_antenna/cpm_channel.gds (cell cpm_channel: 235992 shapes, ...)
  report: build/strict_antenna/cpm_top/antenna.lyrdb (top cell cpm_top, 0 markers)
  gates over the bar: 0
  strict antenna cpm_top: PASS

Release 1.0's partition GDS, its bad input, still fails it with the gate at 262.5 listed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (sign-off)
     - cpm_channel 1.0
     - cpm_channel 1.1
     - cpm_top 1.0
     - cpm_top 1.1
   * - setup slack, slow corner
     - +0.061 ns
     - +0.061 ns
     - +0.081 ns
     - +0.072 ns
   * - hold slack, fast corner
     - +0.041 ns
     - +0.040 ns
     - +0.032 ns
     - +0.029 ns
   * - worst static drop
     - 0.086% (VDD)
     - 0.086% (VDD)
     - 0.696% (VDD_MOD)
     - 0.697% (VDD_MOD)
   * - power at the peak workload
     - 73.11 mW
     - 73.11 mW
     - 332.68 mW
     - 332.68 mW
   * - placed cells, sign-off's count
     - 31,221
     - 31,243
     - 24,068
     - 24,107
   * - diodes added (goal: 100 at most)
     - --
     - 22
     - --
     - 39
   * - cells_moved (goal: 0)
     - --
     - 0
     - --
     - 0
   * - cells_added, cells_removed, cells_resized
     - --
     - 0, 0, 0
     - --
     - 0, 0, 0
   * - nets_rerouted (goal: 1% of the nets)
     - --
     - 57 of 31,438
     - --
     - 103 of 22,971
   * - wire length
     - 1,645,912 um
     - 1,646,004 um
     - 1,877,782 um
     - 1,876,028 um
   * - DRC and router violations
     - 0
     - 0
     - 0
     - 0

The [frozen] check found every port, pin, pin position, outline, clock tree cell and sink,
logic cell and start cell's place unchanged at both levels; the diodes and the fill placed
again are no change to any of them, so the configurations list no exception. Setup lost
0.3 ps in the partition and 8.8 ps at the top, hold 1.5 ps and 2.9 ps, within the
configurations' goal of 20 ps: the diodes load their nets and the rerouted nets run
differently. The top's worst setup path is still the clock gate's enable of release 1.0's
sign-off. Flat timing over both levels gives setup +0.072 ns (func and standby, slow) and
hold +0.029 ns (fast), and the clock insertion 3.678 ns, 2.390 ns and 1.670 ns at the
slow, typical and fast corners, with skew 0.500, 0.360 and 0.291 ns. The drop maps of
sign-off's voltage files are img/012_ir_cpm_top_VDD_AON.png, img/012_ir_cpm_top_VDD_MOD.png,
img/012_ir_cpm_top_VSS.png, img/012_ir_cpm_channel_VDD.png and
img/012_ir_cpm_channel_VSS.png.

.. image:: img/012_cpm_top_final.png

The same ECO in the working tree, on copies of run 011's databases, put the same diodes in
the same places, but named them in another order (the pins are taken in the order of their
handles in memory), so the router took the nets in another order. The partition came out
the same to the picosecond; the top read setup +0.074 ns and 104 nets rerouted there.

Stage times
===========

Wall time of each stage on this machine (15 cores), from make's stamps and the flow's logs.
The flow ran at 8 threads.

=================================  ===============  ===============
Stage                              cpm_channel      cpm_top
=================================  ===============  ===============
release 1.0, ``make handoff``
synthesis                          14 s             10 s
floorplan                          16 s             15 s
placement                          2 min 37 s       2 min 23 s
clock tree                         46 s             52 s
global route                       1 min 59 s       33 min 47 s
detailed route                     15 min 1 s       26 min 51 s
finish                             1 min 16 s       1 min 35 s
ECO, first round                   7 min 43 s       10 min 17 s
ECO, second round                  --               9 min 11 s
views                              45 s             56 s
release 1.1, ``make signoff``
antenna ECO with report and GDS    17 min 31 s      16 min 19 s
views                              50 s             56 s
sign-off                           24 min 28 s      28 min 2 s
                                   (-j 4)           (-j 12)
own scripts                        --               10 min 41 s
``signoff run --release``          12 min 50 s      11 min 16 s
                                   (-j 3)           (-j 8)
=================================  ===============  ===============

``make handoff`` took 1 h 56 min 54 s, the first ``make signoff`` 35 min 36 s up to the
top's views of release 1.1, and the second 1 h 3 min 11 s for the sign-off of both levels,
the strict readings and the own scripts: 3 h 35 min 41 s together. The strict readings ran
beside the partition's sign-off (the partition 5 min 15 s, the top with the partitions
merged 14 min 39 s, release 1.0's partition 5 min 22 s). One ``make signoff`` from an empty
build folder runs the same stages, with the partition's ECO and sign-off beside the top's
flow, so its critical path is release 1.0's flow, the top's antenna ECO and views, the
top's sign-off and the own scripts: about 2 h 53 min here, estimated from the stages above
and not run as one command. On the slower machine of the same kind that repeated release
1.0, where run 011 took 1.44 times as long, that is about 4 h 10 min.

Not checked
===========

The ECO's ratio for a pin is an upper bound of the strict reading's, not the same figure:
it adds a macro pin's LEF metal on every layer up to the one judged, where the strict
reading counts a layer only once the gate has joined it. The margin of 180 was chosen for
the cell's own Metal1 (2.4 in the worst case seen) and for the rerouting, and was not
varied. ``signoff run --release`` runs only 590 of the kit's 862 DRC rules at this size;
the ``--record`` run ran all of them.
