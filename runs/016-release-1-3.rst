===============================================================
016: one ``make signoff`` from an empty build (release 1.3)
===============================================================

Run 016 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 31be40c
with an empty build folder, as a single command, started at 18:35 and ended in 4 h 11 min
56 s on 15 cores, with status 2. It rebuilt release 1.0
at both levels from the committed files, ran release 1.1.1's antenna ECO, release 1.2's
clock unit ECO and release 1.3's repair ECO (``flow/scripts/repair_eco.tcl``, with the
first playback reset stage taking ``rst_clk_n`` from a leaf of its tree, commit 35b19eb),
wrote the hand-off views, signed off both levels with signoff/cpm_channel_antenna.toml and
signoff/cpm_top_repair.toml in the modes func, standby and shift, and ran the strict
antenna readings and every own script. It is the first complete build of the ECO of
commit 35b19eb; run 015's second attempt at it was lost with its machine.

.. image:: img/016_cpm_top_blocks.png

Repeatability
=============

Release 1.0's ``eco/6_final.odb`` came out with the digests of runs 012 to 014 (cpm_channel
2d90a678150347a1077f98346447a8ea, cpm_top e2d19d94fca917364f7c8bf3bbadc903). The repair
ECO's change list gives the [frozen] except list of signoff/cpm_top_repair.toml line for
line (``scripts/frozen_except.py`` on it, into a copy of the configuration: no difference).

The ECO
=======

From the ECO's log (``6_repair_eco``)::

  renamed u_power/u_pgood_sync/stage1$_DFF_PN0_ to u_power/u_pgood_sync/stage1$_DFF_PN1_
  renamed u_power/u_pgood_sync/stage2$_DFF_PN0_ to u_power/u_pgood_sync/stage2$_DFF_PN1_
  power_command: 1 loads in the power state move behind u_power/repair_command
  playback reset clocked from clknet_leaf_8_clk_tap_1_out, beside
    u_slice0/u_table/tbl_data[30]$_DFFE_PN0P_, 358.5 um from phase
  clk_cfg_phase: 200 loads, 20 sequencer pins moved to playback_phase on 4 buffers
  rst_playback_n: 350 loads, 53 buffers
  playback stage 1 samples rst_clk_n on cpm_reset_clk_1_42_net, 124.68 um away
  nets rerouted: 193
  antenna round 1: 3 gates over 180
    output346/A                                         261.4 at Metal5, diode cpm_repair_eco_diode_1
    place7322/A                                         279.3 at Metal3, diode cpm_repair_eco_diode_2
    u_slice0/u_table/place7308/A                        255.6 at Metal5, diode cpm_repair_eco_diode_3
  antenna round 2: 0 gates over 180

Only the 68 new cells moved in legalization (largest move 105.8 um). The router ended with
no violation. The same three gates took diodes as in run 015's first attempt; place7322/A
reads 279.3 against 279.8 there, since the stage's input net now runs elsewhere.

Sign-off
========

In the one command::

  SIGNOFF PASS cpm_channel_antenna: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpm_top_repair: 31 passed; not applicable: rebuilt, faults, record

and ``signoff run --release`` on the same databases, beside the own scripts::

  SIGNOFF PASS cpm_channel_antenna: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cpm_top_repair: 32 passed; not applicable: rebuilt, faults

==============================  =================  =================  =================
Figure (sign-off, top)          run 015, first     run 016            goal of the ECO
==============================  =================  =================  =================
setup, worst of all modes       +0.152 ns          +0.155 ns          +0.1 ns at least
hold, worst of all modes        +0.029 ns          +0.029 ns          +0.009 ns at least
cells added / removed           70 / 9             70 / 9             --
cells moved                     0                  0                  0
nets rerouted                   258                262                579 at most
placed cells                    24,123             24,123             --
cell area                       398,660 um2        398,660 um2        --
wire length                     1,909,354 um       1,909,079 um       --
power, typical, workload        332.8 mW           332.8 mW           --
drop VDD_AON / VDD_MOD / VSS    0.22/0.70/0.44%    0.22/0.70/0.44%    0.8% a level
==============================  =================  =================  =================

The worst setup path is still ``u_power/power_on`` to ``u_slice1/u_out/dac_q[39]`` (func,
slow); the worst hold path ``u_slice3/u_bank/seq_start[7]`` to the playback SRAM's
``A_ADDR[3]`` (fast). Sign-off's mean clock arrival at the registers, slow corner: clk
3.395 ns, clk_cfg 3.338 ns; clock skew 0.306 ns. The partition signs off as in runs 013 to
015 (setup +0.061 ns, hold +0.040 ns).

Own scripts
===========

In the same command, passed, with their bad inputs failing as expected: the strict
antenna reading of the partition alone and of the top with the partitions merged (0
markers), the floorplan check of both levels, scan shift of the partition's 4 chains (2,187
flops) and of the top's 20 chains (11,720 flops) with ``rail_mod_en`` held low in scan
mode, the power-cycle simulation (33 passed), flat timing over both levels (func, slow:
setup +0.085 ns, hold +0.202 ns; fast: hold +0.029 ns), clock insertion 3.678, 2.391 and
1.670 ns with skew 0.500, 0.355 and 0.287 ns at the slow, typical and fast corners, the
latency measurement (39 passed), the UPF check, the four-state reset simulation on the
repaired RTL and on the routed netlist (19 passed each), the clock and reset simulation on
both (354 passed each), and the reset slew script over the three trees::

  worst slew: 0.2092 ns at cpm_reset_clk_1_186/X        (rst_clk_n)
  worst slew: 0.2216 ns at cpm_reset_cfg_1_76/X         (rst_cfg_n)
  worst slew: 0.2026 ns at cpm_reset_playback_1_3/X     (rst_playback_n)
  RESET SLEW PASS

