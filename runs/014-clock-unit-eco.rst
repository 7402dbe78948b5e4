==========================================
014: the clock unit's ECO (release 1.2)
==========================================

Run 014 is the first run of release 1.2's functional ECO on release 1.1.1's routed top
(flow variant ``clock_eco``, ``flow/scripts/clock_eco.tcl``). It samples ``rst_n`` in the
clk synchronizer alone and releases the clk_cfg domain from ``cfg_release``, a clk register
cleared by ``rst_clk_n`` (``eco/clock_reset.patch``), gives the clk_cfg gate's enable a net
and a driver of its own, and replaces the repair chains of ``rst_clk_n`` and ``rst_cfg_n``
with trees planned from where their flops lie (specification, section Reset feed). The
partition is not touched. Both levels were rebuilt in one working tree from an empty build
folder, with make called once for release 1.0 and 1.1.1 (``make handoff``) and then stage by
stage for release 1.2, so this is not the single ``make signoff`` from a fresh clone that
release 1.2 still needs.

Sign-off of the ECO's configuration gave ``SIGNOFF OPEN cpm_top_clock_eco (not signed off):
30 passed; open: goals; not applicable: rebuilt, faults, record``: two of the ECO's own
goals are missed, and signoff/pending lists them. That run wrote the configuration's rows
of runs/signoff.csv (``--record``). Release 1.2 is therefore not signed off, and ``signoff
run --release`` was not run.

.. image:: img/014_cpm_top_blocks.png

The split release of release 1.1.1
==================================

The clock and reset simulation releases ``rst_n`` at 20 offsets across the clk period and,
within 0.3 ns of an edge, forces each synchronizer's first stage to resolve to 0 and to 1.
On release 1.1.1's RTL, and on its routed netlist, the split comes where ``u_clk_reset``'s
first stage resolves to 0 and ``u_cfg_reset``'s to 1::

  FAIL release -0.300 ns, u_clk_reset.stage1 0, u_cfg_reset.stage1 1: clk_cfg edges at
       least two clk periods apart while rst_cfg_n is high
    1 clk_cfg edges one clk period after the previous one, first at e1 (2131.887 ns) after e0 (2124.745 ns)
  CLOCK RESET FAIL: 44 failed, 430 passed

The other 39 failures are release 1.1.1 releasing ``rst_cfg_n`` one edge earlier than
release 1.2's specification states. Release 1.2 passes on its RTL and on its routed
netlist (``CLOCK RESET PASS: 354 passed``).

The enable path
===============

Release 1.1.1 (sign-off's report of the antenna database, func, slow)::

  3.5073 ^ u_clock/u_clk_reset/stage2$_DFF_PN0_/CLK
  4.0453 v u_clock/u_clk_reset/_7_/Y (sg13g2_nand2_2)
  4.1649 ^ u_clock/_2_/Y (sg13g2_nand2_2)
  4.3260 ^ rebuffer8947/X (sg13g2_buf_16)
  4.8093 ^ place7323/X (sg13g2_buf_2)
  5.2938 ^ place7322/X (sg13g2_buf_1)
  5.7897 ^ place7321/X (sg13g2_buf_1)
  6.3234 ^ place7320/X (sg13g2_buf_1)
  6.9315 ^ place7316/X (sg13g2_buf_4)
  7.0760 ^ u_clock/u_cfg_gate/u_icg/GATE (sg13g2_slgcp_1)
  0.0744   slack (MET)

Release 1.2, the same query on sign-off's extraction of the ECO::

  3.5082 ^ u_clock/u_clk_reset/stage2$_DFF_PN0_/CLK
  4.0914 ^ u_clock/u_clk_reset/_7_/Y (sg13g2_nand2_2)
  4.2368 v cpm_clock_eco_enable/Y (sg13g2_nand2_2)
  4.4376 v cpm_clock_eco_enable_drive/X (sg13g2_buf_8, 170.7 fF)
  4.4884 v u_clock/u_cfg_gate/u_icg/GATE (sg13g2_slgcp_1)
  2.7364   slack (MET)

The 2.91 ns of repair buffering is gone: the path is the skew between the tap leaf and the
trunk, two NAND gates of the synchronizer's mux, the enable's own NAND gate and its buffer,
whose net runs about 880 um to the gate.

The reset trees
===============

The planner groups the reset pins by halving the longer side of their box, at most eight
a net, and sizes each buffer for 0.22 ns of output slew on its estimated load. Logic
inputs stay on the source net: in a first trial the NAND gate of ``clk_cfg_phase`` hung
from a leaf of the new tree, which put 1.2 ns in front of it and missed setup by 0.718 ns
at ``u_slice3/u_table/tbl_addr[6]``. Figures from ``scripts/reset_slew.sh`` on sign-off's
extraction at the slow corner (levels counted from the source), and recovery and removal
from sign-off's slack check. The worst recovery is now ``cfg_release`` to the clk_cfg
registers, timed to one clk period, and the faster feed raised removal at every corner:

==============================  ======================  ======================
Figure                          release 1.1.1           release 1.2
==============================  ======================  ======================
rst_clk_n buffers               294: buf_1 292, buf_2   262: buf_2 156, buf_4
                                1, buf_8 1              83, buf_8 19, buf_16 4
rst_clk_n levels                11                      5
rst_clk_n worst slew            0.889 ns                0.211 ns
rst_cfg_n buffers               187: buf_1 182, buf_2   168: buf_2 117, buf_4
                                3, buf_8 1, buf_16 1    44, buf_8 4, buf_16 3
rst_cfg_n levels                6                       5
rst_cfg_n worst slew            1.033 ns (its root)     0.222 ns
recovery, slow / typ / fast     +0.961 / +3.264 /       +3.669 / +4.857 /
                                +4.600 ns               +5.510 ns
removal, slow / typ / fast      +0.984 / +0.559 /       +1.346 / +0.776 /
                                +0.334 ns               +0.460 ns
==============================  ======================  ======================

The check fails on release 1.1.1's database, as it must (``RESET SLEW FAIL: rst_clk_n: 208
driver outputs over 0.3 ns, worst 0.8887 ns at place7685/X; rst_cfg_n: 139 driver outputs
over 0.3 ns, worst 1.0327 ns at u_clock/u_cfg_reset/_7_/Y``), and passes on release 1.2's.

