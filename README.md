# Brading-CPM

Brading-CPM is the four-channel continuous-phase modulator of a vector signal generator's
baseband, implemented on IHP SG13G2 at 140 MHz. Each channel plays quaternary symbols from
its own playback memory, shapes them with a programmable frequency pulse, integrates the
frequency into a 32-bit phase word and converts it to 14-bit I and Q. Four lanes per
channel give 560 MS/s a channel. The channel partition `cpm_channel` is hardened once and
placed four times on the switched rail VDD_MOD, and the top level `cpm_top` holds the
AXI4-Lite control port, the playback memories and sequencers, the power-state controller,
the isolation clamps and the output registers on VDD_AON.

![cpm_top after its ECO (run 010): the four partitions in green on the west, the playback SRAMs in olive and the top's cells in cyan in the logic column](runs/img/cpm_top_blocks.png)

The block is **not signed off**. `cpm_channel` gives SIGNOFF PASS at the peak workload
(run 009). `cpm_top` (run 010) meets setup and hold at every corner in every mode, LVS,
DRC, antennas, equivalence, crossings and the rest of the command's checks, and is open on
two: the static drop on VDD_MOD and VSS at the peak workload, and one pin over its
capacitance limit. The figures below come from the layout of commit d7d9883, built and
signed off piecewise in one working tree; a clean `make signoff` of that commit has not
been run, so release 1.0 is not made.

## Targets and results

Figures name the run that made them (runs/runs.rst). Timing is sign-off's, from its own
extraction at each corner, unless marked.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock period, slow corner | 7.142 ns | met: cpm_channel +0.061 ns, cpm_top +0.150 ns; flat over both levels +0.084 ns | runs 009, 010 |
| hold, every corner | 0 ns at least | met: cpm_channel +0.041 ns, cpm_top +0.040 ns; flat +0.035 ns | runs 009, 010 |
| channel rate | 560 MS/s at least | 560.07 MS/s | testbench run `workload` |
| playback read to first sample | 20 cycles at most, fixed | 16, measured at the sequencer's SRAM port; trigger to first sample 21 | `make test-latency` |
| insertion delay from clk, flat | 5.1 ns at most | 4.189 ns at the slow corner, 1.864 ns at the fast corner | run 010, `make clock-insertion` |
| clock skew, flat over both levels | 0.6 ns at most | 0.482 ns at the slow corner, 0.250 ns at the fast corner | run 010, `make clock-insertion` |
| static IR drop | 2% at 1.25 times the peak workload, 0.8% a level | cpm_channel 0.086%; cpm_top VDD_AON 0.25%, VDD_MOD 0.93% and VSS 1.33% (open); the sum of both levels at 1.25 times is 1.73% at most | runs 009, 010 |
| slew, capacitance, fanout | the kit's limits | cpm_channel met; cpm_top one pin over its capacitance limit, 301.2 fF against 300 fF (open) | runs 009, 010 |
| DRC, LVS, antennas | none | cpm_channel none; cpm_top DRC clean in the same run (partitions and SRAMs as black boxes), LVS clean, no antenna net | runs 009, 010 |
| outline | 1,110,000 um2 a partition, 6,450,000 um2 the block | 1,104,360 um2; 6,375,870 um2 (2,250 x 2,834 um, aspect ratio 1.26) | runs 009, 010 |
| placed cells | about 78,000 (17,000 a partition, 10,000 top) | 149,105 (31,225 a partition, 24,205 top), SRAMs included | runs 009, 010 |
| SRAMs | 20 | 20 | run 010 |
| partition utilization at floorplan | 53% | 52.2% | run 002 |
| channels between partitions | 40 um at most | 39.9 um | run 010, floorplan check |
| power at the peak workload | -- | 333.3 mW (VDD_MOD 292 mW, VDD_AON 40.8 mW), typical corner | run 010 |
| coverage, lines and branches | 90% | cpm_top 99.5% and 99.4%, cpm_channel 99.5% and 99.5% | CI |
| mutants caught | 26 of 30, 14 of 20 in control | cpm_top 26 and 18, cpm_channel 28 and 19 | CI |

The project's own scripts pass on the final netlists of runs 009 and 010: flat timing,
clock insertion and skew, the scan shift of all 20 chains, the power-cycle simulation of
both levels' netlists (run 010's top with run 009's partition in each of its four
partitions) with its five failing cases, the latency measurement, the floorplan check of
both levels, the UPF check and the four-state reset simulation.

