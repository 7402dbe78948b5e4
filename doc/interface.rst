=====================
Brading-CPM interface
=====================

This document gives what is seen at the ports and registers of ``cpm_top`` and at the
pins of ``cpm_channel``, fully enough to verify the block from. The function behind the
samples is defined in the block specification. ``LANES`` is 4.

Ports of cpm_top
================

===================  ====  ==================  ========  ================================
Port                 Dir   Width               Clock     Edge
===================  ====  ==================  ========  ================================
clk                  in    1                   clock     southwest corner
rst_n                in    1                   async     south
cfg_awvalid          in    1                   clk_cfg   south
cfg_awready          out   1                   clk_cfg   south
cfg_awaddr           in    16                  clk_cfg   south
cfg_wvalid           in    1                   clk_cfg   south
cfg_wready           out   1                   clk_cfg   south
cfg_wdata            in    32                  clk_cfg   south
cfg_wstrb            in    4                   clk_cfg   south
cfg_bvalid           out   1                   clk_cfg   south
cfg_bready           in    1                   clk_cfg   south
cfg_bresp            out   2                   clk_cfg   south
cfg_arvalid          in    1                   clk_cfg   south
cfg_arready          out   1                   clk_cfg   south
cfg_araddr           in    16                  clk_cfg   south
cfg_rvalid           out   1                   clk_cfg   south
cfg_rready           in    1                   clk_cfg   south
cfg_rdata            out   32                  clk_cfg   south
cfg_rresp            out   2                   clk_cfg   south
cfg_irq              out   1                   clk_cfg   south
clk_cfg_phase        out   1                   clk       south
trig_in              in    1                   clk       south
rail_mod_en          out   1                   clk       south
rail_mod_pgood       in    1                   async     south
dac_i                out   4 x LANES x 14      clk       east, grouped by channel
dac_q                out   4 x LANES x 14      clk       east, grouped by channel
dac_valid            out   4                   clk       east
dac_marker           out   4 x LANES           clk       east
scan_en              in    1                   static    south
scan_mode            in    1                   static    south
scan_in              in    20                  clk       south
scan_out             out   20                  clk       south
===================  ====  ==================  ========  ================================

The sample of channel ``c``, lane ``k`` is ``dac_i[(c*LANES+k)*14 +: 14]`` and
``dac_q[(c*LANES+k)*14 +: 14]``, with its marker at ``dac_marker[c*LANES+k]``. Lane 0
holds the earliest sample of a group. ``dac_valid[c]`` qualifies all lanes of channel
``c``. All ``dac_*`` bits are zero while ``dac_valid[c]`` is low.

The control port is timed to clk_cfg, whose rising edges are the clk rising edges that end
a cycle in which ``clk_cfg_phase`` is high. The host drives ``cfg_*`` inputs from those
edges and samples ``cfg_*`` outputs at them. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
top's own chains, and ``scan_in[4c+7:4c+4]`` and ``scan_out[4c+7:4c+4]`` are those of
partition ``c``. Every scan output passes an AND gate enabled by ``scan_mode``, so that
the scan outputs read 0 outside scan mode; in the RTL, before scan stitching, the top's
chains are empty and ``scan_out[3:0]`` reads 0 in every mode.

Pins of cpm_channel
===================

All signal pins lie on the east edge within the logic band. Every pin between a partition
and the top is registered on both sides, except the static settings.

==============  ====  ===========  ==================================================
Pin             Dir   Width        Meaning
==============  ====  ===========  ==================================================
clk             in    1            gated clk from the top's clock unit
srst            in    1            synchronous reset, high active
set_step        in    32           step
set_index       in    6            index m
set_inc_shift   in    4            inc_shift
set_gain        in    3            gain
set_pulse_len   in    2            pulse length minus one
set_bound1      in    32           B[1]
set_bound2      in    32           B[2]
set_bound3      in    32           B[3]
sym_run         in    1            high while the channel runs
sym_req         out   2            symbols needed by this cycle's group (0, 1 or 2)
sym_data        in    8            symbols answering ``sym_req`` of four cycles before
tbl_we          in    1            pulse-table write, one cycle per write
tbl_addr        in    8            table phase t
tbl_hi          in    1            0 writes taps 0 and 1, 1 writes taps 2 and 3
tbl_data        in    32           lower tap in bits 15:0, upper tap in bits 31:16
bist_start      in    1            one-cycle pulse that starts March C-
bist_done       out   1            high from the end of a BIST run until the third cycle
                                   after the next ``bist_start``
