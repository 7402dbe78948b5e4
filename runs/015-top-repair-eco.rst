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

The ECO's edit ran to its end on release 1.2's database; its routing, the sign-off of its
configuration and the own scripts on its database had not finished when this record was
written, so no figure of the routed top is given here.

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

Not checked
===========

Not run in this record: the ECO's routing result, sign-off of both levels, the strict
antenna readings, the views of release 1.3, the own scripts on its database and netlist
(among them the playback reset simulation of the routed netlist), the single ``make
signoff`` from a fresh clone and ``signoff run --release``.
