===============================
Brading-CPM block specification
===============================

Brading-CPM generates the baseband I/Q samples of four independent continuous-phase
modulated (CPM) channels for the DAC interface of a vector signal generator. Each channel
plays quaternary symbols from its own playback memory, shapes them with a programmable
frequency pulse, integrates the frequency into a 32-bit phase word and converts the phase
to 14-bit I and Q. Each channel has ``LANES`` = 4 lanes, and every lane computes one sample
in each cycle of the 140 MHz clock, so a channel delivers 560 MS/s. The sample rate is
``LANES`` x 140 MS/s for any accepted lane count (3 or 4).

The block is built on IHP SG13G2 in two levels. The channel partition ``cpm_channel`` is
hardened once and placed four times (``u_chan0`` to ``u_chan3``) on the switched rail
VDD_MOD. The top level ``cpm_top`` holds the control port, the playback memories and
sequencers, the pulse-table load path, the power-state controller, the isolation clamps
and the output port registers, all on the always-on rail VDD_AON. Ports and registers are
specified in the interface specification.

Number formats
==============

Phases are unsigned 32-bit fractions of a cycle (``2^32`` is one full cycle), and every
phase sum is taken modulo ``2^32``. Sample values are two's complement.

Symbols
-------

A symbol is a 2-bit code ``a`` with a weight ``w(a) = 2a - 3``:

====  ======
code  weight
====  ======
0     -3
1     -1
2     +1
3     +3
====  ======

Inside the channel a symbol also carries a valid flag and a marker flag. A symbol with the
valid flag low (an idle symbol) has weight 0. Before the first symbol of a burst, every
position of the symbol window holds an idle symbol.

Settings
--------

Each channel has these settings. They are static while the channel is busy.

=============  ======  ==========================================================
Setting        Bits    Meaning
=============  ======  ==========================================================
step           32      ``round(2^32 / ratio)``, ratio = samples per symbol, from
                       ``2^16`` (ratio 65,536) to ``2^31`` (ratio 2)
index m        6       modulation index ``h = m / 32``
inc_shift      4       left shift of the pulse-filter sum, 0 to 15
gain           3       right shift of the synthesizer output, 0 to 7
pulse_len      2       pulse length ``L`` in symbols, minus one (L = 1 to 4)
B[1..3]        3 x 32  boundary values ``h q(jT)`` as phases, for j = 1, 2, 3
=============  ======  ==========================================================

Pulse table
-----------

Each channel has a pulse table ``G`` of 256 phases by four taps. Each tap is a 16-bit
signed integer. Entry ``G[t][j]`` is the phase advance, in units of ``2^inc_shift``, that
symbol ``a[n-j]`` contributes over the sample interval that ends at fractional symbol
time ``t/256``, clipped at the symbol boundary. For a frequency pulse ``g`` of length
``LT`` with phase pulse ``q(t)`` (``q(LT) = 1/2``), a sample interval ``delta = step /
2^32`` in symbols, and ``tau = t / 256``:

.. math::

   G[t][j] = \mathrm{round}\left(2^{32 - inc\_shift}\, h
             \left(q((j+\tau)T) - q(\max(j+\tau-\delta,\ j)\,T)\right)\right)

for ``j < L``, and 0 otherwise. The table is pre-scaled by the host for ``h`` and for the
sample rate, and the channel treats it as data. Rounding of the table never accumulates,
because the phase is replaced by the exact boundary phase at every symbol boundary.

Channel function
================

The function is defined per sample. Samples of a burst are numbered ``s = 0, 1, 2, ...``
from the start of the burst. Sample ``s`` is computed by lane ``s mod LANES`` in group
``floor(s / LANES)``, and one group is computed in every clock cycle.

Symbol timing
-------------

Sample ``s`` lies at the 64-bit position ``P_s = s x step``. Its symbol index is ``n_s =
floor(P_s / 2^32)`` and its fractional symbol time is ``tau_s = P_s mod 2^32``. Sample
``s`` is a boundary sample when ``s = 0`` or ``n_s > n_(s-1)``. Because step is at most
``2^31``, every symbol has exactly one boundary sample, a lane sees at most one boundary,
and a group holds at most two.

In hardware a 32-bit accumulator starts each burst at ``-step`` (modulo ``2^32``) and
advances by ``LANES x step`` in every cycle. Lane ``k`` of a group samples at ``acc + (k+1)
x step``, and a carry out of bit 31 between lanes marks a boundary. The first sample of a
burst is therefore the boundary sample of symbol 0, at ``tau = 0``.