bist_fail       out   1            high with bist_done if any lane SRAM failed
smp_i           out   LANES x 14   I of lane k in bits ``k*14 +: 14``
smp_q           out   LANES x 14   Q of lane k in bits ``k*14 +: 14``
smp_valid       out   1            the group is valid
smp_marker      out   LANES        marker of lane k
scan_en         in    1            scan enable
scan_mode       in    1            test mode
scan_in         in    4            chain inputs
scan_out        out   4            chain outputs
VDD, VSS        --    --           supplies (TopMetal1)
==============  ====  ===========  ==================================================

Each symbol in ``sym_data`` is ``{marker, valid, code[1:0]}``. The first (earlier) symbol
is in bits 3:0 and the second in bits 7:4. A slot beyond the requested count is zero.

When ``sym_run`` rises (cycle r), the partition restarts its symbol timing with an idle
window, ``theta = 0`` and a zero running phase, requests group 0 in cycle r+2 and presents
group g in cycle r+18+g. ``smp_valid`` in cycle t equals ``sym_run`` in cycle t-18. After
``sym_run`` falls the pipeline drains, and once it has drained the partition requests
nothing, reads no lane SRAM and drives every ``smp_*`` pin low until the next start.

A table write sets ``G[tbl_addr][0..1]`` or ``G[tbl_addr][2..3]`` in every lane's SRAM with
one write, whose bit mask selects the 32-bit half. ``sym_run`` stays low for at least 20
cycles, and ``tbl_we`` and ``bist_start`` are low from the cycle in which ``sym_run`` rises
until 20 cycles after it falls, so the single-port lane SRAMs never see a read and a write
together. The top issues table writes and ``bist_start`` only while the channel is not busy.

``srst`` clears every flop of the partition but the lane SRAM data registers, so that
``sym_req``, ``smp_*`` and ``bist_done`` are low from the first clock edge at which it is
high. The data registers take DOUT with no gate between, and their contents are weighted
by idle symbols until the next start. SRAM contents are not cleared. ``srst`` is high for
at least two cycles. The partition's own reset is a register of ``srst``, so the partition
leaves reset one cycle after ``srst`` falls and ignores ``sym_run``, ``tbl_we`` and
``bist_start`` in that cycle. The top holds ``srst`` for 32 cycles and opens the clamps two
cycles after it falls.

Register map
============

The control port is an AXI4-Lite slave with a 16-bit address and 32-bit data. Address
bits 1:0 are ignored. Global registers lie at 0x0000 to 0x001C. Channel ``c`` (0 to 3)
lies at base ``0x1000 x (c+1)``.

Global registers
----------------

=======  ===========  ======  ======  ==================================================
Offset   Name         Access  Reset   Fields
=======  ===========  ======  ======  ==================================================
0x0000   ID           RO      note 1  0x4350_4D00 + LANES
0x0004   PWR_CTRL     RW      0       bit 0 ON (the requested state), bit 1 CHAN_RESET
                                      (write 1 to start, reads 0)
0x0008   PWR_STATUS   RO      0x40    bits 2:0 state, bit 4 synchronized power-good,
                                      bit 5 rail_mod_en, bit 6 clamps closed
0x000C   PWR_TIMEOUT  RW      0x0FFF  bits 15:0; each wait of the power sequence times
                                      out after (value + 1) x 256 cycles of clk
0x0010   IRQ_STATUS   W1C     0       bit 0 PGOOD_TIMEOUT, bit 1 PGOOD_LOST, bit 2
                                      BIST_DONE, bits 7:4 DONE of channel 3 to 0
0x0014   IRQ_ENABLE   RW      0       bits 7:4 and 2:0, as IRQ_STATUS
0x0018   BIST_CTRL    W       --      bit 0 START; reads 0
0x001C   BIST_STATUS  RO      0       bit 0 running, bit 1 done, bits 11:8 lane SRAMs of
                                      channel 3 to 0 failed, bits 15:12 playback SRAM
                                      of channel 3 to 0 failed (note 2)
=======  ===========  ======  ======  ==================================================

Note 1: ID reads 0x4350_4D04 with four lanes.

Note 2: START clears the failure bits. A lane bit is set when its partition's run ends,
and at once for a partition that leaves ON during the run. The playback bits are set when
the playback SRAMs' run ends.

``cfg_irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. Only a write
of 1 and rst_n clear an IRQ_STATUS bit, so ARM clears STATUS.done but not IRQ_STATUS.DONE.
When a write of 1 meets the event that sets the same bit at one clk_cfg edge, the bit stays
set.