Before and after
================

==============================  =================  =================
Figure (sign-off, top)          release 1.1.1      release 1.2
==============================  =================  =================
setup, worst                    +0.074 ns (gate)   +0.163 ns
setup off the gate's enable     +0.181 ns          +0.163 ns
hold, worst (fast)              +0.029 ns          +0.027 ns
placed cells                    24,107             24,059
cells added, removed, moved     --                 433, 483, 0
nets rerouted                   104                1,126
wire length                     1,876,030 um       1,892,864 um
power at the peak workload      332.7 mW           332.7 mW
drop VDD_MOD, VDD_AON, VSS      0.697, 0.219,      0.697, 0.219,
                                0.439%             0.439%
==============================  =================  =================

The worst path of release 1.2 is release 1.1.1's second, ``u_power/power_on`` to
``u_slice1/u_out/dac_q[39]``, unchanged in logic. It lost 17.5 ps to the router's rewiring
of neighbouring nets and of the capture clock's branch (at most 7 ps in any stage), and its
data path is mostly release 1.0's repair chain of ``power_on``'s fanout. The ECO's goals of
+0.181 ns setup and at most 510 rerouted nets are missed: the bound counted the 444 nets
whose pins change, and the router rewired 682 more as it routed them. Both stand in
signoff/pending. Flat timing over both levels reads +0.085 ns setup and +0.027 ns hold,
clock insertion 3.678, 2.390 and 1.670 ns and skew 0.500, 0.359 and 0.289 ns at the slow,
typical and fast corners, as in release 1.1.1. The frozen check passed with 483 removed
cells excepted and no start cell moved.

Own scripts on release 1.2, all passed, with their bad inputs failing in the same run: the
clock and reset simulation on the patched RTL and on the routed netlist (release 1.1.1's
RTL fails it), the reset slew script (release 1.1.1's database fails it), the strict
antenna reading of the top with the partitions merged (no gate over 200), the floorplan
check of both levels, scan shift of all 20 chains (11,717 flops), the power-cycle
simulation (33 checks), flat timing, clock insertion, the latency measurement on the
patched RTL, the UPF check on the ECO's netlist and the four-state reset simulation on the
patched RTL and on the ECO's netlist. The top's LEF of release 1.2 carries antenna figures
on every pin with loads. The clock and reset simulation first stopped on the routed
netlist, where it took the tie cell that the flow names after the old first stage for a
flop; its lookup now takes only a flop's own name, and it passed on a second call.

Repeatability
=============

Release 1.0's ``eco/6_final.odb`` rebuilt with run 013's digests (cpm_channel
2d90a678150347a1077f98346447a8ea, cpm_top e2d19d94fca917364f7c8bf3bbadc903), and release
1.1.1's antenna DEF with run 013's (cpm_channel 421665aeeb35cfd841f0baad47eaa1d9, cpm_top
0a15cbbd4399c43d31ff4c03dc4f3a26). Sign-off of release 1.1.1's top on the rebuilt
database passed with 32 checks, as in run 013.

Stage times
===========

==========================================  =================
Stage (15 cores, the flow at 8 threads)     Wall time
==========================================  =================
release 1.0 and 1.1.1, ``make handoff``     2 h 22 min
clock ECO, report and GDS                   9 min 30 s
views of release 1.2 with antenna figures   12 min 30 s
sign-off of cpm_top_clock_eco (-j 12)       27 min 40 s
own scripts of release 1.2                  10 min 50 s
strict antenna reading of the top           about 14 min
==========================================  =================

Not checked
===========

* One ``make signoff`` from a fresh clone, which release 1.2 needs before it can be signed
  off, has not run.
* ``signoff run --release`` was not run, since two goals are open.
* The reset trees' wire estimate (0.2 fF/um) was not calibrated against the extraction;
  the worst slews came out at 0.21 and 0.22 ns against the planned 0.22 ns.