Pulse filter
------------

The table address of sample ``s`` is ``tau_s[31:24]``. The frequency term is

.. math::

   f_s = \left(\sum_{j=0}^{3} e_j\, w(a[n_s - j])\, G[\tau_s[31:24]][j]\right)
         \ll inc\_shift \ \mathrm{mod}\ 2^{32}

with ``e_j = 1`` for ``j < L`` and 0 otherwise. The sum is exact (at most 20 bits signed)
before the shift.

Phase
-----

The exact phase state is held modulo one cycle. Each symbol that has left the four-symbol
window adds ``m x w x 2^26`` (that is, ``h/2`` cycles per unit weight):

.. math::

   \theta_n = \sum_{i \le n-4} m\, w(a[i])\, 2^{26} \ \mathrm{mod}\ 2^{32}

The boundary phase of symbol ``n`` is

.. math::

   R_n = \theta_n + \sum_{j=1}^{3} w(a[n-j])\, B'_j \ \mathrm{mod}\ 2^{32}

with ``B'_j = B[j]`` for ``j < L`` and ``B'_j = m x 2^26`` for ``j >= L``. The channel
substitutes the exact half-index value beyond the pulse length, so a short pulse stays
exact whatever the host writes to the unused boundary registers.

The phase of sample ``s`` is the boundary phase of its symbol plus the frequency terms of
every sample of that symbol so far:

.. math::

   \varphi_s = R_{n_s} + \sum_{s' = s_0(n_s)}^{s} f_{s'} \ \mathrm{mod}\ 2^{32}

where ``s_0(n)`` is the boundary sample of symbol ``n``. Every burst starts with
``theta_0 = 0`` and an idle window, so ``phi_0 = f_0``.

In hardware the lane phases are prefix sums of ``f`` from a base, which is the running
phase of the previous group or the boundary phase of the last boundary at or before the
lane. A group can hold two boundaries, so both ``R_n`` and ``R_(n+1)`` are formed in every
cycle outside the one-cycle loop. The loop register holds the last lane's phase and
updates as ``boundary ? R_last + S_after : phase + S_all``, with both partial sums formed a
cycle earlier.

Sine and cosine synthesizer
---------------------------

The synthesizer follows the quarter-wave folding and first-order correction of
Al-Ibrahim, *Extremely high frequency resolution and low harmonic distortion digital
look-up-table sinusoidal oscillators*, section 3. The phase word is split into

=========  ====================  =====================================
Field      Bits                  Use
=========  ====================  =====================================
quadrant   ``phi[31:30]``        folding
coarse i   ``phi[29:23]``        coarse table address
fine u     ``phi[22:16]``        correction
=========  ====================  =====================================

and ``phi[15:0]`` is not used. The coarse table holds the sine and cosine at the midpoints
of the 128 segments of the quarter wave, as 15-bit unsigned values:

.. math::

   S_i = \mathrm{round}\left(32767 \sin\frac{(2i+1)\pi}{512}\right),\quad
   C_i = \mathrm{round}\left(32767 \cos\frac{(2i+1)\pi}{512}\right)

rounded to the nearest integer (no value lies at a half). Beside them the table holds the
correction slopes, the same values scaled by ``pi / 256`` and rounded to 9-bit unsigned
integers (at most 402):

.. math::

   T^S_i = \mathrm{round}\left(\frac{\pi S_i}{256}\right),\quad
   T^C_i = \mathrm{round}\left(\frac{\pi C_i}{256}\right)

The signed fine offset from the segment midpoint is ``d = 2u - 127`` (odd, -127 to 127),
which is ``d x pi / 2^16`` radians. With exact integer products:

.. math::

   SA = 2^9 S_i + 2\, d\, T^C_i,\qquad
   CA = 2^9 C_i - 2\, d\, T^S_i

``SA`` and ``CA`` approximate the sine and cosine of the folded angle in units of
``2^-24``. The quadrant sets the signs:

========  =========  =========
quadrant  sine X_Q   cosine X_I
========  =========  =========
0         +SA        +CA
1         +CA        -SA
2         -SA        -CA
3         -CA        +SA
========  =========  =========

