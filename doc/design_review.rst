=============
Design review
=============

The plan was reviewed against the requirements before design work, by three reviews that
each read the whole design for one kind of failure: ordinary operation; limits, errors and
mode changes; and budgets. A second review of the plan added cases S1 to S5. Every finding
below was worked through a concrete case, and the plan was changed as stated. The last
column names the test or run that covers the case. Bench runs are runs of the top-level
testbench (``+test=NAME``).

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - At ratio 2 (step ``2^31``), h = 1/2 and a one-symbol pulse, a group holds two
       boundaries. Lanes 1 and 2 need ``R_n`` and lane 3 and the loop need ``R_(n+1)``.
       With one boundary phase per cycle two lanes are off by ``w x 90`` degrees in every
       cycle of the peak workload.
     - serious
     - ``R_n`` and ``R_(n+1)`` are formed in every cycle outside the loop, and each lane
       takes the base of the last boundary at or before it.
     - bench ``pulses`` (ratio 2, pulse lengths 1 and 4, bit-exact) and ``workload``
   * - DR2
     - Start 8, length 16: at the wrap word 0 is never read again, so symbol 24 plays in
       place of symbol 8. Start 0, length 17 at ratio 2: one cycle needs symbols 16 and 0,
       two reads of a single-port SRAM.
     - serious
     - The sequencer holds the start word from ARM for every start and wrap, and reads any
       other word when a request first needs it, so a cycle needs at most one read.
     - bench ``sequencer`` (unaligned starts, lengths 1, 2, 17 and 49, markers)
   * - DR3
     - The On sequence reset the partitions with their clocks stopped. No flop was reset,
       and the clamps opened on unknowns that reached the always-on dac registers.
     - serious
     - Clocks start with ``srst`` high and the clamps closed, ``srst`` is held 32 cycles,
       and the clamps open after it falls. Samples are zero while not valid, and the lane
       SRAMs are read only while running.
     - power-cycle netlist simulation of the routed top with VDD_MOD outputs forced
       unknown (``make test-power-cycle``, runs 007, 008 and 010), then of both levels'
       netlists (runs 010 and 011) on cells that lose
       state and outputs with VDD_MOD: all 2,188 flops and latches of each partition
       unknown after each of the three power losses, every partition output unknown while
       the rail is off, 254 sample groups bit-exact after the reload; bench ``power``
   * - DR4
     - A channel armed for the trigger survived standby. A trigger during standby or the On
       sequence started it on an unloaded table, and the reload then ended with SLVERR.
     - serious
     - The Off sequence stops and disarms every channel, and ARM is refused outside ON, so
       ``trig_in`` has nothing to start.
     - bench ``power`` (``trig_in`` during standby and during the On sequence)
   * - DR5
     - With one register file at the south end about 680 settings wires run north past
       channel 0's playback SRAM, which blocks Metal1 to Metal4 and leaves about 600
       tracks.
     - serious
     - Each channel has its own register bank in its slice of the column, fed by one
       registered bus of about 80 wires.
     - global route of cpm_top without overflow (runs 006, 007 and 010)
   * - DR6
     - Loss of power-good isolated late, 14 to 21 ns after the pin fell, while a failing
       partition could still drive symbol requests and samples.
     - moderate
     - The channels stop and ``dac_valid`` clears together with isolation, within four
       cycles of the pin falling, and PGOOD_LOST is raised. Samples and position from the
       fall on are lost, as the specification states.
     - bench ``power`` (power-good dropped in mid-traffic and in RESET)
   * - DR7
     - The register behind ``rail_mod_en`` lay on a scan chain, so shifting toggled the
       board's load switch and collapsed VDD_MOD.
     - moderate
     - ``scan_mode`` holds ``rail_mod_en`` high, and ``rst_n`` is asserted after a scan
       session.
     - scan shift simulation of the routed netlists, which checks ``rail_mod_en`` in every
       shift cycle (``make test-scan``, runs 007, 008 and 010); bench ``resets`` (a scan session
       in standby holds ``rail_mod_en`` high)
   * - DR8
     - The partition had no standby mode, but sign-off asks for every mode at both levels.
     - moderate
     - The partition's standby mode times the wake-up state: rail on, clock running,
       ``srst`` high.
     - ``signoff run`` of cpm_channel in mode standby (runs 005 and 009, SIGNOFF PASS)
   * - DR9
     - A deliberate 0.8 ns early SRAM clock broke the 0.6 ns skew limit and at the fast
       corner did not cover the 0.4 ns SRAM input hold time.
     - moderate
     - No deliberate skew. Skew counts every register and SRAM clock pin, and hold buffers
       on the SRAM inputs are budgeted at the fast corner.
     - flat skew script (``make clock-insertion``: 0.499 ns at the slow corner in run 011)
       and hold at the fast corner in sign-off (met at both levels, run 011)
   * - DR10
     - Three lanes give 420 MS/s against the goal of 560.
     - moderate
     - The rate is ``LANES x 140`` MS/s, and the goal of 560 MS/s holds for four lanes.
     - bench ``workload`` (``channel_msps``)
   * - DR11
     - The partition (1,660 x 620 um) is 2.68:1, which breaks 1.3:1 if the rule applies to
       partitions.
     - none
     - No change. The rule applies to the block's outline, the die of cpm_top, like the
       edge and layer rules beside it.
     - floorplan check on cpm_top's die
   * - S1
     - With VDD_MOD off, the static settings and ``srst`` still drove partition inputs high.
       The kit's antenna cells have a diode to the cell's VDD, so each high input
       back-powered the switched rail to about 0.5 V.
     - serious
     - Every partition input, the settings, ``srst``, the clock and scan included, is held
       low on the always-on side while the rail is off, and released after power-good
       with ``srst`` high before the clock starts.
     - power-cycle simulation, which checks every partition input on any change while the
       rail is off, with all-ones settings before a power-off (``make test-power-cycle``,
       runs 010 and 011), and catches the mutants 11, 13 and 109 of the input gating on copies of
       the RTL (``tests/cases/power_cycle_mutants.sh``); bench ``power``
   * - S2
     - A two-symbol endless loop across a word boundary (start 15, length 2, ratio 2)
       either reread word 1 in every cycle and blocked the control port, or never played
       a host write to word 1.
     - moderate
     - A wrap keeps the current word, so the loop reads nothing after its first pass, and
       host writes to a busy channel's playback memory are refused.
     - bench ``sequencer`` (that loop with host reads of the same memory)
   * - S3
     - The partition had no start signal, so the symbol timing and phase at the start of a
       burst were undefined, and two channels started by one trigger were not aligned.
     - serious
     - The partition input ``sym_run`` restarts the symbol timing with an idle window and
       zero phase, and the trigger to first sample latency is fixed at 21 cycles.
     - bench ``trigger`` (channels started together after different bursts)
   * - S4
     - A quick Off then On took the stale power-good, released the reset and opened the
       clamps on a falling rail.
     - serious
     - After Off or rst_n the On sequence waits for power-good to be seen low before it
       raises ``rail_mod_en``, with a time-out.
     - bench ``power`` (slow supervisor, after Off) and ``reset_pgood`` (after rst_n)
   * - S5
     - Settings and table writes were refused only while running, so a table write
       accepted while armed could meet the lane SRAM reads, and the pulse tail was exposed
       after the last symbol.
     - serious
     - A channel is busy from ARM until its last sample has left, writes to a busy channel
       answer SLVERR, and every write is answered only after it has taken effect.
     - bench ``registers`` (writes while armed, running and in the tail)

