# Brading-CPM

Brading-CPM is the four-channel continuous-phase modulator of a vector signal generator's
baseband, implemented on IHP SG13G2 at 140 MHz. Each channel plays quaternary symbols from
its own playback memory, shapes them with a programmable frequency pulse, integrates the
frequency into a 32-bit phase word and converts it to 14-bit I and Q. Four lanes per
channel give 560 MS/s a channel. The channel partition `cpm_channel` is hardened once and
placed four times on the switched rail VDD_MOD, and the top level `cpm_top` holds the
AXI4-Lite control port, the playback memories and sequencers, the power-state controller,
the isolation clamps and the output registers on VDD_AON.

![cpm_top of release 1.3 (run 016): the four partitions in green on the west, the playback SRAMs in olive and the top's cells in cyan in the logic column](runs/img/016_cpm_top_blocks.png)

**Release 1.3, signed off.** Release 1.3 repairs three faults of release 1.2's top RTL by a
functional ECO on release 1.2's routed top (runs 015 and 016). After `rst_n`, the
power-good synchronizer read 0 for two cycles, which the next On took for a low, so an On
written at once passed WAIT_LOW on a power-good still high from before; the synchronizer
now resets high. A `PWR_CTRL` write of ON and CHAN_RESET that met a loss of power-good was
answered as a channel reset and then started a new On sequence from OFF; the power state
now takes an On only from a write without CHAN_RESET. Asserting `rst_n` forced
`clk_cfg_phase` high and cleared the registers that drive the playback SRAMs at once, so
that an SRAM's enable and write strobe could change between clk edges; those registers now
take `rst_playback_n`, which acts on clk edges two edges after `rst_clk_n`, and the
sequencers a copy of `phase` that `rst_n` does not force (specification, section Reset).
The RTL and testbench changes are patches in eco/, applied after release 1.2's to copies of
rtl/ and tb/. The tests of the three faults fail on release 1.2 and pass on release 1.3's
RTL: the bench tests `reset_pgood`, `chan_reset_loss` and `reset_playback_write`, and the
playback reset simulation of a netlist with delays (`make test-playback-reset`).

One `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 31be40c with an empty
build folder rebuilt releases 1.0 to 1.3 in 4 h 12 min and gave `SIGNOFF PASS
cpm_channel_antenna: 30 passed` and `SIGNOFF PASS cpm_top_repair: 31 passed`, each one full
`signoff run` over the modes func, standby and shift, with every goal of the ECO met (setup
+0.155 ns, hold +0.029 ns, no cell moved, 262 nets rerouted against a bound of 579), and
`signoff run --release` then passed at both levels on the same databases (31 and 32
passed) (run 016, runs/016-release-1-3.rst). Every own script passed in that command but
one: the playback reset simulation, whose host sampled and drove on the clk port's edges
while the port constraints time the control port against the clocks' mean arrival at the
registers (3.4 ns at the slow corner, almost half a period), so it lost its handshakes.
Commits c62c5bf and 39bd56b run the host on those arrivals; they change the harness, its
test cases and the Makefile's test targets, and no input of the layout, and `make test-playback-reset` at commit 39bd56b on the same build, which
rebuilt nothing, passed (1,008 checks) while release 1.2's RTL failed as it must. All the
own scripts of `make signoff` that follow the sign-off (`make signoff-scripts-1.3`) then
ran again on that build at commit eb8777e and passed, with status 0 (17 min). The whole
command has not been run again at a commit with the mended harness. Release 1.3 is commit e01e7be,
which records run 016; against commit 39bd56b it changes only documents and records, and
the layout is that of commit 31be40c's build.

**Release 1.2, built and not signed off.** Release 1.2 (commit 379972b, run 014) is a
functional ECO of the top's clock unit on release 1.1.1's routed top. It samples `rst_n` on
clk alone and releases the clk_cfg domain one clk cycle later from a clk register, so that
every clk_cfg cycle out of reset is two clk periods, gives the clk_cfg gate's enable a net
of its own (worst path +0.074 ns to +2.736 ns), and replaces the repair chains of
`rst_clk_n` and `rst_cfg_n` with planned trees. Its sign-off (signoff/cpm_top_clock_eco.toml)
passed 30 checks and missed two of the ECO's own goals, which signoff/pending lists: setup
+0.163 ns against +0.181 ns, and 1,126 nets rerouted against a bound of 510. Release 1.3 is
built on its database, so release 1.2's ECO stays in the build, and `make signoff-1.2` signs
off its configuration.

**Release 1.1.1, signed off.** Release 1.1.1 stands as it was signed off, and `make signoff-1.1` signs off its configurations. It is release 1.0 with antenna diodes added at
both levels by an ECO on release 1.0's routed databases. The kit's antenna deck with its
diode credit taken out had marked seven gates of release 1.0 over the cumulative ratio of
200: six SRAM inputs, whose own pin metal in the SRAM's LEF the router and sign-off's
antenna check leave out, and one flop's scan input at 200.9. The ECO puts a diode beside
every gate that is over 180 with that metal counted, 22 in the partition and 39 in the
top, and reroutes only their nets (runs/012-antenna-eco.rst). That reading is one of the
project's own checks (`make strict-antenna`), and it marks no gate at either level. The
RTL, constraints and flow of release 1.0 are unchanged, so `make` rebuilds release 1.0's
databases exactly and then runs the ECO on them.

Release 1.1.1 differs from release 1.1 (commit 5cfdf6b, run 012) in one change to the ECO's
script: it makes its diodes in the order of their pins' names, where release 1.1 took the
order of their handles' text, a memory address that changes from run to run. The diodes,
their places and their nets are release 1.1's; their names and the order in which the
router takes their nets are new, and a rebuild now repeats the ECO exactly. One `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit ccf2779 with an empty build folder
rebuilt everything in 2 h 54 min 54 s and gave `SIGNOFF PASS cpm_channel_antenna: 30
passed` and `SIGNOFF PASS cpm_top_antenna: 31 passed`, each one full `signoff run` over the
modes func, standby and shift, with every own script passing, the strict reading included
(run 013, runs/013-one-command-signoff.rst). `signoff run --release` then passed at both
levels on the same databases (31 and 32 passed). Release 1.1.1 is commit 4c4328c, which
records run 013; it changes only documents and records against commit ccf2779, whose build run 013
is.

Release 1.0 (commit 904bd6d, run 011) stands as it was signed off; `make signoff-1.0`
signs off its configurations.

## Targets and results

Figures name the run that made them (runs/runs.rst). Run 012 is the antenna ECO of release 1.1
(runs/012-antenna-eco.rst); run 013 is the one-command build and sign-off of release 1.1.1
(runs/013-one-command-signoff.rst); run 014 is the clock unit's ECO of release 1.2
(runs/014-clock-unit-eco.rst), whose sign-off is open on two goals; run 016 is the
one-command build and sign-off of release 1.3 (runs/016-release-1-3.rst). Timing is
sign-off's, from its own extraction at each corner, unless marked. The table is release
1.3's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock period, slow corner | 7.142 ns | met: cpm_channel +0.061 ns, cpm_top +0.155 ns; flat over both levels +0.085 ns | run 016 |
| hold, every corner | 0 ns at least | met: cpm_channel +0.040 ns, cpm_top +0.029 ns; flat +0.029 ns | run 016 |
| channel rate | 560 MS/s at least | 560.07 MS/s | testbench run `workload` |
| playback read to first sample | 20 cycles at most, fixed | 16, measured at the sequencer's SRAM port; trigger to first sample 21 | `make test-latency` |
| insertion delay from clk, flat | 5.1 ns at most | 3.678 ns slow, 2.391 ns typical, 1.670 ns fast | run 016, `make clock-insertion` |
| clock skew, flat over both levels | 0.6 ns at most | 0.500 ns slow, 0.355 ns typical, 0.287 ns fast | run 016, `make clock-insertion` |
| static IR drop | 2% at 1.25 times the peak workload, 0.8% a level | cpm_channel 0.086%; cpm_top VDD_AON 0.22%, VDD_MOD 0.70%, VSS 0.44% (0.8% a level); the sum of both levels at 1.25 times is 0.98% (VDD_MOD) at most | run 016, `make handoff-reports` |
| slew, capacitance, fanout | the kit's limits | met at both levels | run 016 |
| reset drivers' output slew, slow corner | 0.3 ns at most (release 1.2) | 0.209 ns on `rst_clk_n`, 0.222 ns on `rst_cfg_n`, 0.203 ns on `rst_playback_n` | run 016, `scripts/reset_slew.sh` |
| first clk_cfg cycle out of reset | two clk periods (release 1.2) | two at every release offset and either resolution of the first stage | run 016, `make test-clock-reset` |
| DRC, LVS, antennas | none | none at both levels in sign-off; the top's DRC with the partitions and SRAMs as black boxes | run 016 |
| antennas, strict reading | cumulative ratio 200 | no gate over 200 in the partition alone or in the top with the partitions merged | run 016, `make strict-antenna` |
| outline | 1,110,000 um2 a partition, 6,450,000 um2 the block | 1,104,360 um2; 6,375,870 um2 (2,250 x 2,834 um, aspect ratio 1.26) | run 016 |
| placed cells | about 78,000 (17,000 a partition, 10,000 top) | 149,111 (31,247 a partition, 24,123 top), SRAMs included | run 016 |
| SRAMs | 20 | 20 | run 016 |
| partition utilization at floorplan | 53% | 52.2% | run 002 |
| channels between partitions | 40 um at most | 39.9 um | run 016, floorplan check |
| power at the peak workload | -- | 332.8 mW, typical corner, an estimate without glitch power | run 016 |
| coverage, lines and branches | 90% | cpm_top 99.6% and 99.6% (release 1.3's RTL), cpm_channel 99.5% and 99.5% | run 016 |
| mutants caught | 26 of 30, 14 of 20 in control | cpm_top 26 and 18 (release 1.3's RTL and testbench), cpm_channel 28 and 19 | run 016 |

Own scripts on run 016's final databases and netlists, in the same command, passed: the
strict antenna reading of the partition alone and of the top with the partitions merged,
the floorplan check of both levels, scan shift of all 20 chains (11,720 flops of the top's
netlist with the partitions, 2,187 of the partition's), the power-cycle simulation (33
checks) with its failing cases, flat timing over both levels in all three modes at the slow
and fast corners, clock insertion and skew at three corners, the latency measurement, the
UPF check, the four-state reset simulation (19 checks) and the clock and reset simulation
(354 checks) on the repaired RTL and the routed netlist, and the reset slew script over the
three reset trees. The playback reset simulation failed in that command and passed on the
same build with the mended harness of commit 39bd56b (above). The bad inputs of the strict
antenna reading (release 1.0's partition), scan, power-cycle, flat timing, clock insertion,
latency, UPF, reset slew and playback reset checks failed in the same run; those of the
floorplan check, the reset simulation and the playback reset harness fail in CI.

## Open items

Release 1.3's one `make signoff` (run 016, at commit 31be40c) ended with status 2, since
its playback reset simulation failed for the harness fault described above; the mended
harness passed on the same build in a call of its own at commit 39bd56b, and so did every
own script after the sign-off at commit eb8777e. The whole command, about four hours, has
not been run again at a commit with the mended harness. The playback reset simulation runs at the slow
corner only.

Release 1.2's sign-off stays open on two of its ECO's own goals (signoff/pending, run 014),
each after its first attempt:

* Setup: +0.163 ns against the goal of +0.181 ns. The worst path, `u_power/power_on` to
  `u_slice1/u_out/dac_q[39]`, is release 1.1.1's own and unchanged in logic. It lost 17.5 ps
  to the router's rewiring of neighbouring nets and of its capture clock's branch.
* Nets rerouted: 1,126 against the bound of 510. The bound counted the 444 nets whose pins
  the ECO changes, and the router rewired 682 neighbours as it routed them.

Known weaknesses, not failures:

* The registers on `rst_playback_n` keep running for two clk edges after `rst_n` falls,
  while the registers that feed some of them (the power state, the trigger, the partitions'
  symbol requests, the slave's state) are cleared at once. Such a register can go
  metastable at the first of those edges, like a synchronizer's first stage. Only reads and
  a write with its own held address and data can follow, so the SRAM word stays old or
  new. The sign-off command does not judge reset-domain crossings, and the playback reset
  simulation models no metastability.
* `playback_stage1` and `playback_stage2` have no reset, so with clk stopped at power-up the
  playback registers take their reset only once clk runs with `rst_n` low.
* The playback reset simulation takes its timing window from the same run's reset-free
  accesses, plus 0.25 ns each side, so a change that rst_n causes inside that window is not
  told apart. It checks `A_MEN` and `A_WEN`; changes of `A_REN` are listed, not judged.
  Icarus reads no timing checks, and it reads an escaped '.' in the SDF as a hierarchy
  separator, so the harness renames such a '.' to '_' in its copies of the netlist and SDF.
  Its host samples and drives on the clk port delayed by the mean arrival of clk_cfg at its
  registers, as the port constraints assume, at one corner (slow): a netlist whose outputs
  are valid only in another frame is not tried.
* The bench test `reset_pgood` asserts `rst_n` from ON only, not from WAIT_LOW, RAMP or
  RESET, and `chan_reset_loss` does not check that a channel reset answered first ran.
  `reset_playback_write` predicts the response edge of an interrupted write from reset-free
  writes, and runs in zero-delay simulation.
* The worst path of release 1.2 runs through release 1.0's repair chain of
  `u_power/power_on`'s fanout to the output registers of `u_slice1`.
* The reset trees' wire estimate of 0.2 fF/um was not calibrated against the extraction.
  Their worst slews came out at 0.21 and 0.22 ns against the planned 0.22 ns.
* The top's port constraints, which are release 1.0's and unchanged, still say in a
  comment that `rst_n` is released through a synchronizer in each clock.
* Four address inputs of the control port (`cfg_araddr[1:0]`, `cfg_awaddr[1:0]`) drive
  nothing, so the top's LEF gives them no gate area.
* The top's DRC treats the partitions and the SRAMs as black boxes (each partition passes
  DRC on its own), and the deck's density rules are not run, since the block carries no
  metal fill; density is checked at chip level after fill.
* The router and sign-off's antenna check count only routed wires, so neither sees the
  metal inside a macro pin; the strict reading and the ECO's own ratio cover it. The ECO's
  ratio adds a pin's whole LEF metal up to each layer, which overstates a gate that joins
  above Metal2, so a few diodes stand where the strict reading would need none.
* The partition's inputs have no antenna figures in its LEF, so the command does not judge
  the wires that cross a partition's edge; the top puts a diode beside each of them
  (1,308), and the strict reading of the merged top judges them.
* The top routes signals on TopMetal2 and release 1.0's second ECO round takes them off
  again (three nets), because the router does not know the kit's wide-metal spacing there
  (TM2.bR). Limiting the top's routing to TopMetal1 from the start needs a run of its own.
  The antenna ECO routes its nets on Metal2 to TopMetal1 only.
* The ECO rounds of release 1.0 time their repairs on sign-off's extraction of the previous
  routing, so a net that a round splits keeps the whole net's parasitics until the next
  round; this is why the top runs two rounds. The partition runs one, and its sign-off
  passed.
* `signoff run --release` leaves the kit's extra DRC rules out at both levels (a release of
  over 10,000 cells: 590 rules); the `--record` run of the same databases ran all 862 and
  passed.
* The command's testbench may not look inside the design, so three mutants of the top's
  input gating survive its mutant run (12, 14 and 110 on release 1.3's RTL; 11, 13 and 109
  on release 1.0's); the power-cycle simulation catches all three on copies of release
  1.0's RTL (`tests/cases/power_cycle_mutants.sh`). Mutants 16 and 94 of release 1.3's run
  change nothing at the ports: a table address that is read only with a table write, and
  `finite` loaded from `SEQ_LOOPS` in every cycle, which no write can change while the
  channel is busy. Mutant 3, a constant bit of the drain count in `u_chan0`, also
  survives and has not been worked through.
* When `rst_n` falls in the high phase of `clk`, the partition clocks stay high until
  `clk` falls, 2.6 ns after `rail_mod_en`, because the clock gates latch their enable; the
  power-cycle simulation asserts `rst_n` in the low phase.

## RTL freeze

The RTL is frozen at commit f95822c, the last change to rtl/, which ended the top's scan
chains at gates enabled by scan_mode. After it, an RTL change needs a reason from a
report, a review or a failing test. Runs 005 to 013 called for none: their misses are in
the layout and its flow. Release 1.2's change, the reset release of the clk_cfg domain
(design review RC1), and release 1.3's repairs (P1 to P3) are patches in eco/, so rtl/
stays release 1.0's and 1.1.1's.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, number formats, latency, power states, clocks, floorplan and budgets |
| doc/interface.rst | ports, partition pins, register map, responses, ordering and resets |
| doc/design_review.rst | review findings and the tests or runs that cover them |
| doc/integration.rst | what the chip must provide, and the hand-off views |
| doc/power_intent.rst | the UPF, its domains and isolation, and the tools that read it |
| runs/runs.rst | the table of flow runs and their records |

## Building

`make` builds both levels of release 1.0 from the committed files to GDS, with ECO rounds
against sign-off's extraction (one on the partition, two on the top), then the antenna ECO
of release 1.1 on each level's routed database (flow variant `antenna`), and writes the
hand-off views of release 1.1 (GDS, LEF, Liberty for each corner, netlist, SPEF and an SDC
for each mode) to `build/cpm_top/views_antenna`, the partition's to
`build/cpm_channel/views_antenna`. Release 1.0's views stay in `build/*/views`, since the
top's flow reads the partition's. A stage runs again only when the content of what it reads
changes.

`make handoff-1.2` then applies release 1.2's patches in eco/ to copies of rtl/ and tb/ in
`build/clock_eco`, synthesizes the copy as the ECO's reference netlist, runs the clock
unit's ECO on release 1.1.1's routed top (flow variant `clock_eco`) and writes release
1.2's views to `build/cpm_top/views_clock_eco`, whose LEF gains each pin's antenna figures
from the layout (`scripts/lef_antenna.tcl`). `make handoff-1.3` does the same for release
1.3 in `build/repair`, with release 1.3's patches applied after release 1.2's: it reads the
registers that the repaired RTL puts on `rst_playback_n` from its synthesized netlist
(`scripts/reset_loads.py`), runs the repair ECO on release 1.2's routed top (flow variant
`repair`) and writes the views to `build/cpm_top/views_repair`. Every ECO of the chain is
still needed by release 1.3's layout, so none is left out of the build.

`make signoff` signs off release 1.3: the partition's configuration of release 1.1.1, the
top's signoff/cpm_top_repair.toml, the strict antenna readings, and the own scripts below on
the ECO's database and netlist, with the clock and reset simulation (`make
test-clock-reset`), the reset slew script over the three reset trees
(`scripts/reset_slew.sh`) and the playback reset simulation (`make test-playback-reset`)
added, each with an earlier release as its failing case. `make signoff-1.2` signs off
release 1.2's configuration in the same way.

`make signoff-1.1` runs `signoff run` with release 1.1.1's configurations
(signoff/cpm_channel_antenna.toml and signoff/cpm_top_antenna.toml), the strict antenna
reading of the partition alone and of the top with the partitions merged, with its failing
case on release 1.0's partition (`make strict-antenna`), and the project's own scripts on
the final databases: the floorplan check, the scan shift simulation of every chain at both
levels (`make test-scan`), the power-cycle simulation of both levels' netlists (`make
test-power-cycle`), flat timing and the clock insertion and skew over both levels at three
corners (`make flat-timing`, `make clock-insertion`), the latency measurement (`make
test-latency`), the UPF check (`make check-upf`) and the four-state reset simulation. The
partition's ECO and sign-off run beside the top's flow, and the strict readings beside the
sign-off runs. Run 013, one `make signoff` from an empty build folder, took 2 h 54 min 54 s on this
machine (15 cores), and runs/013-one-command-signoff.rst gives each stage's time. `signoff
run --release` takes another 12 minutes for each level. `make signoff-1.0` signs off release 1.0's configurations on its
databases. `make handoff-reports` writes the pin table, the drop map and tap currents of
each rail, and the drop of both levels against the block's 2% (build/handoff_reports);
`make stage-times` prints each flow step's wall time.

## Tests

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels (the top on
release 1.3's patched RTL and testbench), `signoff run --early` on both levels, the flow of
cpm_channel through global placement with its constraint and supply checks, the floorplan
check on the placed partition, the four-state reset simulation of the top with its failing
case, and the clock and reset simulation of release 1.3's RTL with release 1.1.1's RTL as
its failing case. It takes about 20 minutes.

## Tools

| Tool | Use |
|---|---|
| signoff | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (OpenROAD, Yosys with read_slang) | synthesis and layout, in `$FLOW_HOME` |
| OpenSTA (sta) | flat timing and clock insertion over both levels |
| IHP SG13G2 PDK | cells, SRAM macros and decks, in `$PDK_ROOT/ihp-sg13g2` |
| Verilator 5 | the testbench (through signoff), the power-cycle simulation's reference model |
| Icarus Verilog 13 | the four-state reset, scan shift, power-cycle, latency, clock and reset, and playback reset simulations |
| KLayout | layout pictures, the strict antenna deck |
| Python 3, GNU make, ImageMagick | generators, the build and the pictures |