The outputs are ``I = sat14((X_I + 2^(10+gain)) >> (11+gain))`` and ``Q =
sat14((X_Q + 2^(10+gain)) >> (11+gain))``, where the shift is arithmetic and ``sat14``
saturates to the range -8,192 to 8,191. At gain 0 the peak of 8,191.75 saturates to 8,191.

Markers and validity
--------------------

``smp_marker`` of a lane is high for the boundary sample of a symbol whose marker flag is
set, and low otherwise. A sample is valid while the channel runs, as defined under burst
timing below. Every sample output is zero while its valid flag is low, so nothing read
from an unloaded pulse table reaches the pins.

Bursts and sequencing
=====================

The sequencer of channel ``c`` plays the symbols at playback addresses ``start, start+1,
..., start+length-1`` (modulo 4,096), repeated ``loops`` times, or without end for
``loops = 0``. A symbol whose address equals an enabled marker position carries the marker
flag, on every pass. After the last symbol of a finite burst, the sequencer answers every
request with idle symbols.

Playback memory reads
---------------------

The playback memory is a 256 x 32 single-port SRAM holding 16 symbols per word. The
sequencer holds two words. The start word, which contains ``start``, is read when the
channel is armed and serves every start and wrap. The current word is the last other word
that was read. A symbol in the start word is taken from the held start word. A symbol in
any other word is taken from the current word when the current word is that word, and
otherwise the word is read in the cycle in which a request first needs it and becomes the
current word. A wrap does not discard the current word. So a cycle needs at most one read,
reads are never early, and a loop whose symbols lie in the start word and one other word
reads nothing after its first pass. Host writes to the playback memory are refused while
the channel is busy, so the held words always equal the memory.

Burst timing
------------

A channel runs from its start until the sequencer lowers ``sym_run``. The start is the
ARM write in immediate mode, or the first rising edge of ``trig_in`` after arming in
trigger mode. All channels armed in trigger mode start on the same edge.

The burst ends in one of three ways:

* A finite burst ends on its own. Four idle symbols follow the last symbol, so that the
  tail of a four-symbol pulse plays out. ``sym_run`` falls two cycles after the partition
  requests the fourth idle symbol. The last valid group is then the third group after the
  group that contains the boundary of the fourth idle symbol.
* A STOP write ends it at once.
* An Off request, a channel reset or a loss of power-good ends it at once (see power
  states).

The channel is busy from the accepted ARM until its last valid sample has left
``dac_*``, which is 20 cycles after ``sym_run`` falls.

Latency
-------

Cycle counts are in cycles of clk, at the pins of the level named.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Cycles
   * - trig_in rising to the first valid sample on dac_*
     - 21 (trig_in first high in cycle 0, sym_run high at the partitions in cycle 2, first valid sample on dac_* in cycle 21)
   * - sym_run rising at cpm_channel to first smp_valid
     - 18
   * - sym_req at cpm_channel to the sym_data that answers it
     - 4
   * - sym_req at cpm_channel to the samples of that group
     - 16
   * - smp_* at cpm_channel to dac_*
     - 1
   * - playback read to the first sample that it affects
     - 16 (limit 20, fixed)

The pipeline behind the playback latency:

==============================================  ======
Stage                                           Cycles
==============================================  ======
playback SRAM read and data register (top)      2
symbol select and send register (top)           1
partition input register, window update         2
pulse-table SRAM read and data register         2
tap weighting, four-tap sum and shift           2
prefix sums and phase loop                      2
folding, coarse table, correction, gain         3
partition output register                       1
clamp and output port register (top)            1
**playback read to first affected sample**      **16**
==============================================  ======

The symbol-timing unit runs ahead of the pulse filter and requests the symbols that its
boundaries will need, so the playback read happens a fixed number of cycles before the
first sample that the word affects. Markers travel through the same pipeline as their
symbols and stay aligned with their samples.

Power states
============

VDD_MOD feeds the four partitions and is switched off between bursts by a board load
switch, which ``rail_mod_en`` drives. VDD_AON feeds the top, which keeps settings and
symbols. Both rails are 1.2 V with a shared VSS. The rail's supervisor reports
``rail_mod_pgood``, which is asynchronous and passes a two-flop synchronizer.

=====  ========  =====================================================================
Code   State     Rail, partitions and clamps
=====  ========  =====================================================================
0      OFF       rail off, partition clocks stopped, inputs gated low, clamps closed
1      WAIT_LOW  as OFF, waiting for synchronized power-good to be low
2      RAMP      ``rail_mod_en`` high, waiting for synchronized power-good
3      RESET     rail on, inputs released, clocks running, ``srst`` high, clamps closed
4      ON        rail on, clocks running, ``srst`` low, clamps open
=====  ========  =====================================================================

