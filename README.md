# Brading-CPM

Brading-CPM is the four-channel continuous-phase modulator of a vector signal generator's
baseband, implemented on IHP SG13G2 at 140 MHz. Each channel plays quaternary symbols from
its own playback memory, shapes them with a programmable frequency pulse, integrates the
frequency into a 32-bit phase word and converts it to 14-bit I and Q. Four lanes per
channel give 560 MS/s a channel. The channel partition `cpm_channel` is hardened once and
placed four times on the switched rail VDD_MOD, and the top level `cpm_top` holds the
AXI4-Lite control port, the playback memories and sequencers, the power-state controller,
the isolation clamps and the output registers on VDD_AON.

![cpm_top after its ECO (run 011): the four partitions in green on the west, the playback SRAMs in olive and the top's cells in cyan in the logic column](runs/img/011_cpm_top_blocks.png)

**Release 1.0, signed off.** One `make signoff` in a fresh clone of commit 7df3280 with an
empty build folder (run 011, 3 h 52 min on this machine) built both levels from the
committed files and gave `SIGNOFF PASS cpm_channel: 29 passed` and `SIGNOFF PASS cpm_top:
30 passed`, each in one full `signoff run` over the modes func, standby and shift, and every
own script passed. `signoff run --release` then passed at both levels on that run's
databases (30 and 31 checks). Release 1.0 is commit 904bd6d, which records run 011
(its figures in runs/signoff.csv, its record runs/011-clean-signoff.rst); it changes only
documents and records against 7df3280, so its build is run 011's. The figures below are
run 011's unless another run is named.

## Targets and results

Figures name the run that made them (runs/runs.rst). Run 011 is one `make signoff` in a
fresh clone (runs/011-clean-signoff.rst). Timing is sign-off's, from its own extraction at
each corner, unless marked.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock period, slow corner | 7.142 ns | met: cpm_channel +0.061 ns, cpm_top +0.081 ns; flat over both levels +0.081 ns | run 011 |
| hold, every corner | 0 ns at least | met: cpm_channel +0.041 ns, cpm_top +0.032 ns; flat +0.032 ns | run 011 |
| channel rate | 560 MS/s at least | 560.07 MS/s | testbench run `workload` |
| playback read to first sample | 20 cycles at most, fixed | 16, measured at the sequencer's SRAM port; trigger to first sample 21 | `make test-latency` |
| insertion delay from clk, flat | 5.1 ns at most | 3.677 ns slow, 1.668 ns fast | run 011, `make clock-insertion` |
| clock skew, flat over both levels | 0.6 ns at most | 0.499 ns slow, 0.289 ns fast | run 011, `make clock-insertion` |
| static IR drop | 2% at 1.25 times the peak workload, 0.8% a level | cpm_channel 0.086%; cpm_top VDD_AON 0.22%, VDD_MOD 0.70%, VSS 0.44% (0.8% a level); the sum of both levels at 1.25 times is 0.98% (VDD_MOD) at most | run 011 |
| slew, capacitance, fanout | the kit's limits | met at both levels | run 011 |
| DRC, LVS, antennas | none | none at both levels in sign-off; the top's DRC with the partitions and SRAMs as black boxes; a stricter antenna reading outside sign-off is open (Open items) | run 011 |
| outline | 1,110,000 um2 a partition, 6,450,000 um2 the block | 1,104,360 um2; 6,375,870 um2 (2,250 x 2,834 um, aspect ratio 1.26) | run 011 |
| placed cells | about 78,000 (17,000 a partition, 10,000 top) | 148,976 (31,225 a partition, 24,076 top), SRAMs included | run 011 |
| SRAMs | 20 | 20 | run 011 |
| partition utilization at floorplan | 53% | 52.2% | run 002 |
| channels between partitions | 40 um at most | 39.9 um | run 011, floorplan check |
| power at the peak workload | -- | 332.7 mW (VDD_MOD 292.0 mW, VDD_AON 40.2 mW), typical corner, an estimate without glitch power | run 011 |
| coverage, lines and branches | 90% | cpm_top 99.5% and 99.4%, cpm_channel 99.5% and 99.5% | CI |
| mutants caught | 26 of 30, 14 of 20 in control | cpm_top 26 and 18, cpm_channel 28 and 19 | CI |

Own scripts on run 011's final databases, all passed: the floorplan check of both levels,
scan shift of all 20 chains (11,718 flops of the top's netlist with the partitions, 2,187
of the partition's), the power-cycle simulation of both netlists (33 checks) with its
failing cases, flat timing over both levels in all three modes at the slow and fast
corners, clock insertion and skew, the latency measurement, the UPF check and the
four-state reset simulation (19 checks). The bad inputs of the scan, power-cycle, flat
timing, clock insertion, latency and UPF checks failed in the same run; those of the
floorplan check and the reset simulation fail in CI.

## Open items

Nothing that sign-off or the project's scripts judge is open; signoff/pending is empty.
One finding of a check outside them is open:

* The kit's antenna deck with its diode credit taken out (the stricter reading, run once by
  hand on run 011's GDS with the partitions merged, 18 minutes; not part of `make`) marks
  seven gates over the cumulative ratio of 200 (rule Ant.b): three in the top's column at
  200.9 to 204.5 and four inside the partition, in each of its four instances, at 203.8,
  206.2, 219.5 and 262.5. Six of the seven lie inside the kit's SRAM macros; the same
  reading of the bare macros marks nothing, so the routing to their pins tips them over.
  The router and sign-off judge those pins by the gate area of the SRAM's LEF, and sign-off's
  antenna check passes at both levels. The gate at 262.5, on Metal1 to Metal4 inside
  `g_lane[1]`'s SRAM at (1203.1, 586.3) in the partition, is beyond the 220 that this
  reading lets stand; it needs a diode at the pin whose net reaches it, found by tracing
  the gate in the merged GDS, and a new run of both levels.

Known weaknesses, not failures:

* The top's DRC treats the partitions and the SRAMs as black boxes (each partition passes
  DRC on its own), and the deck's density rules are not run, since the block carries no
  metal fill; density is checked at chip level after fill.
* The partition's inputs have no antenna figures in its LEF, so the command does not judge
  the wires that cross a partition's edge; the top puts a diode beside each of them
  (1,308 in run 011).
* The top routes signals on TopMetal2 and the second ECO round takes them off again (three
  nets in run 011), because the router does not know the kit's wide-metal spacing there
  (TM2.bR). Limiting the top's routing to TopMetal1 from the start needs a run of its own.
* The ECO rounds time their repairs on sign-off's extraction of the previous routing, so a
  net that a round splits keeps the whole net's parasitics until the next round; this is
  why the top runs two rounds. The partition runs one, and its sign-off passed.
* `signoff run --release` left the kit's extra DRC rules out at both levels (a release of
  over 10,000 cells: 590 rules); the `--record` run of the same databases ran all 862 and
  passed.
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
report, a review or a failing test. Runs 005 to 011 called for none: their misses are in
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

`make` builds both levels from the committed files to GDS, with ECO rounds against
sign-off's extraction (one on the partition, two on the top), and writes the hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF and an SDC for each mode) to
`build/cpm_top/views`. A stage runs again only when the content of what it reads changes. `make signoff` then runs `signoff
run` on both levels and the project's own scripts on the final databases: the floorplan
check, the scan shift simulation of every chain at both levels (`make test-scan`), the
power-cycle simulation of both levels' netlists (`make test-power-cycle`), flat timing and
the clock insertion and skew over both levels (`make flat-timing`, `make clock-insertion`),
the latency measurement (`make test-latency`), the UPF check (`make check-upf`) and the
four-state reset simulation. The partition's sign-off runs beside the top's flow. Run 011, a
clean `make signoff SIGNOFF_ARGS=--record` at 8 threads for the flow, 4 for the
partition's sign-off and 12 for the top's, took 3 h 52 min on this machine (15 cores);
runs/runs.rst gives each stage's time. `signoff run --release` takes another 11 minutes for
the partition and 15 for the top. `make handoff-reports` then writes the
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