PWR_CTRL.ON acts when it is written, not as a level. Writing 1 in OFF starts the On
sequence, and writing 0 in any other state starts the Off sequence. A time-out or a loss
of power-good ends in OFF without a retry, and ON still reads 1 until it is written. In
ON, a write of ON = 0 together with CHAN_RESET = 1 acts as Off. Outside ON, a write with
CHAN_RESET = 1 answers SLVERR, whatever ON holds. A channel reset that is answered OKAY
but finds the power state out of ON when it acts does nothing, so a loss of power-good
that meets it still ends in OFF. PWR_STATUS reads OFF from the Off request on.

Channel registers
-----------------

=============  ===========  ======  ======  =================================================
Offset         Name         Access  Reset   Fields
=============  ===========  ======  ======  =================================================
0x000          CTRL         W       --      bit 0 ARM, bit 1 STOP; reads 0
0x004          STATUS       RO      0       bit 0 armed (trigger mode, until the burst
                                            starts), bit 1 running, bit 2 busy, bit 3
                                            done (set when busy ends after a burst that
                                            ended on its own, cleared by ARM)
0x008          MODE         RW      0       bit 0 TRIGGER (0 starts at ARM, 1 at trig_in)
0x010          STEP         RW      0       step
0x014          INDEX        RW      0       bits 5:0 m
0x018          INC_SHIFT    RW      0       bits 3:0
0x01C          GAIN         RW      0       bits 2:0
0x020          PULSE_LEN    RW      0       bits 1:0, length minus one
0x024          BOUND1       RW      0       B[1]
0x028          BOUND2       RW      0       B[2]
0x02C          BOUND3       RW      0       B[3]
0x030          SEQ_START    RW      0       bits 11:0, first playback address
0x034          SEQ_LENGTH   RW      0       bits 11:0, symbols per pass minus one
0x038          SEQ_LOOPS    RW      0       bits 15:0, passes; 0 plays without end
0x03C          MARKER0      RW      0       bit 31 enable, bits 11:0 playback address
0x040          MARKER1      RW      0       as MARKER0
0x400 - 0x7FC  PLAYBACK     RW      --      word w at 0x400 + 4w; symbol i of the word (address
                                            16w + i) in bits 2i+1:2i
0x800 - 0xFFC  PULSE        W       --      entry t at 0x800 + 8t: taps 0 (bits 15:0) and 1
                                            (bits 31:16); at 0x804 + 8t: taps 2 and 3; reads 0
=============  ===========  ======  ======  =================================================

Unwritten register bits read 0. Reserved offsets, and every address outside the global
registers and the four channel windows, answer DECERR. Read-only and write-only fields
ignore the other direction, except as listed under errors.

Responses and errors
--------------------

Every access answers OKAY (0b00) unless one of these rows applies. An access that ends in
an error has no effect. The response is decided at the first clk_cfg edge after the
handshake, against the state at that edge, and a later change of state does not change it.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Access
     - Response
   * - any address outside the map
     - DECERR
   * - a write with ``cfg_wstrb`` other than 0b1111
     - SLVERR
   * - a write to ID, PWR_STATUS, STATUS or BIST_STATUS
     - SLVERR
   * - a write to MODE, a setting, SEQ_*, MARKER*, PLAYBACK or PULSE of a busy channel
     - SLVERR
   * - any access to PULSE while the power state is not ON (the partition is off or in reset)
     - SLVERR
   * - ARM while the channel is busy, the power state is not ON, or STEP is outside ``2^16`` to ``2^31``
     - SLVERR
   * - BIST START while BIST runs, a channel is busy, or the state is not ON
     - SLVERR
   * - CHAN_RESET while the power state is not ON
     - SLVERR

A channel is busy from an accepted ARM until 20 cycles after its ``sym_run`` falls, and
every channel is busy while BIST runs.

Ordering
--------

The slave takes one access at a time. When a read and a write are both presented in the
same cycle, the write is taken first. A write counts as presented when either
``cfg_awvalid`` or ``cfg_wvalid`` is high. DECERR takes precedence over SLVERR. ``cfg_awready`` and ``cfg_wready`` rise together once
both the address and the data of a write are present. A write is answered (``cfg_bvalid``)
only after it has taken effect at its destination, the lane SRAMs of the partition
included, and an ARM is answered only after the start word is held. A later access, such
as an ARM after a pulse-table write, therefore always sees the earlier one.

