=====================================
015: the top's repairs (release 1.3)
=====================================

Run 015 is the first run of release 1.3's functional ECO on release 1.2's routed top (flow
variant ``repair``, ``flow/scripts/repair_eco.tcl``). It repairs three faults of release
1.2's top RTL (``eco/top_repair.patch``, design review P1 to P3): the power-good
synchronizer resets high, the power state takes an On only from a write without
CHAN_RESET, and the registers that drive the playback SRAMs take ``rst_playback_n``, a
reset that acts on clk edges, while the sequencers take ``playback_phase``, a copy of
``phase`` that rst_n does not force. The partition is not touched. Both levels were rebuilt
in one working tree from an empty build folder, with make called for release 1.0 to 1.2
(``make handoff-1.2``) and then stage by stage for release 1.3, so this is not the single
``make signoff`` from a fresh clone that release 1.3 still needs.

A first call of the ECO was stopped in its detailed routing with the machine. Its second
call ran to the GDS (11:45 to 12:09), and ``make signoff SIGNOFF_ARGS=--record`` on its
database gave::

  SIGNOFF PASS cpm_channel_antenna: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpm_top_repair: 31 passed; not applicable: rebuilt, faults, record

each one full ``signoff run`` over the modes func, standby and shift, with DRC and LVS in
the same run. Every goal of the ECO that the configuration set before routing was met.
Two of the own scripts failed: the reset slew script, on the root driver of ``rst_clk_n``,
which the ECO had loaded with a long wire, and the playback reset simulation of the routed
netlist, which its harness could not annotate. Both are mended, and a second attempt of the
ECO was running when this record was written.

.. image:: img/015_cpm_top_blocks.png

The three faults on release 1.2
===============================

Each test below fails on release 1.2's RTL or netlist and passes on release 1.3's. The bench
tests ran through ``signoff run --only design,bench`` with release 1.3's testbench on
release 1.2's RTL::

  fail run/test=reset_pgood: BENCH FAIL cycle 2210: rail_mod_en rose before power-good was
       seen low after its last fall
  fail run/test=chan_reset_loss: BENCH FAIL cycle 5013: power-good fell 0 cycles after the
       write's handshake: rail_mod_en still high 12 cycles after power-good fell
  fail run/test=reset_playback_write: BENCH FAIL cycle 1231: channel 0 word 17 offset -5.5
       (rst_n 40.17 ns before the response edge): the old word 08c30e49 is left, expected
       the new f73cf1b6 written

On release 1.3's RTL the whole bench passes (``PASS bench 14 of 14 items``), coverage
passes, and the mutants give 26 of 30 and 18 of 20 in control. ``reset_playback_write``
catches mutant 11, the playback reset's scan bypass inverted, which no other test saw.

The playback reset simulation runs a netlist with delays from an SDF and asserts rst_n at
16 offsets across the cycle before and the issue cycle of a host write, a host read, an ARM
and a sequencer read. Every change of a playback SRAM's ``A_MEN`` or ``A_WEN`` must lie
within the window that the same run's reset-free accesses span after an ``A_CLK`` edge.
On a netlist synthesized from release 1.2's RTL with the cells' delays
(``tests/cases/playback_reset_release_1_2.sh``)::

  A_MEN A_WEN 01 at 5205.399 ns, 1.782 ns after the last A_CLK rise (window 0.240 to
  1.620 ns, setup 0.974 ns)
  PLAYBACK RESET FAIL: 71 failed, 959 passed

The routed netlist of release 1.3 has not yet been simulated.

The ECO
=======

``flow/scripts/repair_eco.tcl`` on ``clock_eco/6_final.odb`` (log ``6_repair_eco``)::

  renamed u_power/u_pgood_sync/stage1$_DFF_PN0_ to u_power/u_pgood_sync/stage1$_DFF_PN1_
  renamed u_power/u_pgood_sync/stage2$_DFF_PN0_ to u_power/u_pgood_sync/stage2$_DFF_PN1_
  power_command: 1 loads in the power state move behind u_power/repair_command
  playback reset clocked from clknet_leaf_8_clk_tap_1_out, beside
    u_slice0/u_table/tbl_data[30]$_DFFE_PN0P_, 358.5 um from phase
  clk_cfg_phase: 200 loads, 20 sequencer pins moved to playback_phase on 4 buffers
  rst_playback_n: 350 loads, 53 buffers
    level buffers                          load, fF loads each
        1 2 4 8                           45 to  211    6 to   8
        2 16 4 8                          67 to  289    4 to   8
        3 16 8                           212 to  267    3 to   3
        4 16                             375 to  375    2 to   2
  nets rerouted: 193

