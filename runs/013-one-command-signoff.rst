===========================================================
013: one ``make signoff`` from an empty build (release 1.1.1)
===========================================================

Run 013 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ccf2779
with an empty build folder, as a single command: it rebuilt release 1.0's databases at
both levels from the committed files, ran the antenna ECO of release 1.1 on them, wrote
the hand-off views, signed off both levels with the ECO's configurations
(signoff/cpm_channel_antenna.toml, signoff/cpm_top_antenna.toml) in the modes func,
standby and shift, and ran the strict antenna readings and every own script. Commit
ccf2779 differs from release 1.1's build (commit 22a0cd8, run 012) in one change to the
ECO's script: it makes its diodes in the order of their pins' names. Release 1.1's ECO
took the pins in the order of their handles' text, which is a memory address and changes
from run to run, so a rebuild could name the same diodes in another order and the router
then took their nets in another order (runs/012-antenna-eco.rst). The diodes, their places
and the nets that gain them are the same as in release 1.1; their names, and so the order
in which their nets are routed, differ. Release 1.1.1 is that build.

.. image:: img/013_cpm_top_blocks.png

Repeatability
=============

The release 1.0 databases that the clean build made are the same files as run 012's, and
the ECO's results repeat across builds. MD5 of each level's ``eco/6_final.odb`` (release
1.0): cpm_channel 2d90a678150347a1077f98346447a8ea, cpm_top
e2d19d94fca917364f7c8bf3bbadc903, the same as in run 012's clean build. The ECO's database
written out as DEF: cpm_channel 421665aeeb35cfd841f0baad47eaa1d9, cpm_top
0a15cbbd4399c43d31ff4c03dc4f3a26. A first run of the same command at commit ccf2779, on
another machine of the same kind that was replaced before the run was recorded, gave
databases with the same digests at both levels and the same sign-off figures to the last
digit of runs/signoff.csv; its trial of the ECO in a working tree, beside it, gave the same
DEF too. Against release 1.1 (run 012), the 22 and 39 diodes stand at the same places, in
the same orientation, on the same nets; only their names differ, and with them the order in
which the router takes their nets: the top reroutes 104 nets, not 103, and its setup slack
reads +0.074 ns, not +0.072 ns.

Result
======

Sign-off in the one command::

  SIGNOFF PASS cpm_channel_antenna: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpm_top_antenna: 31 passed; not applicable: rebuilt, faults, record

and ``signoff run --release`` on the same databases, after it::

  SIGNOFF PASS cpm_channel_antenna: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cpm_top_antenna: 32 passed; not applicable: rebuilt, faults

The strict antenna reading::

  report: build/strict_antenna/cpm_channel/antenna.lyrdb (top cell cpm_channel, 0 markers)
  strict antenna cpm_channel: PASS
  report: build/strict_antenna/cpm_top/antenna.lyrdb (top cell cpm_top, 0 markers)
  strict antenna cpm_top: PASS
  FAIL cpm_channel (1203.1, 587.1) ratio 262.5 marked on Metal4-TopMetal2   (release 1.0's partition, bad input)
  strict antenna bad input: failed as expected

Own scripts, all passed, each with its bad inputs failing in the same run: floorplan check
of both levels (all passed), scan shift of 4 chains with 2,187 flops and of 20 chains with
11,718 flops, power-cycle simulation (33 passed, 0 failed; and 31 of 31 on the top's
netlist with the partitions as RTL), flat timing, clock insertion, latency (39 passed), the
UPF check and the four-state reset simulation (19 passed).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (sign-off)
     - cpm_channel 012
     - cpm_channel 013
     - cpm_top 012
     - cpm_top 013
   * - setup slack, slow corner
     - +0.061 ns
     - +0.061 ns
     - +0.072 ns
     - +0.074 ns
   * - hold slack, fast corner
     - +0.040 ns
     - +0.040 ns
     - +0.029 ns
     - +0.029 ns
   * - worst static drop
     - 0.086% (VDD)
     - 0.086% (VDD)
     - 0.697% (VDD_MOD)
     - 0.697% (VDD_MOD)
   * - power at the peak workload
     - 73.11 mW
     - 73.11 mW
     - 332.68 mW
     - 332.68 mW
   * - placed cells, sign-off's count
     - 31,243
     - 31,243
     - 24,107
     - 24,107
   * - diodes added
     - 22
     - 22
     - 39
     - 39
   * - cells_added, cells_moved
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - 57
     - 57
     - 103
     - 104
   * - wire length
     - 1,646,004 um
     - 1,646,011 um
     - 1,876,028 um
     - 1,876,030 um
   * - DRC and router violations
     - 0
     - 0
     - 0
     - 0

Flat timing over both levels: setup +0.074 ns (func and standby, slow), hold +0.029 ns
(fast, every mode), shift setup +17.884 ns slow. Clock insertion 3.678, 2.390 and 1.670 ns
at the slow, typical and fast corners, skew 0.500, 0.360 and 0.291 ns, as in run 012.
``make handoff-reports`` gives the sum of both levels at 1.25 times the peak workload as
0.978% (VDD_MOD), 0.273% (VDD_AON) and 0.621% (VSS), as in run 012.

.. image:: img/013_cpm_top_antenna.png

.. image:: img/013_cpm_channel_antenna.png

Stage times
===========

Wall time on this machine (15 cores), from make's stamps and sign-off's reports. The flow
ran at 8 threads. ``make signoff SIGNOFF_ARGS=--record`` started at 09:45:39 and ended at
12:40:33 with status 0: **2 h 54 min 54 s**, 402% of one core on average, 6.6 GB at most.

=================================  ===============  ===============
Stage                              cpm_channel      cpm_top
=================================  ===============  ===============
synthesis                          7 s              4 s
floorplan                          15 s             15 s (after the partition's views)
placement                          2 min 34 s       2 min 25 s
clock tree                         50 s             56 s
global route                       1 min 45 s       34 min 50 s
detailed route                     14 min 25 s      26 min 40 s
finish                             1 min 13 s       1 min 50 s
ECO, first round                   8 min 33 s       10 min 56 s
ECO, second round                  --               9 min 56 s
views                              44 s             --
antenna ECO with report and GDS    18 min 7 s       18 min 57 s (with release 1.0's views)
views of release 1.1               46 s             55 s
sign-off (longest check)           22 min 3 s       26 min 32 s
                                   (-j 4)           (-j 12)
``signoff run --release``          11 min 32 s      11 min 18 s
                                   (-j 3)           (-j 12)
=================================  ===============  ===============

The partition's antenna ECO and sign-off ran beside the top's flow; the strict readings
beside the sign-off runs (partition 5 min 40 s, top with the partitions merged 14 min 10 s,
release 1.0's partition 4 min 42 s). The release runs followed the command and are not in
its total; the partition's ran beside the end of the top's flow. The slower machine of the
same kind that repeated release 1.0 would take longer; the issue's bound is six hours.

Not checked
===========

* ``signoff run --release`` leaves out the kit's extra DRC rules (590 of 862 rules); the
  ``--record`` run of the same databases ran all 862 and passed.
* The ECO's own ratio adds a pin's whole LEF metal up to each layer, which overstates a gate
  that joins above Metal2; unchanged from run 012.
* Extraction is the kit's nominal deck; slow and fast are its capacitance times 1.12 and
  0.88, as sign-off notes.
* The lock check reads N/A in a clone with no locked files beside it; this run had them.