The On sequence runs from OFF when the host writes ``PWR_CTRL.ON = 1``:

#. WAIT_LOW until synchronized power-good has been seen low since ``rail_mod_en`` last
   fell. A power-good still high from an earlier On is therefore never taken for the new
   one.
#. RAMP: ``rail_mod_en`` rises, and the controller waits for synchronized power-good.
#. RESET: ``srst`` is high at the partition inputs before the partition clocks start. The
   partition inputs are released, the clocks start one cycle later, and ``srst`` is held
   for 32 cycles of the running clock so that the whole pipeline flushes to zero.
#. ``srst`` falls, and the clamps open two cycles later (ON).

The host then reloads the pulse tables, which are lost with the rail, and arms the
channels. Each wait has the time-out of ``PWR_TIMEOUT``. A time-out sets
``PGOOD_TIMEOUT``, lowers ``rail_mod_en`` and returns to OFF.

The Off sequence runs when the host writes ``PWR_CTRL.ON = 0`` in any other state. It
stops and disarms every channel, closes the clamps, stops the partition clocks, gates the
partition inputs low and lowers ``rail_mod_en``, in that order and within four cycles of
the write response (the cycle in which ``cfg_bvalid`` rises).

Gating the partition inputs on the always-on side matters because an input driven high
into an unpowered partition forward-biases the input protection of its cells (the antenna
diodes of the kit among them) and back-powers VDD_MOD. Every partition input, the static
settings, ``srst``, the clock and the scan inputs included, is therefore held low while the
rail is off. Scan mode releases them, since scan runs with both rails on.

A loss of power-good in RESET or ON stops the channels, closes the clamps and clears
``dac_valid`` within four cycles of the pin falling, sets ``PGOOD_LOST`` and runs the rest
of the Off sequence. The samples and symbol position from the fall on are lost, and a full
On sequence is needed.

A channel reset (``PWR_CTRL.CHAN_RESET``, in ON) stops and disarms every channel, closes
the clamps, and runs steps 3 and 4 of the On sequence with the rail and clocks left on.
The pulse tables are kept.

Clocks and resets
=================

============  ===================================  ==========  ======================================
Clock         Source                               Period      Loads
============  ===================================  ==========  ======================================
clk           port ``clk``, southwest corner       7.142 ns    everything but the control port
clk_cfg       clock gate on clk, enabled on every  14.284 ns   AXI4-Lite slave and register banks
              other cycle
clk (shift)   port ``clk``                         40 ns       every flop, all clock gates held open
============  ===================================  ==========  ======================================

clk_cfg is made by a clock gate rather than a divider flop, so both clocks share one root
and every clk_cfg edge is a clk edge. Paths between them are synchronous and timed.
``clk_cfg_phase`` is the clk register ``phase``, forced high while ``rst_clk_n`` is low, so
it is high in every cycle that ends with a clk_cfg rising edge. The sequencers take
``playback_phase`` instead, a clk register on the playback reset that toggles with
``phase`` and is never forced (see Reset).

The gate is clocked on the trunk, about 0.5 ns from ``clk`` at the slow corner. Its
enable comes from ``phase`` and the clk reset synchronizer, which hang from tap 2's leaves
at about 3.5 ns, so about 3 ns of skew lies between launch and capture. The enable pin
therefore has a net of its own, driven by its own gate from the outputs of ``phase`` and
the synchronizer, ahead of the buffers that carry ``clk_cfg_phase`` to its loads. Its path
is the skew, two gates and one wire. No register is clocked from the trunk, since the skew
figure counts every register and SRAM clock pin.

==========  ======================================  ===========================================
Mode        State                                   Held by case analysis
==========  ======================================  ===========================================
func        both rails on                           scan_en = 0, scan_mode = 0
standby     VDD_MOD off, top live                   as func, with the clamps closed and the
                                                    partition clocks gated off
shift       scan shift at 25 MHz, both rails on     scan_en = 1, scan_mode = 1
==========  ======================================  ===========================================

``scan_mode`` holds every clock gate open, bypasses both domains' resets to ``rst_n``,
opens the clamps and the input gating, and holds ``rail_mod_en`` high, so that shifting
never switches the rail. ``rst_n`` must be asserted after a scan session. The partition is
unpowered in standby, so its own standby mode times the wake-up state that ends standby:
rail on, clock running, ``srst`` high.

