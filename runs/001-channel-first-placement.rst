=======================================
001: first placement of cpm_channel
=======================================

The first full-size synthesis of the partition was placed on its floorplan (1,660 x
665 um, four lane SRAMs in two rows, 53% utilization) and timed at the slow corner.

The worst paths all started at the static settings pins. Each ``set_*`` pin had the 40%
port budget (2.857 ns) as an input delay and then fed up to 52 stages of partition logic
directly: the pulse-length masks of the four filters, the step multiples of the symbol
timing, and the gain of the synthesizers.

::

   wns max -2.750
   tns max -347.129
     slack stages endpoints  start -> end
    -2.750     31       138  set_pulse_len[*] -> g_lane[*].u_filter/pair_sum[*][*]
    -1.954     36         4  set_step[*] -> u_timing/boundary[*]
    -1.737     26        60  set_gain[*] -> g_lane[*].u_sincos/stage2_i[*]
    -1.461     27         9  set_pulse_len[*] -> u_phase/g_boundary[*].top_phase[*]
    -0.474     32        14  g_lane[*].u_sincos/stage1_octant[*] -> g_lane[*].u_sincos/stage2_i[*]

The lane SRAM read registers also carried a synchronous reset, which put a gate between
each DOUT pin and its flop on a path with about 1 ns to spare.

Fix
===

Every static setting is now registered at the partition pins on the free-running clock,
so the paths from the top end at those registers. The settings are constant while a
channel is busy and are written at least a bus transaction before ARM, so the extra cycle
changes no behaviour. The lane read registers lost their reset. The smoke test of the
partition and the top-level testbench passed again after the change.

No timing exception was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - worst slack
     - -2.750 ns
     - +0.085 ns
   * - TNS
     - -347.1 ns
     - 0
   * - worst path
     - ``set_pulse_len`` to the filter pair sums
     - synthesizer stage 1 to stage 2