## Open items

Each stands in signoff/pending with its figure.

* cpm_top static drop at the peak workload (333.3 mW): VSS 1.33% and VDD_MOD 0.93%
  against the top's 0.8%. The TopMetal2 straps were sized for the workload run's mean
  power, a third of the peak; the drop lies in those straps between the taps and the
  partitions, and wider straps come next.
* cpm_top capacitance: the flow's port buffer of `cfg_irq` stands beside its driver, 767 um
  from the port, and sees 301.2 fF against 300 fF. The next run places every port buffer at
  its port.

Known weaknesses, not failures:

* The top's DRC treats the partitions and the SRAMs as black boxes (each partition passes
  DRC on its own), and the deck's density rules are not run, since the block carries no
  metal fill; density is checked at chip level after fill.
* The partition's inputs have no antenna figures in its LEF, so the command does not judge
  the wires that cross a partition's edge; the top puts a diode beside each of them.
  The kit's antenna deck with its diode credit taken out, run once by hand on the top's
  final GDS (run 010, partitions flat), marks five gates, four inside `u_chan0` and one in
  the column, at ratios up to 190; it is not part of `make` and was not analysed further.
* The clock balancing overshoots by up to half a pad in each step and the next step chases
  it, so the partitions' clock pins are at 2.59 to 2.62 ns from `clk`, over the plan's
  2.5 ns for that segment (the total is within its 4.3 ns).
* The command's testbench may not look inside the design, so three mutants of the top's
  input gating (11, 13 and 109) survive its mutant run; the power-cycle simulation catches
  all three on copies of the RTL (`tests/cases/power_cycle_mutants.sh`). Mutants 3, 15 and
  104 of the top change nothing at its ports: a clock gate held open on idle lanes, a
  table address that is read only with a table write, and a playback read that cannot meet
  a waiting bank.
* When `rst_n` falls in the high phase of `clk`, the partition clocks stay high until
  `clk` falls, 2.6 ns after `rail_mod_en`, because the clock gates latch their enable; the
  power-cycle simulation asserts `rst_n` in the low phase.

## RTL freeze

The RTL is frozen at commit f95822c, the last change to rtl/, which ended the top's scan
chains at gates enabled by scan_mode. After it, an RTL change needs a reason from a
report, a review or a failing test. Runs 005 to 010 called for none: their misses are in
the layout and its flow.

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

`make` builds both levels from the committed files to GDS, with an ECO round on each
against sign-off's extraction, and writes the hand-off views (GDS, LEF, Liberty for each
corner, netlist, SPEF and an SDC for each mode) to `build/cpm_top/views`. A stage runs
again only when the content of what it reads changes. `make signoff` then runs `signoff
run` on both levels and the project's own scripts on the final databases: the floorplan
check, the scan shift simulation of every chain at both levels (`make test-scan`), the
power-cycle simulation of both levels' netlists (`make test-power-cycle`), flat timing and
the clock insertion and skew over both levels (`make flat-timing`, `make clock-insertion`),
the latency measurement (`make test-latency`), the UPF check (`make check-upf`) and the
four-state reset simulation. The partition's sign-off runs beside the top's flow. From the
stage times of runs 009 and 010 (runs/runs.rst) a clean run takes about four and a half
hours on this machine, at 8 threads for the flow. `make handoff-reports` then writes the
pin table, the drop map and tap currents of each rail, and the drop of both levels against
the block's 2% (build/handoff_reports); `make stage-times` prints each flow step's wall
time.

## Tests

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff
run --early` on both levels, the flow of cpm_channel through global placement with its
constraint and supply checks, the floorplan check on the placed partition, and the
four-state reset simulation of the top with its failing case. It takes about 20 minutes.

## Tools

| Tool | Use |
|---|---|
| signoff | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (OpenROAD, Yosys with read_slang) | synthesis and layout, in `$FLOW_HOME` |
| OpenSTA (sta) | flat timing and clock insertion over both levels |
| IHP SG13G2 PDK | cells, SRAM macros and decks, in `$PDK_ROOT/ihp-sg13g2` |
| Verilator 5 | the testbench (through signoff), the power-cycle simulation's reference model |
| Icarus Verilog 13 | the four-state reset, scan shift, power-cycle and latency simulations |
| KLayout | layout pictures, the strict antenna deck |
| Python 3, GNU make, ImageMagick | generators, the build and the pictures |