Reset
-----

``rst_n`` is asserted asynchronously and sampled in one place, the clk reset synchronizer
``u_clk_reset``. Its output ``rst_clk_n`` resets the clk domain and clears
``cfg_release``, a clk register whose output is ``rst_cfg_n``, the clk_cfg domain's reset.
Assertion passes through both at once, and the gate opens as soon as ``rst_clk_n`` falls.
While ``rst_clk_n`` is low the gate passes every clk edge and ``clk_cfg_phase`` is high,
with the clk_cfg domain held in reset. ``rst_n`` resets the whole top. Each partition has
its own synchronous reset ``srst`` from the power-state controller.

The registers whose value reaches a playback SRAM's inputs through logic alone take
``rst_playback_n`` instead: the sequencers' request, run, position, loop count and current
word tag, their pending host access, the banks' ARM command, host write flag and
``SEQ_START``, the slave's column address and data, the playback memory BIST and
``playback_phase``. ``rst_playback_n`` is ``rst_clk_n`` through two clk registers with no
clear, ``playback_stage1`` and ``playback_stage2``, so it falls and rises just after clk
edges, two edges after ``rst_clk_n``. An SRAM input therefore changes only after a clk edge,
and never while the SRAM samples it. A playback access that issues in the two clk cycles
after rst_n falls completes, and none issues later. With clk stopped, these registers keep
their state until clk runs. ``scan_mode`` bypasses ``rst_playback_n`` to ``rst_n`` as it
bypasses the other resets.

Release takes the clk edges below, where e0 is the first clk edge at which the
synchronizer's first stage captures the high ``rst_n``. That is the first edge at the stage
after ``rst_n`` reaches its reset pin, or the next one where ``rst_n`` arrives within the
stage's recovery and removal window and the stage resolves low.

=========  ===============================================  ============  ===============
clk edge   Change after the edge                            clk_cfg edge  clk_cfg_phase
                                                                          before the edge
=========  ===============================================  ============  ===============
e0         first stage high                                 yes           high
e1         ``rst_clk_n`` high, clk domain out of reset,     yes           high
           ``clk_cfg_phase`` low
e2         ``cfg_release``, ``rst_cfg_n``, ``phase`` and    no            low
           ``playback_stage1`` high
e3         first edge of the clk_cfg domain out of reset,   yes           high
           ``phase`` low, ``rst_playback_n`` high
e4         ``phase`` and ``playback_phase`` high            no            low
e5         ``phase`` low                                    yes           high
=========  ===============================================  ============  ===============

The clk domain runs from e2 and the clk_cfg domain from e3, two clk periods after the last
clk_cfg edge of reset, so every clk_cfg cycle out of reset is 14.284 ns long. ``rst_n`` and
the clock reach the synchronizer with different delays, so at the block's pins e3, the
first clk_cfg edge with the control port out of reset, is the third to fifth clk edge after
``rst_n`` rises. The registers on ``rst_playback_n`` run from e4, and no command reaches them
before e5. ``rst_cfg_n`` rises after a clk edge that is no
clk_cfg edge, so its recovery and removal at the clk_cfg registers each have a whole clk
period. ``cfg_release`` is on a scan chain like every flop, and ``scan_mode`` bypasses it
to ``rst_n`` as it bypasses the synchronizer. ``rail_mod_pgood`` passes a two-flop
synchronizer.

Reset feed
----------

``rst_clk_n`` reaches 1,560 reset pins, ``rst_cfg_n`` 1,058 and ``rst_playback_n`` 350, spread
over the logic column, about 530 um by 2.8 mm. Each is fed by a buffer tree planned from where its loads lie. Reset release is
timed to one clk period at every load, so the tree needs no balance. It must keep every
driver's output slew within 0.3 ns at the slow corner and every net within the kit's
fanout limit of eight.

Only reset pins hang from a tree. The NAND gates of ``clk_cfg_phase`` and of the clock
gate's enable stay on ``rst_clk_n``'s source net, since their paths are timed in one clk
period. The loads are grouped by halving the longer side of their box at the median until a group
holds at most eight loads and the largest buffer drives its estimated load from the group's
centre. Each group gets the smallest buffer that drives that load with 0.22 ns of output
slew, placed at the centre. The buffers are then grouped in the same way, level by level,
until one buffer beside the mux drives the rest, and a group of one goes up a level with no
buffer of its own. The estimated load is the pins' capacitance plus 0.2 fF/um of wire over
1.5 times the half perimeter of the group with its driver (1.1 times for three loads or
fewer). The buffer sizes come from the kit's slow-corner Liberty tables.