The power-good stages keep their places and cells. Each holds the inverse, with an inverter
at the first stage's input and one at the second stage's output, and takes the name that
synthesis gives a register that resets high. The 350 registers come from the repaired RTL's
synthesized netlist (``scripts/reset_loads.py``). Before legalization the script traces
every playback SRAM input back through logic to its registers and stops with an error if
one of them is on another reset; none was. Only the 68 new cells moved in legalization.
The ECO's goal for rerouted nets, three times these 193, was written into the configuration
before routing.

The router's first pass left 975 violations, and its later passes cleared them (0 at the
end, ``repair_eco_route_drc.rpt``). The first antenna round found three gates over the
ECO's ratio of 180 on rerouted nets and put a diode beside each; the second round found
none::

  antenna round 1: 3 gates over 180
    output346/A                                         261.4 at Metal5, diode cpm_repair_eco_diode_1
    place7322/A                                         279.8 at Metal3, diode cpm_repair_eco_diode_2
    u_slice0/u_table/place7308/A                        255.6 at Metal5, diode cpm_repair_eco_diode_3
  antenna round 2: 0 gates over 180

The ECO's change list (``repair_eco_changes.txt``) names 73 new cells (three of them the
diodes), nine removed (the two power-good stages under their old names and seven reset
buffers left without loads) and one flop whose scan input moved. The [frozen] except list
of signoff/cpm_top_repair.toml is written from it by ``scripts/frozen_except.py``; a second
call of the ECO's edit alone, on the same database, gave the same list line for line.

Sign-off
========

==============================  =================  =================  =================
Figure (sign-off, top)          release 1.2        release 1.3        goal of the ECO
==============================  =================  =================  =================
setup, worst of all modes       +0.163 ns          +0.152 ns          +0.1 ns at least
hold, worst of all modes        +0.027 ns          +0.029 ns          +0.009 ns at least
cells added / removed           --                 70 / 9             --
cells moved                     --                 0                  0
nets rerouted                   1,126              258                579 at most
placed cells                    24,067             24,123             --
cell area                       397,448 um2        398,660 um2        --
wire length                     1,892,860 um       1,909,354 um       --
power, typical, workload        332.7 mW           332.8 mW           --
drop VDD_AON / VDD_MOD / VSS    0.22/0.70/0.44%    0.22/0.70/0.44%    0.8% a level
==============================  =================  =================  =================

Sign-off counts neither the diodes nor the refilled fill as cells added. Of the 258
rerouted nets, 193 are the nets whose pins the ECO changed and three the diodes' nets; the
router rewired the rest as it routed them. The worst setup path is release 1.2's,
``u_power/power_on`` to ``u_slice1/u_out/dac_q[39]`` (func, slow), 11 ps worse than in
release 1.2; this loss was not traced. The worst hold path is a playback SRAM's address,
``u_slice3/u_bank/seq_start[7]`` to ``u_slice3/u_seq/u_sram/u_macro/A_ADDR[3]`` (fast,
+0.029 ns). The partition is release 1.1.1's and signs off as before (setup +0.061 ns,
hold +0.040 ns, 30 passed). The worst pin slew, capacitance and fanout at the slow corner:
``u_slice1/u_seq/u_sram/u_macro/A_ADDR[0]`` 0.52 ns of 0.595, ``place8623/X`` 294.5 fF of
300, fanout 8 of 8.

Own scripts
===========

Own scripts on the first attempt, in the same ``make signoff``. Passed, with their bad
inputs failing in the same run: the strict antenna reading of the partition alone and of
the top with the partitions merged (no gate over 200), the floorplan check of both levels,
scan shift of all 20 chains (11,720 flops), the power-cycle simulation (33 checks), flat
timing over both levels (setup +0.085 ns in func at the slow corner, the partition's path as
in release 1.2; hold +0.029 ns), clock insertion 3.678, 2.390 and 1.670 ns with skew 0.500,
0.354 and 0.287 ns at the slow, typical and fast corners, the latency measurement (39
checks), the UPF check, the four-state reset simulation on the repaired RTL and on the
routed netlist (19 checks each), and the clock and reset simulation on both (354 checks
each).

