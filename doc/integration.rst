=================
Integration notes
=================

Brading-CPM is delivered as one hard block, ``cpm_top``, 2,250 x 2,833.72 um, with the
four instances of the hardened partition ``cpm_channel`` inside it. The partitions are
stacked in a column on the west side and run on the switched rail VDD_MOD. The top's logic
fills a column on the east side on the always-on rail VDD_AON. This note gives what the
chip around the block must provide and what it receives. The function, ports and registers
are specified in the block specification and the interface specification.

Every figure below names the sign-off or flow run that made it. The present figures are of
run 016, the one-command build and sign-off of release 1.3 (releases 1.0 to 1.3 rebuilt,
with the top's ECOs of releases 1.1.1, 1.2 and 1.3), which gave SIGNOFF PASS at both
levels; figures that only an earlier run measured name it. Its limits and open items are
listed at the end.

.. The tables marked "printed by" are the output of the script named in the comment, run on
   the finished run named there. After the next run, replace each with the script's new
   output and change the run number in the text around it.

Pins
====

Signal pins lie on the south edge (Metal2) and the east edge (Metal3). The control port,
the clock, the reset, the rail control and the scan ports are on the south edge, below the
logic column, with ``clk`` alone at the southwest corner. The sample outputs are on the
east edge, grouped by channel at the height of the channel's partition. Positions are the
pin centres along the edge, from the die's origin, in the final database of run 016.

.. printed by scripts/pin_table.tcl, PINS_ODB=build/cpm_top/results/ihp-sg13g2/cpm_top/repair/6_final.odb (run 016)

=================  =========  =====  =====  ======  =========  =======
Pins               Direction  Count  Edge   Layer   From (um)  To (um)
=================  =========  =====  =====  ======  =========  =======
clk                input      1      south  Metal2  54.24      54.24
scan_in[19:0]      input      20     south  Metal2  1715.04    1905.12
scan_out[19:0]     output     20     south  Metal2  1716.00    1770.72
cfg_wdata[31:0]    input      32     south  Metal2  1734.24    1998.24
cfg_awaddr[15:0]   input      16     south  Metal2  1740.00    1841.76
cfg_araddr[15:0]   input      16     south  Metal2  1743.84    1842.72
rst_n              input      1      south  Metal2  1768.80    1768.80
scan_en            input      1      south  Metal2  1779.36    1779.36
cfg_rdata[31:0]    output     32     south  Metal2  1783.20    1979.04
cfg_arready        output     1      south  Metal2  1785.12    1785.12
clk_cfg_phase      output     1      south  Metal2  1786.08    1786.08
scan_mode          input      1      south  Metal2  1788.00    1788.00
cfg_awready        output     1      south  Metal2  1794.72    1794.72
cfg_awvalid        input      1      south  Metal2  1795.68    1795.68
cfg_wready         output     1      south  Metal2  1796.64    1796.64
trig_in            input      1      south  Metal2  1797.60    1797.60
cfg_wvalid         input      1      south  Metal2  1798.56    1798.56
cfg_arvalid        input      1      south  Metal2  1800.48    1800.48
cfg_bvalid         output     1      south  Metal2  1818.72    1818.72
cfg_rready         input      1      south  Metal2  1821.60    1821.60
cfg_bready         input      1      south  Metal2  1822.56    1822.56
cfg_rvalid         output     1      south  Metal2  1824.48    1824.48
cfg_rresp[1:0]     output     2      south  Metal2  1844.64    1850.40
cfg_bresp[1:0]     output     2      south  Metal2  1845.60    1849.44
cfg_wstrb[3:0]     input      4      south  Metal2  1862.88    1877.28
rail_mod_en        output     1      south  Metal2  1946.40    1946.40
cfg_irq            output     1      south  Metal2  1948.32    1948.32
rail_mod_pgood     input      1      south  Metal2  1972.32    1972.32
dac_marker[3:0]    output     4      east   Metal3  223.02     387.66
dac_i[55:0]        output     56     east   Metal3  246.54     680.82
dac_valid[0]       output     1      east   Metal3  247.38     247.38
dac_q[55:0]        output     56     east   Metal3  301.98     692.58
dac_valid[1]       output     1      east   Metal3  949.62     949.62
dac_i[111:56]      output     56     east   Metal3  955.50     1367.10
dac_marker[7:4]    output     4      east   Metal3  956.34     1088.22
dac_q[111:56]      output     56     east   Metal3  1009.26    1397.34
dac_marker[11:8]   output     4      east   Metal3  1668.66    1782.06
dac_i[167:112]     output     56     east   Metal3  1669.50    2079.42
dac_q[167:112]     output     56     east   Metal3  1728.30    2102.94
dac_valid[2]       output     1      east   Metal3  2096.22    2096.22
dac_marker[15:12]  output     4      east   Metal3  2368.38    2501.94
dac_i[223:168]     output     56     east   Metal3  2382.66    2757.30
dac_q[223:168]     output     56     east   Metal3  2428.86    2807.70
dac_valid[3]       output     1      east   Metal3  2804.34    2804.34
=================  =========  =====  =====  ======  =========  =======

The supply pins are the top's TopMetal2 straps, which run across the whole width of the
block. The chip's grid connects to them from above.

.. printed by scripts/pin_table.tcl, as above (run 016)

=======  =========  ======  ==========  ==========  ==========  ==================  =================
Net      Layer      Straps  Direction   Width (um)  Pitch (um)  Centres             Extent
=======  =========  ======  ==========  ==========  ==========  ==================  =================
VSS      TopMetal2  47      horizontal  10.00       60.00       y 23.78 to 2783.78  x 2.40 to 2247.36
VDD_MOD  TopMetal2  47      horizontal  10.00       60.00       y 43.78 to 2803.78  x 2.40 to 2247.36
VDD_AON  TopMetal2  48      horizontal  5.00        60.00       y 10.00 to 2823.78  x 2.40 to 2247.36
=======  =========  ======  ==========  ==========  ==========  ==================  =================

The southernmost VDD_AON strap (y 10.00 um) ends at x 1,704.40 um. The other straps span
the die.

Power
=====

=======  =======  ==============================================================
Rail     Voltage  Feeds
=======  =======  ==============================================================
VDD_AON  1.2 V    the top: control port, memories, sequencers, clamps, outputs
VDD_MOD  1.2 V    the four partitions, switched by a load switch on the board
VSS      0 V      both, shared
=======  =======  ==============================================================

The power is estimated at 332.8 mW at the typical corner and the peak workload (run 016).
VDD_MOD carries 292.0 mW of it, 73.1 mW for each partition, and VDD_AON 40.4 mW.
The peak workload is the window of the testbench's workload run in which all four channels
play random symbols at two samples per symbol at full scale (41,581 to 184,449 ns of the
run's 190,134 ns), and the channels deliver samples throughout it. Glitch power is left
out, because the activity comes from a simulation without cell delays.

Supply taps
-----------

Sign-off feeds each rail at the chip's supply taps, each a point on a TopMetal2 strap of
its net, and the drop figures below hold for a chip grid that feeds the block at these
points. The taps of VDD_MOD and VSS lie only on straps that cross a partition, none on a
strap over the channel between two partitions. The current of each tap is the current that
leaves it in sign-off's static analysis.

.. printed by scripts/ir_map.py build/signoff/cpm_top_repair --config signoff/cpm_top_repair.toml --label "run 016"
   --rst, in make handoff-reports (run 016)

=======  =========  ======  =======  ============
Rail     Layer      x (um)  y (um)   Current (mA)
=======  =========  ======  =======  ============
VDD_AON  TopMetal2  1961.2  363.78   9.02
VDD_AON  TopMetal2  1961.2  1083.78  8.70
VDD_AON  TopMetal2  1961.2  1743.78  8.08
VDD_AON  TopMetal2  1961.2  2463.78  7.86
VDD_MOD  TopMetal2  418.8   223.78   55.33
VDD_MOD  TopMetal2  1256.2  763.78   41.19
VDD_MOD  TopMetal2  418.8   1183.78  24.41
VDD_MOD  TopMetal2  1256.2  1663.78  29.60
VDD_MOD  TopMetal2  418.8   2083.78  42.21
VDD_MOD  TopMetal2  1256.2  2563.78  50.96
VSS      TopMetal2  837.5   383.78   49.43
VSS      TopMetal2  837.5   1043.78  53.76
VSS      TopMetal2  837.5   1763.78  55.87
VSS      TopMetal2  837.5   2483.78  53.79
VSS      TopMetal2  1961.2  683.78   34.92
VSS      TopMetal2  1961.2  2123.78  29.58
=======  =========  ======  =======  ============

The taps of each rail carry the rail's load current within 0.2% (33.5 mA on VDD_AON,
243.3 mA on VDD_MOD, 277.5 mA on VSS). VDD_MOD's taps sit one over ``u_chan0``, two over
each of ``u_chan1`` and ``u_chan2`` and one over ``u_chan3``; VSS has one over the centre of
each partition and two on the column. ``scripts/ir_map.py`` also draws a map of each
rail's static drop over the die outline, with the taps and the worst node marked.

Static drop
-----------

The limit is the specification's 2% of the supply at 1.25 times the peak workload, split
into 0.8% inside the partition and 0.8% at the top (block specification, section Static IR
drop). The top's worst drop from the taps at the peak workload (run 016):

.. printed by scripts/ir_map.py, as above (run 016)

=======  ===============  ============  ==================  ================
Rail     Worst drop (mV)  Of 1.2 V (%)  At                  x, y (um)
=======  ===============  ============  ==================  ================
VDD_AON  2.64             0.220         place7302           1745.73, 657.89
VDD_MOD  8.36             0.697         u_chan3             859.40, 2475.90
VSS      5.27             0.439         cpm_antenna_eco_35  1738.32, 1379.70
=======  ===============  ============  ==================  ================

Every rail is within the top's 0.8%. The worst VDD_MOD node is a partition, ``u_chan3``
(8.4 mV), whose one tap lies 406 um from its centre. Sign-off's analysis draws each
partition's current (61 mA) from one node at its centre, which its grid netlist ties to
every one of the partition's 84 TopMetal1 pin shapes through 1 mOhm, so the current spreads
over the pins as over an ideal grid inside the partition, and the drop lies in the top's
straps between the taps and the partitions. These straps are 10 um wide on VDD_MOD and
VSS at a 60 um pitch; at 5 um, with no VSS tap over ``u_chan3``, run 010 read 0.93% on
VDD_MOD and 1.33% on VSS. The worst VSS and VDD_AON nodes now lie in the logic column.

Inside the partition, fed at its pins, the worst drop is 1.03 mV on VDD and 0.70 mV on VSS
(run 016). The sum of both levels on each rail, scaled to 1.25 times the peak workload:

.. printed by scripts/ir_budget.py (top and partition run 016)

=======  ======  ============  ======  ========  =====  ======
Rail     Top     Partition     Sum     At 1.25x  Limit  Result
=======  ======  ============  ======  ========  =====  ======
VDD_AON  0.220%  --            0.220%  0.275%    2%     within
VDD_MOD  0.697%  0.086% (VDD)  0.782%  0.978%    2%     within
VSS      0.439%  0.058% (VSS)  0.497%  0.621%    2%     within
=======  ======  ============  ======  ========  =====  ======

Every rail meets the block's 2%, and each level meets its own 0.8%.

Clocks
======

``clk`` (140 MHz, 7.142 ns) enters at the southwest corner. The block makes ``clk_cfg``
from it with a clock gate enabled on every other cycle, so ``clk_cfg`` is 14.284 ns and
every ``clk_cfg`` edge is a ``clk`` edge. The host drives and samples ``cfg_*`` on the
``clk`` rising edges that end a cycle in which ``clk_cfg_phase`` is high.

The block's tree is built for at most 5.1 ns of insertion delay from the ``clk`` pin and at
most 0.6 ns of skew over every register and SRAM clock pin of both levels. The port budgets
count from the mean clock arrival at the port registers, so they hold for neighbours whose
registers are clocked at that arrival.

================================================  ============  ============  ============
Figure (run 016 unless marked)                    Slow          Typical       Fast
================================================  ============  ============  ============
mean arrival at the clk port registers            3.395 ns      2.168 ns      1.498 ns
largest difference from that mean (run 012)      0.185 ns      0.121 ns      0.083 ns
mean arrival at the clk_cfg port registers        3.338 ns      2.112 ns      1.437 ns
largest difference from that mean (run 012)      0.108 ns      0.046 ns      0.027 ns
insertion delay, flat over both levels, latest    3.678 ns      2.391 ns      1.670 ns
skew, flat over both levels                       0.500 ns      0.355 ns      0.287 ns
partition clock pins                              1.959 to      1.235 to      0.838 to
                                                  2.138 ns      1.392 ns      0.966 ns
partition clock pin to its registers and SRAMs    1.219 to      0.802 to      0.560 to
                                                  1.544 ns      1.003 ns      0.707 ns
================================================  ============  ============  ============

The port register figures are sign-off's, at its own extraction of each corner. The flat
figures are those of ``make clock-insertion`` over 11,741 clock pins of both levels, on
sign-off's extraction at each corner. Insertion delay and skew are within their limits at
every corner.

Port budgets
============

The budgets are the delays outside the block that the mode constraints allow, counted from
the mean clock arrival at the port registers. Minimum delays are 0 ns. Inputs are taken as
driven by ``sg13g2_buf_4`` and outputs as loaded with 20 fF.

=======================================================  =============  ============  ==========  ===========
Ports                                                    Modes          Clock         Input, max  Output, max
=======================================================  =============  ============  ==========  ===========
``cfg_*``                                                func, standby  clk_cfg       6.4 ns      6.4 ns
``dac_*``                                                func, standby  clk           --          2.9 ns
``trig_in``, ``scan_en``, ``scan_mode``, ``scan_in``     func, standby  clk           3.2 ns      --
``clk_cfg_phase``, ``rail_mod_en``, ``scan_out``         func, standby  clk           --          2.9 ns
every clocked port                                       shift          clk at 40 ns  10.0 ns     10.0 ns
``rst_n``, ``rail_mod_pgood``                            every mode     none          see below   --
=======================================================  =============  ============  ==========  ===========

``rst_n`` and ``rail_mod_pgood`` are asynchronous. They are bounded to one period of
``clk`` from the pin to the first flop (7.142 ns, and 40 ns in shift), with the clock
latency ignored, and have no hold check.

Power sequence
==============

VDD_AON and VSS must be up whenever the block is used. VDD_MOD is switched by the load
switch that ``rail_mod_en`` drives (high for on), and the rail's supervisor must report on
``rail_mod_pgood`` (high for good). The block reads ``rail_mod_pgood`` through a two-flop
synchronizer, so it may change at any time.

The host starts the On sequence by writing ``PWR_CTRL.ON = 1``. The block waits for
power-good to be low, raises ``rail_mod_en``, waits for power-good, then resets the
partitions for 32 cycles with their clocks running and opens the clamps. The host must then
reload the pulse tables, which are lost with the rail. Each wait ends after ``(PWR_TIMEOUT
+ 1) x 256`` cycles of ``clk``, 7.49 ms at the reset value, with ``PGOOD_TIMEOUT`` set and
the rail off again. Because the On sequence waits for power-good to be seen low first, a
power-good that falls slowly after an Off or after ``rst_n`` delays the next On, up to the
time-out.

Writing ``PWR_CTRL.ON = 0`` closes the clamps, stops the partition clocks, gates the
partition inputs low and lowers ``rail_mod_en`` within four cycles. A loss of power-good
while the rail is on does the same, clears ``dac_valid`` within four cycles of the pin
falling and sets ``PGOOD_LOST``. The states and their order are given in the block
specification, section Power states.

Reset and test
==============

``rst_n`` is asynchronous and active low. It resets the whole top and is released through
one reset synchronizer on ``clk``. The ``clk_cfg`` domain leaves reset one ``clk`` cycle
later, from a ``clk`` register, so that its first cycle is two ``clk`` periods long
(block specification, section Reset). The registers that drive the playback SRAMs are
cleared two ``clk`` edges after assertion, on ``clk`` edges, so that ``rst_n`` never changes
an SRAM input between edges. A playback write whose response is still to come when
``rst_n`` falls is written whole or not at all. ``rst_n`` must be held asserted while VDD_AON comes up,
because the enables of the partition clock gates are undefined until then, and the
partition clocks stop at the first low phase of ``clk`` after it is asserted. After
``rst_n`` rises, the control port accepts an access within four ``clk_cfg`` cycles.

Every flop is on one of 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 3 are the top's, and chains 4c+4 to 4c+7 are those of partition c. Shift runs
at 25 MHz (40 ns) in mode shift, with ``scan_en`` and ``scan_mode`` high and both rails
on. ``scan_mode`` holds every clock gate open, bypasses both domains' resets, opens the
clamps and the partition input gating, and holds ``rail_mod_en`` high. ``rst_n`` must be
asserted after every scan session. Outside scan mode every ``scan_out`` reads 0.

=====================  ==============================
Chains                 Flops (scan shift simulation,
                       netlists of run 016)
=====================  ==============================
0 to 3 (top)           746, 743, 742, 741
4 to 19 (partitions)   546 or 547 each
=====================  ==============================

The memory BIST runs March C- on every SRAM through its BIST port, started by
``BIST_CTRL.START`` in the ON state, and reports in ``BIST_STATUS``. Every SRAM word holds
zero after a completed run.

Power intent
============

The power intent is written in UPF in ``power/cpm_top.upf``, with two power domains
(PD_AON and PD_MOD) on the shared ground, the isolation strategies of the partition
outputs and the power state table. The document Power intent describes it and the tools
that read it.

Views
=====

The hand-off views of release 1.3 are written by ``make handoff-1.3`` to
``build/cpm_top/views_repair`` from the database of the top's repair ECO, with the same
files as release 1.2's views in ``build/cpm_top/views_clock_eco``; run 016 wrote them. The ECOs of releases 1.2 and 1.3 keep the pins, the outline and every
placed cell of release 1.1.1, which their sign-off's frozen check confirms, so the pin
table above holds for them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Source
   * - cpm_top.gds
     - the GDS of the antenna ECO, with the partitions of their own antenna ECO and the SRAMs
       merged in
   * - cpm_top.lef
     - ``write_abstract_lef`` on the final database, pins and obstructions. From release 1.2 on,
       every pin also carries its antenna figures, which the abstract leaves out:
       ``ANTENNAGATEAREA`` on an input, the gate area of the cell and macro pins on its net,
       and ``ANTENNADIFFAREA`` on an output, the diffusion area of its drivers (and on an
       input with an antenna diode, the diode's). They are read from the cells' LEF models
       in the final database by ``scripts/lef_antenna.tcl`` after the views are written.
       The four address bits ``cfg_araddr[1:0]`` and ``cfg_awaddr[1:0]`` drive nothing and
       get no gate area.
   * - cpm_top_slow.lib, cpm_top_typ.lib, cpm_top_fast.lib
     - ``write_timing_model``, each corner in a session of its own, with the routed tree
       and the flow's SPEF
   * - cpm_top.v
     - the final netlist, with the partitions as ``cpm_channel`` instances
   * - cpm_top_slow.spef, cpm_top_typ.spef, cpm_top_fast.spef
     - sign-off's extraction of the top's nets at each corner, the parasitics that its
       timing, power and drop figures use, copied in by ``make signoff``
   * - cpm_top.spef
     - the flow's extraction of the top's nets (OpenRCX, the kit's nominal rules), which the
       timing models use
   * - cpm_top_func.sdc, cpm_top_standby.sdc, cpm_top_shift.sdc
     - the mode's constraints, read on the final database and written with every budget
       resolved

The timing models carry the routed clock tree with no derate, uncertainty or driving cell,
which the chip's constraints add. Their clock tree path gives the insertion delay from the
``clk`` pin. The netlist needs the partition's own netlist for ``cpm_channel``, which is
written with the partition's other views, its SPEF for each corner from sign-off's
extraction included, to ``build/cpm_channel/views_antenna``. The partition's LEF is that of
release 1.0, byte for byte, since the antenna ECO changes no pin or obstruction; make checks
it.

Limits and open items
=====================

The block is signed off. Run 012 ends both levels' sign-off with::

  SIGNOFF PASS cpm_channel_antenna: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpm_top_antenna: 31 passed; not applicable: rebuilt, faults, record

and every script of the project passed on its final databases: the floorplan check, scan
shift of all 20 chains, the power-cycle simulation, flat timing, clock insertion and skew
at three corners, the latency measurement, the UPF check, the four-state reset simulation
and the strict antenna reading of the partition and of the top with the partitions merged.
``signoff run --release`` passed at both levels on the same databases (cpm_channel_antenna
31 checks passed, cpm_top_antenna 32).

These limits apply to the figures in this note:

* The power and the drop are those of the typical corner, without glitch power (see
  Power).
* The top's DRC ran with the partitions and the SRAMs as black boxes, and density was not
  checked. The block carries no fill, so density is judged at chip level after fill.
* The partition's LEF carries no antenna figures for its inputs, so sign-off does not judge
  the wires that cross a partition's edge. The top places a diode beside each partition
  input pin and beside each of its gates that a partition output drives (1,308 diodes).
  The strict antenna reading of the top with the partitions merged judges those wires and
  the SRAM pins, and marks no gate over the cumulative ratio of 200 at either level.
* The timing models and the SPEF of the views come from the flow's extraction at nominal
  RC, and the figures of this note from sign-off's extraction at each corner. Sign-off's
  extraction rules are nominal only: its slow and fast SPEFs are the nominal capacitance
  times 1.12 and 0.88, with the same resistance.