==========  =====================================
Buffer      Load at 0.22 ns output slew (slow)
==========  =====================================
buf_2       66 fF
buf_4       130 fF
buf_8       262 fF
buf_16      525 fF
==========  =====================================

With 1,560 loads and eight loads a net, ``rst_clk_n`` needs at least four levels of
buffers (8^3 = 512 < 1,560), and the column's length adds one where the top net would
exceed 525 fF. ``sg13g2_buf_1`` is never used. The trees of ``rst_clk_n`` and ``rst_cfg_n``
are built by release 1.2's clock unit ECO on the routed database. Release 1.3's repair ECO
takes the playback registers off them, removes the buffers left without loads, and builds
``rst_playback_n``'s tree, and ``playback_phase``'s to the sequencers, with the same
planner. The run records give their figures.

A respin's base flow would build the same nets in two steps, neither of which has run. In
placement, the three reset nets, ``playback_phase`` and the clock gate's enable net are
marked dont_touch before the flow's electrical repair, so that no repair buffer lands on
them. After clock tree synthesis and before global routing, a reset tree step runs the
planner above on the placed loads of each of the four nets, and the enable is made by
query: a NAND gate of ``phase``'s inverse and ``rst_clk_n`` beside ``phase``, with a buffer sized for the wire to the gate, on a net that
drives the gate's enable pin alone and keeps its dont_touch through timing repair.

Test
====

Every flop is on a scan chain: four chains in each partition and four in the top, twenty
at the block's ports, ordered by placement. A lockup latch joins a chain where it passes
between clk and clk_cfg flops, and no chain ends on a synchronizer's first stage. Clock
gates are ``sg13g2_slgcp_1`` cells with the test enable on ``scan_mode``.

Memory BIST runs March C- on every SRAM through its built-in BIST port: the lane SRAMs of
each partition at once, and the four playback SRAMs at once. BIST overwrites the pulse
tables and the playback memories with solid backgrounds and ends with a read of zeros, so
every SRAM word holds zero after a completed run.

Floorplan
=========

``cpm_channel`` is 1,660 x 665 um. Its width is set by two lane SRAMs side by side and
its height by the standard-cell area at 53% utilization. Two lane SRAMs (784.48 x 118.78
um each) lie along the north edge in orientation R0 with their pins facing south, and two along the south
edge in MX with their pins facing north, so every SRAM faces the logic band between them.
Each lane's pulse filter sits at its SRAM's pins, the phase accumulator in the centre and
the synthesizers toward the east edge, where every signal pin lies within the logic band.
Utilization, the standard-cell area at floorplan over the core less the SRAMs and their
halos, starts at 53%. The partition routes on Metal1 to Metal5 and TopMetal1. Its power
grid has Metal1 rails, TopMetal1 vertical straps that are its supply pins, and Metal5
horizontal straps over the SRAMs crossing their Metal4 supply pins.

``cpm_top`` is 2,250 x 2,834 um (aspect ratio 1.26, within the limit of 1.3). The
four partitions are stacked in a column on the west with 40 um channels between them
(``4 x 665.28 + 3 x 40 = 2,781 um``, with a 27.6 um margin below and 25 um above). The
southern margin holds the clock trunk's row (3.78 to 7.56 um) and the first partition's
20 um halo above it. The top's
logic fills a column about 520 um wide on the east, whose width is set by the 416.64 um playback SRAMs. At the height of each partition
the column holds that channel's playback SRAM, sequencer and register bank, its clamps
against the partition's east edge and its output registers against the die's east edge,
where channel c's ``dac_*`` pins lie. The AXI4-Lite slave, the global registers and the
power-state controller sit at the south end of the column, next to the control port on
the south edge. The top uses every layer. Its power grid is a TopMetal2 (horizontal) and
TopMetal1 (vertical) mesh at a 60 um pitch. VDD_MOD and VSS straps drop onto the
partitions' TopMetal1 pins, and VDD_AON serves the column. The supply taps are on
TopMetal2: six VDD_MOD spread down the partitions (one over ``u_chan0`` and ``u_chan3``,
two over each of the middle two), one VSS over each partition and two on the column, and
four VDD_AON on the column. A partition's current enters from its one or two taps along the
strap that carries them, so the VDD_MOD and VSS straps are 10 um wide and the VDD_AON
straps, which feed only the column, 5 um.

