=====================================================
004: cpm_top placed with per-channel slices
=====================================================

The top was placed again after three changes: each channel's top logic moved into one
slice module (proved equal to the former top by a Yosys equivalence check of 20,141
points), the partition's abstract was written from its stitched placement (run 003), and
the chain outputs of the partitions pass to ``scan_out`` only in scan mode.

.. image:: img/cpm_top_place.png

The first placement after the partition's chains were stitched failed in func mode:

::

   worst slack max -0.927
     slack stages endpoints  start -> end
    -0.927      6         2  u_chan3 -> scan_out[*]
    -0.522      4         2  u_chan2 -> scan_out[*]

The partition's abstract now has arcs from clk to its ``scan_out`` pins, and the clamps
between them and the top's ``scan_out`` ports were open in func mode, so the last flop of
each chain was timed against the 2.9 ns output budget of a port that carries nothing in
that mode. The ``scan_out`` clamps now pass on ``scan_mode`` alone, which case analysis
holds at 0 in func and standby, and the rail is always on in shift, so the clamp still
isolates whenever the partition can be off. No timing exception was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 004
   * - worst slack, slow, func
     - +0.504 ns
     - +0.197 ns
   * - worst path
     - reset recovery, u_seq2
     - reset recovery, u_slice2/u_out
   * - placed cells
     - 20,009
     - 20,490
   * - floorplan check
     - passed
     - passed

The worst path in both runs is the recovery check from the clk reset synchronizer to the
far registers of the column, before any reset buffering by the clock-tree stage. The
playback SRAM read paths have 1.06 ns left, and the partition sample outputs to the dac
registers 1.01 ns. The synthesized top grew from 18,016 to 18,671 cells with the slice
module, mostly in the register banks, where the mapper chose nand2 cells in place of
o21ai cells for the same logic. The cause of that choice was not isolated.