A host access to the playback memory that meets a sequencer read in the same cycle waits
for the next cycle without a sequencer read that also ends on a clk_cfg edge. The
sequencer reads in at most two consecutive cycles, so the wait is at most three cycles.
While BIST runs, host reads of the playback memory wait until it ends, and host writes
answer SLVERR. Host reads of a busy channel's playback memory are allowed, and host writes
are refused (see errors), so the words that the sequencer holds always equal the memory.

Settings are written only while a channel is not busy. They take effect at the next start
and stay constant for the whole burst.

``trig_in`` is registered and acts on its rising edge. It starts every channel that is
armed in trigger mode, in the same cycle. It is ignored by channels that are not armed,
that are armed in immediate mode or that already run. No channel can be armed outside the
ON state, so ``trig_in`` has no effect in standby and during the On sequence.

CTRL.STOP ends the burst of a channel that runs, disarms an armed channel (whose busy
ends at once), and has no effect on an idle one. ``sym_run`` falls at the first clk edge
after the STOP reaches the sequencer. Groups requested before then stay valid, with idle
symbols where their symbols were asked for after the STOP, so ``dac_valid`` falls within
24 cycles of the STOP's write response, counted from the cycle in which ``cfg_bvalid``
rises. A burst ended by STOP does not set DONE. ARM in
immediate mode starts the burst once the start word is held, and its first sample is on
``dac_*`` within 48 cycles of the ARM's write response, counted from the cycle in which
``cfg_bvalid`` rises. ARM and STOP in one write act as STOP,
and answer OKAY in any power state.

If the power state leaves ON while BIST runs, the partitions' lane SRAMs are reported as
failed, and the playback SRAMs finish their run.

Resets
------

=============  =================================================================================
Reset          Effect
=============  =================================================================================
rst_n          Asserted asynchronously, released through one synchronizer on clk. Resets
               every register of the top to its reset value, the power state to OFF (rail
               off, clamps closed, partition clocks stopped, inputs gated low), every channel
               to idle and the slave to idle. ``rail_mod_en`` falls as rst_n is asserted. The
               SRAM contents are kept. An accepted playback write whose response is still
               to come when rst_n falls is written whole or not at all, and its response
               is lost. It is written if rst_n falls within the six clk periods before the
               clk edge at which ``cfg_bvalid`` would rise. The partitions are not reset
               by it, but are held unpowered until the next On sequence resets them.
srst           Resets every flop of the partitions, and nothing in the top. It is asserted in
               the On sequence and by CHAN_RESET.
=============  =================================================================================

No port accepts a transfer while the logic behind it is in reset. While rst_n is low, and
until the clk_cfg domain has left reset, ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
``cfg_bvalid`` and ``cfg_rvalid`` are low. While the clk domain is in reset, the clk_cfg
gate is held open and ``clk_cfg_phase`` is high.

The release runs on the clk edges below. The first stage of the synchronizer captures the
high rst_n at e0, the first clk edge at the stage after rst_n reaches it, or at the next
edge where rst_n arrives within the stage's recovery and removal window and the stage
resolves low. At the pins, e3 is the third to fifth clk edge after rst_n rises.

=========  ================================================  ============  ===============
clk edge   Change after the edge                             clk_cfg edge  clk_cfg_phase
                                                                           before the edge
=========  ================================================  ============  ===============
e0         synchronizer's first stage high                   yes           high
e1         clk domain out of reset                           yes           high
e2         clk_cfg domain out of reset                       no            low
e3         first clk_cfg edge with the slave out of reset    yes           high
e4, e5     none                                              no, yes       low, high
=========  ================================================  ============  ===============

Every clk_cfg cycle after reset, the first included, is two clk periods long, so inputs
that the host drives from e1 reach the slave at e3 with the same timing as in any other
cycle. An access presented in the first clk_cfg cycle after reset ends, or earlier, is
accepted within four clk_cfg cycles of e3 and completes with its normal response. A pulse-table access or ARM during a
partition reset (state RESET) answers SLVERR.

rail_mod_pgood
--------------

Each wait of the power sequence counts its time-out from the cycle in which its state is
entered, with the PWR_TIMEOUT of that cycle.

``rail_mod_pgood`` is read only through its synchronizer. A power-good that never comes
ends the RAMP state with PGOOD_TIMEOUT after the time-out, with ``rail_mod_en`` low again.
A power-good that stays high after an Off, or across rst_n, holds the next On in WAIT_LOW, and ends it with
PGOOD_TIMEOUT if it does not fall in time. A power-good that falls in RESET or ON clears
``dac_valid`` and zeroes every ``dac_*`` bit within four cycles of the pin falling, sets
PGOOD_LOST and ends in OFF.
