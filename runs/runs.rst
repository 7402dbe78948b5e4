====
Runs
====

Every flow run that decided something is listed here, with a record of its own. Timing is
at the slow corner (1.08 V, 125 C) in mode func, with 5% derates and 250 ps setup
uncertainty, scan flops and clock gates in, and ideal clocks before the clock tree. WNS
and TNS count only negative slack, so a met run shows 0 with its worst slack beside it.
Hold, overflow and DRC are first measured after the clock tree and global routing. From
run 005 on, rows marked sign-off are sign-off's extraction at every corner; the top's DRC
count of run 007 is of its GDS from before the ECO. Rows "ECO in" of run 011 are the
round's own timing on sign-off's extraction of the routing it starts from, with the flow's
constraints, which leave the scan enable free: they are not sign-off's figures. Rows
"antenna ECO" are sign-off's figures of release 1.1, and "clock ECO" those of release 1.2. The top's cells count every placed
instance but fill, its partitions and SRAMs included.

===  ===========  =============  ===========  =========  =========  ========  ===  ========  ==================
Run  Level        Stage          Worst slack  TNS        Hold       Overflow  DRC  Cells     Standard-cell area
===  ===========  =============  ===========  =========  =========  ========  ===  ========  ==================
001  cpm_channel  placement      -2.750 ns    -347.1 ns  --         --        --   not kept  not kept
002  cpm_channel  placement      +0.085 ns    0          --         --        --   29,273    374,977 um2
002  cpm_top      placement      +0.504 ns    0          --         --        --   20,009    332,786 um2
003  cpm_channel  placement      -0.143 ns    -0.54 ns   --         --        --   --        --
003  cpm_channel  clock tree     +0.046 ns    0          +0.099 ns  --        --   --        --
003  cpm_channel  global route   -0.050 ns    -0.18 ns   +0.100 ns  0         --   --        --
003  cpm_channel  GDS            +0.209 ns    0          +0.012 ns  0         0    31,198    411,876 um2
004  cpm_top      placement      +0.197 ns    0          --         --        --   20,490    not recorded
005  cpm_channel  clock tree     +0.053 ns    0          +0.100 ns  --        --   --        --
005  cpm_channel  global route   -0.078 ns    -0.18 ns   +0.089 ns  0         --   --        --
005  cpm_channel  GDS, flow      +0.167 ns    0          +0.037 ns  0         0    --        --
005  cpm_channel  sign-off       -0.108 ns    -0.37 ns   +0.028 ns  0         --   --        --
005  cpm_channel  ECO, sign-off  +0.061 ns    0          +0.041 ns  0         0    31,220    411,950 um2
006  cpm_top      clock tree     +0.066 ns    0          +0.098 ns  --        --   --        --
006  cpm_top      global route   --           --         --         0         --   --        --
007  cpm_top      clock tree     +0.067 ns    0          +0.098 ns  --        --   --        --
007  cpm_top      global route   +0.020 ns    0          +0.101 ns  0         --   --        --
007  cpm_top      GDS, flow      +0.229 ns    0          +0.015 ns  0         0    23,496    --
007  cpm_top      sign-off       -0.051 ns    -0.10 ns   +0.080 ns  0         --   --        --
007  cpm_top      ECO, sign-off  -1.425 ns    -7.84 ns   +0.088 ns  0         1    24,056    398,444 um2
008  cpm_top      ECO, sign-off  +0.175 ns    0          +0.097 ns  0         0    24,056    397,435 um2
009  cpm_channel  ECO, sign-off  +0.061 ns    0          +0.041 ns  0         0    31,225    411,960 um2
010  cpm_top      clock tree     +0.061 ns    0          +0.074 ns  --        --   --        --
010  cpm_top      global route   -0.120 ns    -0.12 ns   -0.021 ns  0         --   --        --
010  cpm_top      GDS, flow      +0.105 ns    0          -0.014 ns  0         0    --        --
010  cpm_top      sign-off       -0.269 ns    -0.46 ns   +0.001 ns  0         --   --        --
010  cpm_top      ECO, sign-off  +0.150 ns    0          +0.040 ns  0         0    24,209    397,671 um2
011  cpm_channel  clock tree     +0.053 ns    0          +0.100 ns  --        --   --        --
011  cpm_channel  global route   -0.078 ns    -0.11 ns   +0.089 ns  0         --   --        --
011  cpm_channel  GDS, flow      +0.167 ns    0          +0.037 ns  0         0    --        --
011  cpm_channel  ECO in         -0.108 ns    -0.37 ns   +0.028 ns  0         --   --        --
011  cpm_channel  ECO, sign-off  +0.061 ns    0          +0.041 ns  0         0    31,225    411,960 um2
011  cpm_top      clock tree     -0.010 ns    -0.01 ns   +0.085 ns  --        --   --        --
011  cpm_top      global route   -0.284 ns    -0.28 ns   +0.049 ns  0         --   --        --
011  cpm_top      GDS, flow      +0.063 ns    0          -0.062 ns  0         0    --        --
011  cpm_top      ECO in         -0.375 ns    -5.24 ns   -0.063 ns  0         --   --        --
011  cpm_top      ECO 2 in       -0.278 ns    -7.00 ns   -0.044 ns  0         --   --        --
011  cpm_top      ECO, sign-off  +0.081 ns    0          +0.032 ns  0         0    24,076    395,643 um2
012  cpm_channel  antenna ECO    +0.061 ns    0          +0.040 ns  0         0    31,247    412,079 um2
012  cpm_top      antenna ECO    +0.072 ns    0          +0.029 ns  0         0    24,115    395,855 um2
013  cpm_channel  antenna ECO    +0.061 ns    0          +0.040 ns  0         0    31,247    412,079 um2
013  cpm_top      antenna ECO    +0.074 ns    0          +0.029 ns  0         0    24,115    395,855 um2
014  cpm_top      clock ECO      +0.163 ns    0          +0.027 ns  0         0    24,067    397,448 um2
015  cpm_top      repair ECO     +0.152 ns    0          +0.029 ns  0         0    24,123    398,660 um2
016  cpm_channel  antenna ECO    +0.061 ns    0          +0.040 ns  0         0    31,247    412,079 um2
016  cpm_top      repair ECO     +0.155 ns    0          +0.029 ns  0         0    24,123    398,660 um2
===  ===========  =============  ===========  =========  =========  ========  ===  ========  ==================