Closure of the first full pass
==============================

The first full pass (runs 005 to 008) left the partition signed off on an older ECO script
and the top open on five classes. Each class and its cover:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Cause and fix
     - Covered by
   * - partition ECO script
     - The signed-off database came from an earlier script. The ECO ran again with the
       present one.
     - ``signoff run`` of cpm_channel, SIGNOFF PASS (runs 009 and 011)
   * - slew and port buffers
     - Tie cells merged behind removed buffers, and the scan outputs reached no port buffer.
       Ties are repaired again and every output port is buffered during placement.
     - sign-off's electrical check, slew and port buffers met (run 010); the last pin over
       its capacitance limit, a port buffer placed far from its port, met in run 011 once
       every port buffer starts at its pin
   * - antennas
     - The router's antenna round was out of the flow. It is back, and a stage after the ECO
       repairs what the ECO's rerouting breaks.
     - sign-off's antenna check, no net over (runs 010 and 011)
   * - antennas at SRAM pins
     - check_antennas leaves out the metal inside a macro pin that the SRAM's LEF gives, and
       the kit's deck credits a driver that joins only on a higher metal, so six SRAM inputs
       and one flop's scan input of release 1.0 stood at 200.9 to 262.5 on the kit's deck
       with its diode credit taken out. The antenna ECO counts that metal and puts a diode
       beside every gate over 180 (22 in the partition, 39 in the top).
     - ``make strict-antenna``, no gate over 200 at either level, and its failing case on
       release 1.0's partition (run 012)
   * - static drop on VSS
     - The trunk row's TopMetal1 stubs missed their TopMetal2 strap. The first partition
       moved north and the stubs now reach it.
     - sign-off's ir check (run 010); at the peak workload met in run 011 with 10 um
       VSS and VDD_MOD straps and a VSS tap over each partition (VSS 0.44%, VDD_MOD 0.70%)
   * - flat clock skew
     - Group medians were balanced on a Metal2 wire estimate. The latest sinks are balanced
       now, on Metal4 at the tree and again on the global route.
     - ``make clock-insertion``, 0.482 ns (run 010), 0.499 ns (run 011)
   * - floorplan check of the top
     - The trunk's row lay in the first partition's halo. The partition now sits a row and a
       halo above it.
     - floorplan check of the final database (runs 010 and 011)
   * - net names
     - The trunk scripts named nets after their buffers. They name them apart where they
       create them.
     - the final report, 0 nets renamed (runs 010 and 011)
   * - power at the peak workload
     - Power and drop were averaged over the whole workload run. The run now prints the
       window in which all four channels play, and sign-off averages over it.
     - ``signoff run`` power and ir at both levels (runs 009, 010 and 011)
   * - surviving mutants of the top
     - The command's testbench cannot see the partition pins. The power-cycle simulation
       checks them on any change and catches mutants 11, 13 and 109.
     - ``tests/cases/power_cycle_mutants.sh`` in ``make test-power-cycle``
   * - hold after the top's ECO
     - A net that the round split kept the parasitics of the whole net, so one SRAM input
       path looked 0.2 ns slower than it routed and missed hold by 0.044 ns at sign-off. A
       second round runs against sign-off's extraction of the first round's routing.
     - ``signoff run`` of cpm_top, hold +0.032 ns (run 011)
   * - TopMetal2 spacing
     - Signal wires on TopMetal2 beside a 10 um strap broke TM2.bR, which the router does
       not know. The second round takes signal wires off TopMetal2 and routes them below.
     - ``signoff run`` of cpm_top, DRC passed (run 011)
   * - clean build
     - The top's first database read the partition's LEF before make had written it. That
       database is written with the floorplan, whose inputs include the views.
     - one ``make signoff`` in a fresh clone (run 011)