Clock budget
------------

The clock trunk runs from the ``clk`` port at the southwest corner east along a row of its
own under the partitions, then north along the west edge of the column. Its buffers
(``sg13g2_buf_16``) stand about 560 um apart in the row, at the south end of the column
and at the height of each partition's clock pin. Each partition's clock gate sits on the
trunk beside that pin, followed by a buffer that drives the pin. The clk_cfg gate sits at
the south end of the column, on the trunk, and drives a second trunk up the column beside
the first. Its enable comes from ``phase`` and the reset synchronizer, which are placed
about 790 um north of it and clocked from a tap. Every trunk node has a tap buffer for each clock,
and the top's registers and playback SRAMs hang from the nearest tap. The tree builder
works only below the taps, and each SRAM's clock pins join the leaf of the tree nearest
to them, so that the SRAM is clocked with the registers at its pins.

After the trees are built, delay cells are added at the root of every group (each tap and
each partition gate) until the latest register of every group is within 60 ps of the
latest register of all. A partition's registers are counted from its clock pin plus the
minimum and maximum clock tree paths of its routed view (1.18 and 1.49 ns at the slow
corner), so the flat skew is that of the widest group. Clock wires are estimated on
Metal4 for this step, where the trunk's long segments mostly route. After global routing
the groups are balanced again on the global route's parasitics, with buffers only, to
within 60 ps.

The flow times the clk_cfg registers as clk registers. In the flow's sessions, which hold
both corners, a generated clock takes the slow corner's latency up to its gate at the fast
corner too, which invents or hides hold misses between clk and clk_cfg. A single clk period
on every clk_cfg path is stricter than its real two periods, and hold meets the same edges.
The mode constraints keep clk_cfg as a generated clock for sign-off, which times one corner
at a time.

==========================================  =========
Segment                                     Budget
==========================================  =========
clk port to any partition clock pin         2.5 ns
partition clock pin to its sinks            1.8 ns
**insertion delay, total**                  **4.3 ns** (limit 5.1 ns)
skew, flat over every register and SRAM     0.6 ns
==========================================  =========

At the slow corner an SRAM's clock-to-output is 5.15 to 5.4 ns of the 7.142 ns period,
which leaves about 1 ns after the 5% derate, the 250 ps uncertainty and setup. Every DOUT
is therefore registered by a flop placed at its pin with no logic between. The SRAM clock
pins are balanced with the registers, with no deliberate skew, and the address and data
inputs get hold buffers at the fast corner, where their hold time is about 0.4 ns.

Port budgets
------------

Every signal between a partition and the top is registered on both sides, static settings
aside, so each side gets 40% of the period (2.86 ns) for its part of a crossing path.

Static IR drop
--------------

Static drop is linear in current, so 2% at 1.25 times the peak workload is 1.6% at the
workload. It is split 0.8% inside a partition (fed from its pins) and 0.8% at the top (from
the taps to the partition pins and the top's cells). The peak workload is every channel
playing random quaternary symbols at two samples per symbol at full scale.

Sizes
-----

The first estimates were made before synthesis. The measured sizes count every placed cell
but fill, the SRAMs included, in the final databases of run 011.

==============  =============================================  =============  ==============
Level           Contents                                       First          Measured
                                                               estimate
==============  =============================================  =============  ==============
cpm_channel     four lanes, four RM_IHPSG13_1P_256x64 SRAMs    about 17,000   31,225
cpm_top         own logic, four RM_IHPSG13_1P_256x32 SRAMs     about 10,000   24,076
whole block     four partitions and the top, 20 SRAMs          about 78,000   148,976
==============  =============================================  =============  ==============

The partition synthesizes to 25,888 cells, and scan flops, a tie cell for every flop
without an asynchronous reset, the clock tree, repair buffers and antenna diodes bring it
to 31,225. Trial synthesis gave 25,892 cells a partition with four lanes and 20,585 with
three. Three lanes would still be 21% over the first estimate and would miss the 560 MS/s
rate, the 20 SRAMs and the 448-bit sample bus, so four lanes are kept. The size is
reported as it stands, neither padded nor cut.