Records:

* 001: first placement of the partition (runs/001-channel-first-placement.rst)
* 002: both levels placed within the trial-netlist target (runs/002-trial-netlist-placement.rst)
* 003: the partition through scan, clock tree and routing to GDS (runs/003-channel-first-route.rst)
* 004: the top placed with per-channel slices and quiet scan outputs (runs/004-top-placement-slices.rst)
* 005: the partition with its read registers placed, and an ECO round against sign-off's
  extraction (runs/005-channel-read-registers-eco.rst)
* 006: the top's clock trunks and tree, in four trials (runs/006-top-clock-trunk.rst)
* 007: the top routed to GDS, with its first sign-off and the project's own scripts
  (runs/007-top-first-full-pass.rst)
* 008: the top's second ECO round, which meets setup and hold at sign-off
  (runs/008-top-eco-round-2.rst)
* 009: the partition rebuilt with its present ECO script and signed off, the second time at
  the peak workload (runs/009-channel-resign.rst)
* 010: the top rebuilt against run 009's views with a fix for each class that run 008 left
  open (runs/010-top-closure-by-class.rst)
* 011: both levels from a clean checkout in one ``make signoff``, SIGNOFF PASS at both
  levels and release 1.0 (runs/011-clean-signoff.rst)
* 012: the antenna ECO on release 1.0's databases at both levels, SIGNOFF PASS of its
  configurations and release 1.1 (runs/012-antenna-eco.rst)
* 013: release 1.0 and its antenna ECO rebuilt and signed off by one ``make signoff`` from
  an empty build folder, with the ECO's diodes made in the order of their pins' names;
  release 1.1.1 (runs/013-one-command-signoff.rst)
* 014: the clock unit's functional ECO on release 1.1.1's top, release 1.2; sign-off open
  on two of the ECO's goals, setup by 17.5 ps and the count of rerouted nets
  (runs/014-clock-unit-eco.rst)
* 015: the top's repairs as a functional ECO on release 1.2's top, release 1.3; SIGNOFF
  PASS at both levels in a working tree, every goal met, the reset slew script failed on
  ``rst_clk_n``'s root; a second attempt lost with its machine (runs/015-top-repair-eco.rst)
* 016: release 1.0 to 1.3 rebuilt and signed off by one ``make signoff`` from an empty
  build folder, with the first playback reset stage on a leaf of ``rst_clk_n``'s tree;
  SIGNOFF PASS at both levels and with --release, the reset slew script passing; the
  playback reset simulation failed there for a harness fault and passed with the mended
  harness on the same build; release 1.3 (runs/016-release-1-3.rst)

Stage times
===========

Runs 012 to 016 time their stages in their records. Wall time of each stage of run 011, one clean ``make signoff`` on this machine (15 cores),
from the flow's logs and make's stamps. The flow ran at 8 threads. The partition's
sign-off runs beside the top's flow, so its time adds nothing to the total of 3 h 52 min.

==============================  ===============  ===============
Stage                           cpm_channel      cpm_top
==============================  ===============  ===============
synthesis                       16 s             14 s
floorplan                       25 s             22 s
placement                       5 min 37 s       3 min 35 s
clock tree                      1 min 53 s       1 min 18 s
global route                    3 min 12 s       48 min 2 s
detailed route                  26 min 24 s      38 min 47 s
finish                          1 min 45 s       2 min 2 s
ECO, first round                13 min 22 s      14 min 6 s
ECO, second round               --               12 min 54 s
views                           1 min 14 s       1 min 20 s
sign-off                        30 min 55 s      36 min 48 s
                                (-j 4)           (-j 12)
own scripts                     --               17 min 37 s
``signoff run --release``       11 min (-j 4)    15 min 13 s (-j 12)
==============================  ===============  ===============

The top's global route holds the flow's rounds of antenna repair and the second balancing
of the clock groups. Its first ECO round holds the antenna stage; its second, sign-off's
extraction, the ECO, the TopMetal2 clearing, the antenna stage, the report and the GDS.
The release runs followed the run and are not in its total.