Release 1.2: clock unit
=======================

Reading release 1.1.1 showed one functional fault and two layout weaknesses around
``u_clock`` (RC1 to RC3). The first plan for release 1.2 was reviewed before any change
(E1 to E5), and the change that followed, with the specification's clocking and reset
sections and the RTL patch, was reviewed again by working cases through it (CR1 to CR7).
That second review found no fault in the patched logic. It worked, without a fault, the
release of ``rst_n`` at 29 offsets across the clk period, a first stage resolving either
way, the first access after release at 14 offsets, assertion at 58 offsets in both clk
phases and in mid-traffic, the power sequence and standby, scan shift, capture and exit,
and recovery and removal of ``rst_cfg_n`` as static timing checks them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RC1
     - ``u_clk_reset`` and ``u_cfg_reset`` sample the release of ``rst_n`` apart. Where
       ``u_cfg_reset`` catches it at e0 and ``u_clk_reset`` at e1, clk_cfg rises at e1 and
       e2 with the clk_cfg domain out of reset, and an access presented in that first
       cycle has about 0.7 ns of its input budget left instead of 7.9 ns.
     - high
     - ``rst_n`` is sampled by ``u_clk_reset`` alone, and ``rst_cfg_n`` comes from
       ``cfg_release``, a clk register cleared by ``rst_clk_n``, one clk cycle later on an
       edge that is no clk_cfg edge.
     - ``make test-clock-reset`` on the patched RTL and the ECO's netlist; release 1.1.1's
       RTL fails it (``tests/cases/clock_reset_split_release.sh``)
   * - RC2
     - The block's worst setup path runs from ``u_clk_reset/stage2`` at a tap leaf (3.50
       ns) to the clk_cfg gate's enable on the trunk (0.51 ns), and 2.91 ns of its 3.57 ns
       data path is the repair buffering of ``clk_cfg_phase``'s fanout, which the enable
       shares.
     - medium
     - The enable gets a NAND gate beside ``phase`` and a buffer for the wire to the gate,
       on a net of its own. Its launch stays on the balanced tree.
     - ``signoff run`` of cpm_top_clock_eco, setup (run 014)
   * - RC3
     - ``rst_clk_n`` reaches 1,807 loads through 293 buffers, 292 of them
       ``sg13g2_buf_1``, in chains of up to eleven with slews up to 0.89 ns at the slow
       corner. ``rst_cfg_n`` was built the same way (187 buffers, 182 of them
       ``sg13g2_buf_1``).
     - low
     - Both trees are planned again from where their loads lie, with no ``sg13g2_buf_1``
       and every driver within 0.3 ns.
     - ``scripts/reset_slew.sh`` on the ECO's database, and its failing case on release
       1.1.1's (run 014)
   * - E1
     - A register on the trunk beside the gate, set from ``rst_clk_n``, is released about
       3.9 ns after e1 and samples at e1 + 0.5 ns, so it stays 1 through cycle 1 and
       clk_cfg rises at e2 and e3, one clk period apart. Static timing passes it.
     - high
     - No register on the trunk. The enable keeps its launch on the balanced tree and gets
       a net of its own.
     - ``make test-clock-reset``
   * - E2
     - An exact one-cycle-early enable must read the synchronizer's first stage, and
       release 1.1.1 itself splits as in RC1.
     - high
     - As RC1.
     - ``make test-clock-reset``, with release 1.1.1's RTL as its failing case
   * - E3
     - A register clocked on the trunk reads about 3.2 ns of skew (0.515 ns against 3.678
       ns at the slow corner) under the skew figure that DR9 settled.
     - high
     - As E1: no register off the balanced tree.
     - ``make clock-insertion`` at three corners (run 014)
   * - E4
     - Scanning a trunk register needs a lockup latch and rewired neighbours, with hold
       about -1.1 ns at the fast corner in shift.
     - medium
     - Moot with E1. ``cfg_release`` joins a chain after a flop of its own clk leaf, and
       the frozen check's exceptions name every scan cell whose input moves.
     - ``make test-scan`` on the ECO's netlist, and the frozen check (run 014)
   * - E5
     - Antenna figures written by the shared views script would rerun the partition's
       views, which the top's floorplan database holds, so release 1.0's top would not
       rebuild to its digest.
     - medium
     - Only the top's LEF of release 1.2 gains antenna figures, in a step of its own after
       the unchanged views script.
     - digests of release 1.0's and 1.1.1's databases (run 014)
   * - CR1
     - The integration notes and a constraint comment say that ``rst_n`` is released
       through a synchronizer in each clock, which is no longer so.
     - low
     - The integration notes state the new release. The comment in the top's port
       constraints is release 1.0's and stays, since its constraints are not changed.
     - documents of release 1.2
   * - CR2
     - e0 was stated from the rise of ``rst_n`` at the pins, but ``rst_n`` and the clock
       reach the synchronizer about 2.5 ns apart, so at the pins e3 can be the third clk
       edge after the rise.
     - low
     - e0 is defined at the synchronizer's first stage, and the pins see e3 at the third
       to fifth clk edge after ``rst_n`` rises.
     - specification, section Reset; interface specification, section Resets
   * - CR3
     - The release table left out ``phase`` toggling from e2 and ``clk_cfg_phase`` falling
       after e1.
     - low
     - The table lists both.
     - bench ``resets`` checks ``clk_cfg_phase`` over e0 to e5
   * - CR4
     - The specification called ``clk_cfg_phase`` a register, but it is forced high
       asynchronously while ``rst_clk_n`` is low.
     - low
     - The text says so.
     - specification, section Clocks and resets
   * - CR5
     - The four-state reset simulation compiled only ``rtl/``, so the patched RTL had not
       been through it.
     - low
     - The simulation takes an RTL folder and a netlist, and runs on the ECO's netlist.
     - ``tests/reset_x/run.sh`` in ``make signoff`` (run 014)
   * - CR6
     - The ECO's sign-off configuration held a placeholder reason in its frozen table.
     - low
     - The reason is written out.
     - signoff/cpm_top_clock_eco.toml
   * - CR7
     - The new comment in the RTL patch did not follow the team's comment style.
     - low
     - Shortened to one lower-case line.
     - eco/clock_reset.patch