Two failed, and ``make signoff`` ended with status 2:

* The reset slew script over the three trees::

    rst_playback_n: worst slew 0.2026 ns at cpm_reset_playback_1_3/X, none over 0.3 ns
    RESET SLEW FAIL: rst_clk_n: 1 driver outputs over 0.3 ns, worst 0.5204 ns at
      u_clock/u_clk_reset/_7_/Y

  The ECO hung the first playback stage's D input on the root net of ``rst_clk_n``, and the
  stage stands beside a clk leaf 358.5 um from ``phase``, so the root's NAND gate drives a
  wire across the logic column (release 1.2: 0.211 ns there). Sign-off's slew limit, 0.595
  ns at that pin, was met, and so was recovery; the project's 0.3 ns for reset drivers was
  not. Commit 35b19eb moves the stage's input to the nearest net of the ``rst_clk_n`` tree
  with room under the fanout limit (``cpm_reset_clk_1_42_net``, 124.7 um away, in a trial of
  the edit alone); the edit's change list, and so the except list, stay the same.
* The playback reset simulation of the routed netlist did not run to its end: 13,152 SDF
  errors. The routed netlist spells the cells of a generate block with a '.' in an escaped
  name (``\u_slice0/u_out/u_scan_clamp/g_bit[0].u_and``), which the SDF writes as ``\.``
  and Icarus reads as a hierarchy separator, so it could not annotate those cells; the
  synthesized netlist on which the test passed before has no such name. The harness now
  simulates a copy of the netlist with '_' in place of such a '.', and renames the SDF the
  same way (``tests/playback_reset/dot_names.py``, ``sdf_prepare.py``);
  ``tests/cases/dot_names_collision.sh`` is its bad input, a name that the renaming would
  make twice. A second call on the first attempt's
  routed netlist annotated every cell outside the partitions, whose RTL takes no SDF, and
  still failed: the control port answered no access (``write fb5a0006 to 2400: answered 0,
  response xx``), so the calibration found no access at the SRAMs, and the write and read
  scenarios failed 102 and 96 checks. Their 32 strobe checks each found no change of
  ``A_MEN`` or ``A_WEN`` outside the window, but with no access issued they show nothing.
  The same netlist answered every access in the clock and reset simulation, which runs
  without delays, and the synthesized netlist passed this simulation with delays; the cause
  was not found in this run. It was found later in the harness (runs/016-release-1-3.rst):
  its host sampled and drove on the clk port's edges, while the slow-corner tree puts the
  registers' clock 3.4 ns, almost half a period, behind the port.

``signoff run --release`` on the first attempt's databases passed at both levels:
``SIGNOFF PASS cpm_channel_antenna: 31 passed`` and ``SIGNOFF PASS cpm_top_repair: 32
passed``.

Second attempt
==============

The ECO with the first stage's input moved (commit 35b19eb) was started again in the same
working tree with ``make signoff SIGNOFF_ARGS=--record`` at 15:31, to the ECO, views,
sign-off of both levels and the own scripts. Its ECO routed (one diode, 193 touched nets)
and its views were written; the machine was replaced before its sign-off ended, and its
build folder went with it. No figure of it is given here. The ECO of commit 35b19eb was
built again from an empty build folder in run 016.

Stage times
===========

==============================================  =================
Stage (15 cores, the flow at 8 threads)         Wall time
==============================================  =================
repair ECO to the GDS, first attempt            24 min 25 s
views, sign-off, strict readings, own scripts   2 h 47 min
==============================================  =================

Sign-off ran at 4 threads for the partition and 12 for the top, and the whole ``make
signoff`` after the ECO shared the machine with a fresh clone's flow at 8 threads.

A fresh clone of commit 16422ec, started at 12:25 with ``make signoff`` beside these runs,
was stopped at 15:20 once the reset slew miss meant its ECO would change; it had reached
the top's global routing.


Not checked
===========

* The second attempt's routing, sign-off and own scripts (above), and so the figures of the
  layout that release 1.3 will be.
* The single ``make signoff`` from a fresh clone that release 1.3 needs, and ``signoff run
  --release`` on its databases.
* The 11 ps that the worst setup path lost against release 1.2 was not traced.
