# Brading-CPM

Brading-CPM is the four-channel continuous-phase modulator of a vector signal generator's
baseband, implemented on IHP SG13G2 at 140 MHz. Each channel plays quaternary symbols from
its own playback memory, shapes them with a programmable frequency pulse, integrates the
frequency into a 32-bit phase word and converts it to 14-bit I and Q. Four lanes per
channel give 560 MS/s a channel. The channel partition `cpm_channel` is hardened once and
placed four times on the switched rail VDD_MOD, and the top level `cpm_top` holds the
AXI4-Lite control port, the playback memories and sequencers, the power-state controller,
the isolation clamps and the output registers on VDD_AON.

![cpm_channel routed (run 003)](runs/img/cpm_channel_final.png)

The design is **not signed off**, and no `signoff run` of a whole level has been made yet.
Both levels are synthesized at full size and placed on their floorplans. The partition
has been through scan stitching, its clock tree and routing to a GDS (run 003), and the
top is placed against the partition's abstract (run 004). The top's clock tree and
routing, the partition's views from its routed database, and the full sign-off come next.

## Targets and results

Figures name the run that made them (runs/runs.rst). Timing is at the slow corner in mode
func, at placement with ideal clocks, and is an estimate until the clock tree and
extraction.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock period, slow corner | 7.142 ns | cpm_channel: setup +0.209 ns, extracted by the flow; cpm_top: +0.197 ns at placement, ideal clocks (estimate) | runs 003, 004 |
| hold, fast corner | 0 ns at least | cpm_channel +0.012 ns, extracted by the flow (estimate until sign-off extraction); cpm_top not yet | run 003 |
| channel rate | 560 MS/s at least | 560.07 MS/s | testbench run `workload` |
| playback read to first sample | 20 cycles at most, fixed | 16 by the pipeline; trigger to first sample 21 cycles, asserted on every start | testbench runs `sequencer`, `trigger` |
| insertion delay from clk | 5.1 ns at most (1.8 ns budget inside a partition) | partition only: 1.755 ns max, slow, extracted | run 003 |
| clock skew, flat | 0.6 ns at most | partition only: 0.322 ns, slow, extracted | run 003 |
| placed cells | about 78,000 (17,000 a partition, 10,000 top) | 145,282 (31,198 a partition routed, 20,490 top placed) | runs 003, 004 |
| SRAMs | 20 | 20 | run 002 |
| partition utilization at floorplan | 53% | 52.2% | run 002 |
| aspect ratio of the block | 1.3 at most | 1.26 (2,250 x 2,831 um) | run 002 |
| channels between partitions | 40 um at most | 39.9 um | run 002 |
| mutants caught | 26 of 30, 14 of 20 in control | cpm_channel passes; cpm_top 25 of 30 (open, see below) and 15 of 20 | CI |
| IR drop, DRC, LVS, antennas at sign-off | per the specification | not run yet | |

## Open items

* cpm_top's mutants: 25 of 30 caught against a bar of 26. The survivors change only
  what an unpowered or idle partition sees, or nothing that the ports show in simulation
  (signoff/pending).
* The design is over its planned size: 145,282 cells against about 78,000 (runs 002 to
  004). It is reported as it stands, not padded or cut.
* The partition's lane SRAM pins have 10 slew and 14 capacitance violations, because the
  read registers are not yet placed at the DOUT pins (run 003).
* The top's clock tree, routing, supply taps and IR drop, the scan shift simulation, flat
  timing, the power-cycle netlist simulation and the full `signoff run` at both levels.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, number formats, latency, power states, clocks, floorplan and budgets |
| doc/interface.rst | ports, partition pins, register map, responses, ordering and resets |
| doc/design_review.rst | review findings and the tests or runs that cover them |
| runs/runs.rst | the table of flow runs and their records |

## Tests

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, `signoff run
--early` on both levels, the flow of cpm_channel through global placement with its
constraint and supply checks, the floorplan check on the placed partition, and the
four-state reset simulation of the top with its failing case.

## Tools

| Tool | Use |
|---|---|
| signoff | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (OpenROAD, Yosys with read_slang) | synthesis and layout, in `$FLOW_HOME` |
| IHP SG13G2 PDK | cells, SRAM macros and decks, in `$PDK_ROOT/ihp-sg13g2` |
| Verilator 5 | the testbench (through signoff) |
| Icarus Verilog 13 | the four-state reset simulation |
| KLayout | layout pictures |
| Python 3, GNU make | generators and the build |