Release 1.3: top repairs
========================

Three faults of release 1.2's top RTL are repaired by release 1.3 (P1 to P3). P3 is a
timing hazard that a simulation without delays cannot show, so its test is a netlist
simulation with the cells' and wires' delays.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - After rst_n in ON, with a supervisor that holds ``rail_mod_pgood`` high for
       hundreds of cycles after ``rail_mod_en`` falls, an On written at once passed
       WAIT_LOW on the stale power-good. The power-good synchronizer resets to 0, and in
       the two cycles after release that 0 was taken for a low.
     - serious
     - The synchronizer resets high, so only a low that has passed both stages counts.
     - bench ``reset_pgood`` (rst_n for 1 to 6 cycles in both clk phases, power-good held
       300 and 1,000 cycles, the On 6 to 600 cycles after release; Off-write controls)
   * - P2
     - ``PWR_CTRL = 0x3`` written in ON, with power-good falling in the cycle of the
       handshake or the next, was answered OKAY as a channel reset, and the power state,
       already in OFF when the command arrived, took its ON bit as an On and raised the
       rail again.
     - serious
     - The power state takes an On only from a write without CHAN_RESET. The other
       commands that the bank judges and the clk side carries out later (Off, BIST START,
       ARM, table writes) give the outcome of one order when the state changes between.
     - bench ``chan_reset_loss`` (power-good falling 6 cycles before to 10 after the
       handshake)
   * - P3
     - When rst_n fell in the cycle before a playback write issued, or in the issue
       cycle, ``clk_cfg_phase`` rose and the cleared ``host_pending`` fell between clk
       edges, so the SRAM's enable and write strobe changed inside their setup and hold
       windows. An ARM's read enable and a sequencer read did the same.
     - serious
     - The registers that reach a playback SRAM's inputs through logic alone take
       ``rst_playback_n``, which rst_n asserts and releases on clk edges, two edges after
       ``rst_clk_n``, and the sequencers take ``playback_phase``, a copy of ``phase`` that
       rst_n does not force.
     - ``make test-playback-reset`` (netlist with sign-off's delays, rst_n at 16 offsets
       across the cycle before and the issue cycle of a write, a read, an ARM and a
       sequencer read; 1,008 checks passed on run 016's routed netlist); release 1.2's RTL
       fails it; bench ``reset_playback_write``