Run 015's miss on ``rst_clk_n``'s root driver (0.520 ns) is gone: with the first playback
stage on a leaf net of the tree, the root drives what it drove in release 1.2.

One failed, and made the command end with status 2: the playback reset simulation, with
the harness of commit 31be40c (below).

The playback reset simulation
=============================

The simulation annotates the routed netlist with an SDF that sign-off's slow-corner
extraction gives, and asserts rst_n at 16 offsets across the cycle before and the issue
cycle of a host write, a host read, an ARM and a sequencer read; every change of a playback
SRAM's ``A_MEN`` or ``A_WEN`` must lie within the window that the same run's reset-free
accesses span after an ``A_CLK`` rise.

In the command, with the harness of commit 31be40c, the control port again answered no
access, as in run 015 (``write 00000000 to 3008: answered 0, response xx``): the write and
read scenarios failed 102 and 96 checks, and the ARM and sequencer scenarios ran into the
testbench's time limit. The cause is in the harness. Its host sampled the port's outputs and
``clk_cfg_phase`` on the clk port's edges and drove at the port's falling edge, while the
port constraints time the control port against the clocks' mean arrival at their
registers, which the routed tree puts 3.390 ns (clk) and 3.335 ns (clk_cfg) behind the
port at the slow corner, almost half of the 7.142 ns period. What an edge launches then
changes after the port's next falling edge, where the host read the phase, so the host
took other edges for clk_cfg edges and its handshakes no longer matched the slave's.
A synthesized netlist of the same RTL, whose tree is 0.7 ns, passed with that harness; in
a trial with clk delayed by 3.7 ns ahead of it, it failed in the same way.

Commits c62c5bf and 39bd56b run the host on the clk port delayed by clk_cfg's mean arrival,
which the SDF's script now writes beside the SDF (``arrivals.txt``), and read
``clk_cfg_phase`` 1 ns before the next clk edge at the registers; the reset offsets count
from the clk edges at the registers. They change tests/, a test case and the Makefile's
test target, and no input of the layout. ``make test-playback-reset`` at commit 39bd56b
on this run's build, which rebuilt nothing (every stage hash unchanged)::

  mean clock arrivals: clk 3390 ps, clk_cfg 3335 ps
  insertion delay from clk to A_CLK 3.354 to 3.472 ns
  write:     window 0.785 to 3.449 ns after an A_CLK rise; 13,984 A_CLK rises and 800
             A_MEN/A_WEN changes checked; 175 passed, 0 failed
  read:      window 0.785 to 3.449 ns; 13,984 rises and 720 changes; 175 passed, 0 failed
  arm:       window 0.785 to 4.391 ns; 27,552 rises and 212 changes; 329 passed, 0 failed
  sequencer: window 0.785 to 4.391 ns; 30,240 rises and 278 changes; 329 passed, 0 failed
  PLAYBACK RESET PASS: 1008 passed

Every calibration access reached its SRAM (latency 10 clk edges for a host access, 8 for
an ARM, 29 for the sequencer's second read), and no ``A_REN`` change came outside the
window. Its failing case, a synthesized netlist of release 1.2's
RTL with the cells' delays, failed in the same call as it must (``PLAYBACK RESET FAIL: 68
failed, 960 passed``: ``A_MEN`` and ``A_WEN`` change from 0.04 to 7.02 ns after an
``A_CLK`` rise, outside the window of 0.24 to 1.62 ns). ``tests/cases/playback_reset_clock_delay.sh``
(the 3.7 ns case, which the old host failed) and ``playback_reset_arrivals_bad_input.sh``
(arrival files that can't be read must stop the run) passed after it, on the same clone, and
now run in CI.

Stage times
===========

From make's stamps in the build folder. The flow ran at 8 threads.

==================================================  ===============
Stage (15 cores)                                    Wall time
==================================================  ===============
partition, release 1.0 to its antenna views         1 h 3 min
top, release 1.0 to the GDS                         1 h 16 min
top, release 1.0's two ECO rounds                   25 min
top, antenna ECO (release 1.1.1)                    23 min
top, clock unit ECO (release 1.2)                   17 min
top, repair ECO (release 1.3) and its views         14 min
sign-off of cpm_top_repair (-j 12)                  31 min
own scripts                                         30 min
whole command                                       4 h 11 min 56 s
``signoff run --release``, partition (-j 4)         11 min 30 s
``signoff run --release``, top (-j 8)               13 min
``make test-playback-reset`` at 39bd56b             4 min 38 s
==================================================  ===============

The partition's sign-off (24 min at -j 4) and its strict antenna reading ran beside the
top's flow. The release runs ran beside the own scripts, after the sign-off of both levels.

Not checked
===========

* The command at commit 31be40c did not end with status 0: its playback reset simulation
  failed for the harness fault above. The mended harness ran on the same build as a
  separate call at commit 39bd56b, and ``make signoff-scripts-1.3``, every own script
  that follows the sign-off, ran again on the build at commit eb8777e (the records of this
  run) and ended with status 0 in 17 min 15 s: the same results as above, the playback
  reset simulation passing (1,008 checks) and its release 1.2 case failing as it must.
  The whole command has not been run again at such a commit, though none of the layout's
  inputs differ.
* The 11 ps that the worst setup path lost against release 1.2 in run 015 was not traced;
  it reads +0.155 ns here, 8 ps under release 1.2's +0.163 ns.
* The playback reset simulation runs at the slow corner only, and Icarus reads no timing
  checks.
