Own checks on the final partition
=================================

These are the project's checks under ``flow/checks/``, run on the routed
partition (route-3, ``6_final`` with its extracted SPEF) and, where a check
needs the top, on the top after its clock tree (top-cts-3), because the top
had not reached GDS. Each check was first seen to fail on a bad input; those
runs are listed in ``flow/checks/README.rst`` and
``flow/checks/sim/README.rst``.

Tenth make signoff run: clock pin pass (top base-eco5)
------------------------------------------------------

The tenth run (commit 49c805b's recipe, ``runs/make_signoff.rst``) adds one
ECO pass to the ninth run's top and keeps its partition. The own-check steps
of ``make signoff``, on the partition ``base-eco`` and the top ``base-eco5``:

.. code-block:: text

   check-flat            FAIL  setup/func/slow +0.054 ns, hold/func/fast +0.031 ns, setup/shift/slow +25.685 ns,
                               hold/shift/fast +0.031 ns; views against flat: slow 0.027 ns optimistic
                               (u_part2/cfg_flush; inputs 0.008 to 0.027, outputs 0.013 to 0.025 pessimistic),
                               fast 0.020 ns (u_part0/stat_band), limit 0.020 ns
   check-clock           FAIL  insertion 5.792 ns, skew 1.030 ns at slow; typical 3.691 and 0.687 ns; fast 2.547
                               and 0.518 ns; SRAM windows pass at slow and typical, and at fast u_sram_h01 and
                               u_sram_h23 of every partition are 0.014 to 0.049 ns behind
   check-area            PASS  hold buffers 3.34% (partition) and 1.25% (top); utilization 55.5%; channels 36.32 um
   sim-checks            PASS  reset X at both levels (216 cycles); scan flush through 2 partition chains of 2,668
                               and 8 top chains of 3,242 to 3,248
   power-ratio           FAIL  partition alone: quarter 46.6% (20.62 of 44.22 mW), idle 0.1%;
                               whole top flat: quarter 41.7% (95.57 of 229.36 mW), idle 5.6% (12.84 mW)
   ir-flat               PASS  VDD 1.36% (16.3 mV), VSS 1.37% (16.5 mV) at 1.25 times full load, limit 2%
   check-antenna-strict  FAIL  8 items: Ant.b, 2 on each of Metal4 to TopMetal2; 1 top flop at 200.4
                               (u_filter3.filter_plane[7].word[6], as on the ninth run)
   check-drc-topmetal2   PASS  TM2.bR: 0 markers

Against the ninth run, flat hold passes (+0.031 against -0.002 ns) and flat
setup drops from +0.108 to +0.054 ns. The top's registers behind the
stages cut to ``buf_8`` switch about 0.08 ns later, and the worst path now
runs from the top's reset synchronizer (``u_clock_root.u_reset_sync``) into
a clock gate enable of ``u_part1``. The slow view's optimism at the outputs is
gone; what is left is the inputs' offset, which comes from the coarse
transition index of the views' input checks (``runs/make_signoff.rst``,
tenth run; ``signoff/pending``, ``partition_view_accuracy``).

Ninth make signoff run: diodes at partition edges and SRAM inputs, TM2.bR
--------------------------------------------------------------------------

The ninth run (commit 5070706's recipe, ``runs/make_signoff.rst``) rebuilt
both levels from an empty build folder. The own-check steps of ``make
signoff``, on the partition ``base-eco`` and the top ``base-eco4``:

.. code-block:: text

   check-flat            FAIL  setup/func/slow +0.108 ns, hold/func/fast -0.002 ns (point_word[94]),
                               setup/shift/slow +25.683 ns, hold/shift/fast +0.032 ns; views against flat:
                               0.07 ns optimistic at slow (u_part1/busy; also scan_out, sp_valid, stat_*),
                               0.019 ns at fast, limit 0.020 ns
   check-clock           FAIL  insertion 5.891 ns, skew 1.205 ns at slow; typical 3.742 and 0.787 ns (skew fails);
                               fast 2.571 and 0.562 ns; SRAM windows pass at slow and typical, and at fast
                               u_sram_h01 and u_sram_h23 of every partition are 0.014 to 0.049 ns behind
   check-area            PASS  hold buffers 3.34% (partition) and 1.00% (top); utilization 55.5%; channels 36.32 um
   sim-checks            PASS  reset X at both levels (216 cycles); scan flush through 2 partition chains of 2,668
                               and 8 top chains of 3,242 to 3,248
   power-ratio           FAIL  partition alone: quarter 46.6% (20.62 of 44.22 mW), idle 0.1%;
                               whole top flat: quarter 42.0% (96.73 of 230.46 mW), idle 6.1% (14.05 mW)
   ir-flat               PASS  VDD 1.37% (16.5 mV), VSS 1.39% (16.7 mV) at 1.25 times full load, limit 2%
   check-antenna-strict  FAIL  8 items: Ant.b, 2 on each of Metal4 to TopMetal2; 1 top flop at 200.4
                               (runs/antenna_strict.rst)
   check-drc-topmetal2   PASS  TM2.bR: 0 markers

``make check-clock-partition`` on the same partition, run by hand beside
the top's ECO: insertion 3.807 ns and skew 0.739 ns at slow (fails), 0.470
and 0.350 ns at typical and fast; at fast the SRAM clocks of u_sram_h01 and
u_sram_h23 are 0.042 to 0.049 and 0.014 to 0.018 ns behind their capture
registers.

Eighth make signoff run: views, repair margins and gate diodes
--------------------------------------------------------------

The eighth run (commit b0e8594's recipe, ``runs/make_signoff.rst``) rebuilt
both levels from an empty build folder. The partition repeats the seventh
run's; the top is new. The own-check steps of ``make signoff``, on the top
``base-eco4``:

.. code-block:: text

   check-flat            PASS  setup/func/slow +0.099 ns, hold/func/fast +0.021 ns, setup/shift/slow +25.460 ns,
                               hold/shift/fast +0.020 ns; views against flat, 21 pin groups of 4 instances: largest
                               optimism 0.016 ns at slow (u_part3/busy) and 0.006 ns (func) / 0.005 ns (shift) at
                               fast, limit 0.020 ns
   check-clock           FAIL  insertion 5.801 ns, skew 1.181 ns at slow (earliest u_clock_root.u_reset_sync.stage2
                               at 4.621 ns, latest u_part1/u_reader.release_delay[3]); typical 3.717 and 0.816 ns
                               (skew fails); fast 2.579 and 0.614 ns; SRAM windows pass at slow and typical, and
                               at fast u_sram_h01, u_sram_h23 and u_sram_u of every partition are 0.007 to 0.066 ns
                               behind their capture registers
   check-area            PASS  hold buffers 3.38% (partition) and 1.35% (top); utilization 55.3%; channels 36.32 um
   sim-checks            PASS  reset X at both levels (216 cycles); scan flush through 2 partition chains of 2,668
                               and 8 top chains of 3,242 to 3,248
   power-ratio           FAIL  partition alone: quarter 46.7% (20.64 of 44.23 mW), idle 0.1%;
                               whole top flat: quarter 41.9% (96.38 of 230.11 mW), idle 5.9% (13.49 mW)
   ir-flat               PASS  VDD 1.39% (16.7 mV), VSS 1.36% (16.3 mV) at 1.25 times full load, limit 2%
   check-antenna-strict  FAIL  110 items: Ant.b Metal2 14, Metal3 16, 20 on each of Metal4 to TopMetal2;
                               11 cells (make antenna-strict-cells, runs/antenna_strict.rst)

The view check passes for the first time at every corner and mode. The
flat clock and the power ratios did not move, since neither clock tree
changed.

Seventh make signoff run: from an empty build folder
----------------------------------------------------

The seventh run (commit 06df724, ``runs/make_signoff.rst``) rebuilt both
levels from an empty build folder, and its own-check steps ran on its top
``base-eco4``, which equals the sixth run's ``base-eco6``. Power ratio,
flat IR, strict antennas and flat timing repeat the figures below. The flat
clock, area and simulation checks, not finished on ``base-eco6``, ran to the
end:

.. code-block:: text

   check-clock           FAIL  insertion 5.824 ns, skew 1.172 ns at slow (earliest u_clock_root.u_reset_sync.stage2
                               at 4.652 ns, latest u_part1/u_reader.release_delay[3] at 5.824 ns); typical 3.727 and
                               0.803 ns (skew fails); fast 2.586 and 0.597 ns; SRAM windows pass at slow and typical,
                               and at fast u_sram_h01, u_sram_h23 and u_sram_u of every partition are 0.007 to
                               0.066 ns behind their capture registers (window 0 to 0.5 ns ahead)
   check-area            PASS  hold buffers 3.38% (partition) and 1.17% (top); utilization 55.3%; channels 36.32 um
   sim-checks            PASS  reset X at both levels (216 cycles); scan flush through 2 partition chains of 2,668
                               and 8 top chains of 3,242 to 3,248

``make check-clock-partition`` on the run's partition (``base-eco``), run
after the target:

.. code-block:: text

   insertion/slow  3.898 ns   skew/slow  0.830 ns (FAIL, from u_sram_h23.u_macro/A_CLK at 3.068 ns)
   insertion/typ   2.509 ns   skew/typ   0.542 ns
   insertion/fast  1.771 ns   skew/fast  0.425 ns
   sram/fast       u_sram_h01, u_sram_h23, u_sram_u 0.007 to 0.066 ns behind their capture registers (FAIL)

The SRAM misses at fast are the partition's own, so they appear in each of
the four copies at the top.

Sixth make signoff run: partition base-eco, top base-eco6
---------------------------------------------------------

The own checks of the current recipe, on the partition ``base-eco`` and the
top ``base-eco6`` (the final ECO pass with the fanout split, run again after
the sixth run, ``runs/make_signoff.rst``), with the commands of ``make
signoff``'s own-check steps, started at 18:58 beside the top's sign-off.

.. code-block:: text

   check-flat            FAIL  setup/func/slow +0.105 ns, hold/func/fast +0.014 ns, setup/shift/slow +25.774 ns,
                               hold/shift/fast +0.014 ns (0 loaded drivers without parasitics); view against flat:
                               slow passes (largest optimism -0.007 ns at u_part0/cfg_flush), fast fails in both
                               modes (0.036 ns at u_part2/busy; busy, scan_out, sp_valid, sp_word, stat_* optimistic)
   power-ratio           FAIL  partition alone: quarter 46.7% (20.64 of 44.23 mW), idle 0.1%;
                               whole top flat: quarter 41.9% (95.86 of 228.70 mW), idle 5.8% (13.26 mW);
                               815,595 pins annotated, 0 unannotated
   check-antenna-strict  FAIL  560 items: Ant.b Metal2 14, Metal3 82, 116 on each of Metal4 to TopMetal2
   ir-flat               PASS  VDD 1.39% (16.7 mV), VSS 1.32% (15.8 mV), at 1.25 times full load, limit 2%
   check-clock, check-area, sim-checks
                         not ended when this record was written

The partition's power split at the typical corner (``make power-ratio``):

.. code-block:: text

   kind, mW                       cells  workload   quarter      idle quarter %
   clock tree, ahead of gates       254    5.7852    5.7852    0.0013     100.0
   clock tree, behind gates        3396   14.4911    6.4772    0.0047      44.7
   clock gates                      649    0.9568    0.4977    0.0025      52.0
   flops, ungated                    25    0.2256    0.1945    0.0025      86.2
   flops, gated                    5311   13.2891    4.5814    0.0068      34.5
   logic                         376908    9.4867    3.1066    0.0189      32.7

The flat top's power run first stopped in OpenSTA's ``read_vcd`` with only
``Error: stoll``. The reader has no case for a real-valued change, so it
takes the identifier after the value for a change of its own. In the flat
top's dump the SRAM model's first real change is ``r652.806 #hb``, and
``#hb`` was read as a time. Identifiers such as ``U4/`` or ``X?F`` do not
stop the read but put changes on other nets. The windowed dump
(``flow/power/window.awk``) now leaves out the SRAM models' real variables
(the clock edge times of the behavioral model, which carry no net's
activity) and counts them (32 variables and 37,632 changes in the flat
top's workload window). Any other value line that the reader cannot take
fails the window. A dump cut before the window's end still fails, and a
window summary without the count fails the flat power run. The partition's
ratios read the same with the corrected windows (46.7% and 0.1%).

Route-6-eco2's rebuild with base-eco4: the final databases of both levels
--------------------------------------------------------------------------

The own-check steps of ``make signoff``'s fourth run (commit 94e74ff,
``runs/make_signoff.rst``), on the partition ``base-eco`` (route-6-eco2's
figures) and the top after its four ECO passes (``base-eco4``). From commit
82540ac the flat sessions link netlists written from the databases and fail
when a loaded driver has no extracted parasitics.

.. code-block:: text

   check-flat            FAIL  setup/func/slow -0.038 ns (tns -0.055, 2 endpoints); hold/func/fast and hold/shift/fast
                               +0.032 ns; setup/shift/slow +25.887 ns; annotation: 0 loaded drivers without parasitics
                               (2,276 drivers without loads) in every session
   check-clock           FAIL  insertion/slow 6.591 ns, skew/slow 1.496 ns, skew/typ 0.843 ns; insertion/typ 4.103 ns,
                               insertion/fast 2.731 ns, skew/fast 0.561 ns pass; every SRAM 0.015 to 0.241 ns ahead of
                               its capture flops at slow
   check-area            PASS  hold buffers 2.63% (partition) and 3.95% (top); utilization 52.5%; channels 36.32 um
   sim-checks            PASS  reset X at both levels for 216 cycles; scan flush, partition 2 x 2,668, top chains of
                               3,248 (chain 7: 3,242)
   power-ratio           FAIL  partition alone: quarter 41.9% (14.77 of 35.28 mW), idle 0.1%;
                               whole top flat: quarter 39.98% (79.58 of 199.05 mW), idle 9.1% (18.10 mW)
   ir-flat               PASS  VDD 1.44% (17.3 mV), VSS 1.40% (16.8 mV), at 1.25 times full load, limit 2%
   check-antenna-strict  FAIL  640 items: Ant.b Metal2 20, Metal3 20, 150 on each of Metal4 to TopMetal2 (base-eco2: 632)

The flat setup miss runs from the top register ``u_timer.flush`` through
three top buffers into the partition pin ``cfg_flush`` of ``u_part2`` and on
to the enables of its clock gates ``u_counts.g_pair[2].g_group[4]`` and
``[1]``. Sign-off, which reads the partition as its Liberty view, times the
same path at +0.211 ns at the pin: the view's setup constraint there is a
scalar 3.477 ns (falling, slow), while the flat path needs the equivalent
of 3.73 ns (0.25 ns more). The gap is the views', so paths into the
partitions need that margin at the top until the views carry it; it is
listed in ``signoff/pending`` (``top_flat_setup``). Flat hold now equals
sign-off's (+0.032 ns): the -0.050 ns that base-eco2 read below came from the
finish stage's netlist, which lacks the antenna diodes, so that OpenSTA had
dropped the extracted parasitics of the 2,276 nets that name one (without
an error). The earliest sink at slow is now a top filter register (5.094
ns); the reset synchronizer, which base-eco2 clocked earliest, sits behind
one of the final pass's clock buffers.

Route-6-eco2's rebuild with base-eco2
-------------------------------------

The checks on the partition as ``make signoff`` rebuilt it (``base-eco``,
route-6-eco2's figures) and on the top after its second ECO pass
(``base-eco2``, top-route-5), with ``SPB_PARTITION_VARIANT=base-eco
CHECKS_TOP_RESULTS=build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base-eco2``,
the same commands as ``make signoff``'s own-check steps (21:28 to 22:08).

.. code-block:: text

   check-flat            FAIL  setup/func/slow -0.216 ns (tns -0.562); hold/func/fast and hold/shift/fast -0.050 ns;
                               setup/shift/slow +25.905 ns; every level linked, 16 SRAMs, 0 cells without Liberty
   check-clock           FAIL  insertion/slow 6.588 ns, skew/slow 1.620 ns, skew/typ 0.934 ns; insertion/typ 4.102 ns,
                               insertion/fast 2.721 ns, skew/fast 0.554 ns pass; every SRAM 0.015 to 0.241 ns ahead of
                               its capture flops at slow
   check-area            PASS  hold buffers 2.63% (partition) and 3.94% (top); utilization 52.5%; channels 36.32 um
   sim-checks            PASS  reset X at both levels for 216 cycles; scan flush, partition 2 x 2,668, top chains of
                               3,248 (chain 7: 3,242)
   power-ratio           FAIL  partition alone: quarter 41.9% (14.77 of 35.28 mW), idle 0.1%;
                               whole top flat: quarter 40.0% (79.63 of 199.10 mW), idle 9.1% (18.05 mW)
   ir-flat               PASS  VDD 1.44% (17.3 mV), VSS 1.40% (16.8 mV), at 1.25 times full load, limit 2%
   check-antenna-strict  FAIL  632 items: Ant.b Metal2 24, Metal3 24, 146 on each of Metal4 to TopMetal2

The flat hold miss is one top register pair, ``u_input.accepted_plane[6].word[9]``
to the scan input of ``u_config.release_delay[0]`` (launch clock 2.503 ns,
capture 2.794 ns, 0.050 ns of CRPR); sign-off's own timing of the same
database puts every hold path at +0.030 ns or more. The cause was found
later: the finish stage's netlist lacks the antenna diodes, so the path's
launch net had no parasitics; with a netlist written from the database the
same check reads +0.030 ns (see the base-eco4 section). The skew runs from the reset synchronizer's
second stage, clocked early on purpose, to a partition register; the whole
top's power ratios pass, the partition judged alone does not. The same
checks on ``base-eco`` (the first ECO pass, run by ``make signoff``) read:
flat setup -0.252 ns and hold -0.050 ns; insertion 6.589 ns and skew
1.620 ns at slow; the whole top's quarter 40.0% of 198.87 mW and idle 9.1%;
flat IR VDD 1.44%, VSS 1.39%; 678 strict antenna items; area and simulation
as above.

Route-6-eco2 with top-route-4: the final databases of both levels
-----------------------------------------------------------------

The checks on the signed-off partition (route-6-eco2, ``6_final`` with its
SPEF, the capacitance scaled per corner) and on the routed top of
top-route-4 (variant ``r4-antenna``: detailed route capped at nine
iterations, 455 violations left, no antenna repair), with
``SPB_PARTITION_VARIANT=base-eco2
CHECKS_TOP_RESULTS=build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/r4-antenna``.

``make check-flat`` (each level's final netlist and SPEF, every mode and corner):

.. code-block:: text

   CHECK FAIL setup/func/slow: wns -1.463 ns, tns -51.833 ns, limit 0.000
   CHECK FAIL hold/func/fast: wns -0.072 ns, tns -0.081 ns, limit 0.000
   CHECK FAIL hold/shift/fast: wns -0.072 ns, tns -0.081 ns, limit 0.000
   CHECK PASS setup/shift/slow: wns 25.615 ns
   (typical and the rest of the reports written; 6 corners and modes linked, 16 SRAMs, 0 cells without Liberty)

The setup miss is sign-off's (the top's paths across the spine into clock
gate enables, ``runs/chamoli_spb_signoff.rst``). The hold miss,
``u_input.accepted_plane[0].word[16]`` to ``u_filter2.filter_plane[0].word[16]``,
lies between two of the top's registers whose clocks arrive 0.41 ns apart at
the fast corner; sign-off, which reads the partition through its views, reads
-0.007 ns at another pair.

``make check-clock`` (flat across both levels, every register and SRAM clock pin):

.. code-block:: text

   CHECK FAIL insertion/slow: 6.768 ns at u_part0/u_counts.g_pair[3].g_row[0].own[0]$_DFF_PN0_/CLK, limit 5.100
   CHECK FAIL skew/slow: 2.603 ns, from 4.166 at u_clock_root.u_reset_sync.stage2$_DFF_PN0_/CLK to 6.768, limit 0.700
   level chamoli_spb     4634 sinks, arrival 4.166 to 6.100 ns
   level u_part0         5344 sinks, arrival 5.750 to 6.768 ns
   level u_part1         5344 sinks, arrival 5.674 to 6.693 ns
   level u_part2         5344 sinks, arrival 5.581 to 6.600 ns
   level u_part3         5344 sinks, arrival 5.532 to 6.550 ns
   CHECK PASS insertion/typ: 4.202 ns            CHECK FAIL skew/typ: 1.566 ns
   CHECK PASS sram/*/u_partN/*: all 16 SRAMs 0.015 to 0.241 ns ahead of their capture flops at slow

With the top's routed clock wires the partitions' clock pins arrive 3.06 to
3.27 ns after ``clk`` at slow (1.16 ns of it from the west port through the
root mux); the partitions' own trees add 2.48 to 3.50 ns.

``make check-clock-partition CHECKS_PARTITION_STAGE=final`` (route-6-eco2 alone):

.. code-block:: text

   CHECK PASS insertion/slow: 3.495 ns     CHECK FAIL skew/slow: 1.019 ns, from 2.477 at u_sram_v.u_macro/A_CLK to 3.495, limit 0.700
   CHECK PASS insertion/typ: 2.170 ns      CHECK PASS skew/typ: 0.628 ns
   CHECK PASS insertion/fast: 1.435 ns     CHECK PASS skew/fast: 0.400 ns
   CHECK PASS sram/slow: u_sram_h01 0.015 to 0.042, u_sram_h23 0.141 to 0.156, u_sram_u 0.222 to 0.241, u_sram_v 0.158 to 0.174 ns ahead

``make check-area``:

.. code-block:: text

   CHECK PASS hold_buffers/spb_partition: 2.63% (21673 of 823184 um2 of standard cells), limit under 10.0%
   CHECK PASS utilization/spb_partition: 52.5% (cells 823184 um2, macros 602601 um2, core 2716766 um2), target 52.0 +- 5.0
   CHECK PASS hold_buffers/chamoli_spb: 5.30% (34423 of 649129 um2 of standard cells), limit under 10.0%
   CHECK PASS channel/u_part0-u_part1 and u_part2-u_part3: 36.32 um, limit 40.0 (edges 0 to 20 um)

``make sim-checks SIM_STAGE=final`` (final netlists of both levels):

.. code-block:: text

   CHECK PASS reset_x spb_partition busy, sp_valid, sp_word, stat_* and scan_out known for 216 cycles
   CHECK PASS reset_x chamoli_spb point_valid, point_word and scan_out known for 216 cycles
   CHECK PASS scan_shift spb_partition lengths 0:2668 1:2668 match the netlist
   CHECK PASS scan_shift chamoli_spb lengths 0:3248 1:3248 2:3248 3:3248 4:3248 5:3248 6:3248 7:3242 match the netlist

``make ir-flat POWER_CHECK_RESULTS=...base-eco2 POWER_CHECK_TOP_RESULTS=...r4-antenna``
(the partition grids included, five taps per rail on TopMetal2):

.. code-block:: text

   loads at 1.25 times full load: each partition 55.8774 mW, top with the four partitions 296.2045 mW, supply 1.2 V
   the top's own cells take the workload's activity (58.156053 mW at full load, 115948 of 115948 pins from the VCD)
   VDD: partition own worst 0.959 mV, top worst 22.236 mV
   CHECK PASS ir_flat 6_final VDD: 22.236 mV, 1.85% of 1.2 V (at most 2.0%), at FILLER_48_8569 (4113.6000, 1546.0200) Metal1
   VSS: partition own worst 0.976 mV, top worst 20.245 mV
   CHECK PASS ir_flat 6_final VSS: 20.245 mV, 1.69% of 1.2 V (at most 2.0%), at FILLER_40_4 (2.4000, 1512.0000) Metal1

The worst points are the spine's ends on the east and west edges, furthest
from the taps on the north and south edges (route-6 with the placed top:
VDD 1.11%, VSS 1.76%).

``make power-ratio POWER_CHECK_RESULTS=...base-eco2 POWER_CHECK_TOP_RESULTS=...r4-antenna``:

.. code-block:: text

   CHECK FAIL power_ratio spb_partition 6_final quarter: 14.7663 of 35.2780 mW, 41.9% (at most 40%)
   CHECK PASS power_ratio spb_partition 6_final idle: 0.0347 of 35.2780 mW, 0.1% (at most 15%)
   CHECK FAIL power_ratio chamoli_spb: a final top netlist exists, but the flat top run is not written yet

The check refuses the top rather than skip it: the flat run of the whole
top's idle, quarter and workload power is not written.

The flat top run was then written (``flow/checks/README.rst``, Power ratios
at the top) and run on the same two databases. Its figures, standard cells
only, the top's own cells and all four partitions, SRAMs left out:

.. code-block:: text

   workload   204.48 mW (top's own cells 62.94 mW)
   quarter     39.3% of full load (top's own cells 29.65 mW)   at most 40%: passes
   idle         8.4% of full load (top's own cells 17.01 mW)   at most 15%: passes

Most of the idle figure is the top's own clock tree ahead of the root gates,
which runs at every load. ``make power-ratio`` still exits 1, since the
partition judged alone reads 41.9% at quarter load (above). The reports of
this run were lost with its machine; the figures are those it printed.

``make check-antenna-strict ANTENNA_GDS=...r4-antenna/6_final.gds`` (the
kit's antenna deck without its credit for drivers joined only on a higher
metal; 04:10 to about 05:20):

.. code-block:: text

   antenna_strict chamoli_spb: Ant.b_Metal2 24
   antenna_strict chamoli_spb: Ant.b_Metal3 420
   antenna_strict chamoli_spb: Ant.b_Metal4 612
   antenna_strict chamoli_spb: Ant.b_Metal5 612
   antenna_strict chamoli_spb: Ant.b_TopMetal1 612
   antenna_strict chamoli_spb: Ant.b_TopMetal2 612
   CHECK FAIL antenna_strict chamoli_spb: 2892 items

The top was streamed without antenna repair (212 nets by the router's own
check), and no diodes stand beside the partitions' pins. The markers were
not sorted into those two kinds in this pass; the equal counts on Metal4 to
TopMetal2 suggest the same gates counted on each layer above Metal3.

Route-6
-------

The partition's checks on route-6's final partition (outline 2018.88 x
1353.24 um, ``6_final`` with its SPEF, the capacitance scaled per corner).

``make check-clock-partition CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK PASS insertion/slow: 3.486 ns at u_counts.g_pair[3].g_row[0].own[0]$_DFF_PN0_/CLK, limit 5.100
   CHECK FAIL skew/slow: 1.013 ns, from 2.473 at u_sram_v.u_macro/A_CLK to 3.486, limit 0.700
   CHECK PASS sram/slow/u_sram_h01.u_macro: B_CLK 2.678 ns, 18 capture registers lead by 0.006 to 0.033, window 0.000 to 0.500
   CHECK PASS sram/slow/u_sram_h23.u_macro: B_CLK 2.493 ns, 18 capture registers lead by 0.135 to 0.150
   CHECK PASS sram/slow/u_sram_u.u_macro: B_CLK 2.485 ns, 18 capture registers lead by 0.216 to 0.236
   CHECK PASS sram/slow/u_sram_v.u_macro: B_CLK 2.473 ns, 18 capture registers lead by 0.153 to 0.168
   CHECK PASS insertion/typ: 2.163 ns      CHECK PASS skew/typ: 0.625 ns
   CHECK PASS insertion/fast: 1.430 ns     CHECK PASS skew/fast: 0.398 ns
   CHECK PASS sram/typ and sram/fast: every SRAM 0.012 to 0.164 ns ahead

Every SRAM clock stays inside its window at every corner, ``u_sram_h01``
closest to its flops (6 ps at slow). The skew at slow is 1.01 ns (route-5:
1.06 ns), from the earliest SRAM clock to the latest register.

``make check-area CHECKS_TOP_STAGE=grt CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   hold buffers by cell: sg13g2_dlygate4sd3_1 1324 sg13g2_buf_1 1 sg13g2_buf_16 1
   CHECK PASS hold_buffers/spb_partition: 2.63% (21673 of 823130 um2 of standard cells), limit under 10.0%
   CHECK PASS utilization/spb_partition: 52.5% (cells 823130 um2, macros 602601 um2, core 2716766 um2), target 52.0 +- 5.0

The top's figures in that run are top-route-3's at global route, as below.

Gate-level simulation of the partition alone (``flow/checks/sim/check.sh``
with the route-6 database):

.. code-block:: text

   CHECK PASS reset_x spb_partition busy, sp_valid, sp_word, stat_* and scan_out known for 216 cycles
   CHECK PASS scan_shift spb_partition lengths 0:2668 1:2668 match the netlist

Route-6 with top-route-4
------------------------

The flat checks on route-6's final partition in all four places and the top
of top-route-4 at its global route (route-6's views, die 4114.08 x
3039.12 um). Sta has no wire estimate, so the top's wires are left out, as
in the route-5 runs below: these figures show the partitions' paths in
place and the shape of the tree, not the top's own timing.

``make check-area CHECKS_TOP_STAGE=grt CHECKS_PARTITION_STAGE=final``
(top from top-route-4):

.. code-block:: text

   CHECK PASS hold_buffers/chamoli_spb: 5.30% (34423 of 649129 um2 of standard cells), limit under 10.0%
   utilization/chamoli_spb: 92.6% (cells 649129 um2, macros 10928117 um2, core 12503183 um2)
   CHECK PASS channel/u_part0-u_part1: 36.32 um, limit 40.0      (and u_part2-u_part3; edges 0 to 20 um)

``make check-clock`` (top-route-4 at global route, route-6 final):

.. code-block:: text

   CHECK PASS insertion/slow: 5.020 ns at u_part0/u_counts.g_pair[3].g_row[0].own[0]$_DFF_PN0_/CLK, limit 5.100
   CHECK FAIL skew/slow: 1.976 ns, from 3.044 at u_clock_root.u_reset_sync.stage2$_DFF_PN0_/CLK to 5.020, limit 0.700
   level chamoli_spb     4634 sinks, arrival 3.044 to 4.556 ns
   level u_part0         5344 sinks, arrival 4.007 to 5.020 ns
   level u_part1         5344 sinks, arrival 3.821 to 4.834 ns
   level u_part2         5344 sinks, arrival 3.744 to 4.757 ns
   level u_part3         5344 sinks, arrival 3.643 to 4.656 ns
   CHECK PASS insertion/typ: 3.148 ns     CHECK FAIL skew/typ: 1.217 ns
   CHECK PASS insertion/fast: 2.124 ns    CHECK FAIL skew/fast: 0.785 ns
   CHECK PASS sram/*/u_partN/*: all 16 SRAMs 0.006 to 0.236 ns ahead of their capture flops at slow

Without the top's wires the four partitions' clock pins arrive 0.36 ns
apart (u_part3 first, u_part0 last); the flow's estimate with wires puts
the top's registers at 5.92 ns. The earliest sink is again the reset
synchronizer, clocked early on purpose.

``make check-flat CHECKS_TOP_STAGE=grt CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK FAIL setup/func/slow: wns -0.568 ns, tns -6.367 ns, limit 0.000
   CHECK FAIL hold/func/fast: wns -0.281 ns, tns -70.310 ns, limit 0.000
   CHECK PASS setup/shift/slow: wns 27.216 ns, tns 0.000 ns, limit 0.000
   CHECK FAIL hold/shift/fast: wns -0.281 ns, tns -70.347 ns, limit 0.000

The setup misses are route-6's own (the hit counts' clock-gate enables,
-0.568 ns in the partition's sign-off), in the four copies. The hold misses
lie between the top's registers (``u_dedupe``, ``u_input`` to ``u_status``
and the filters), as in the route-5 run, where the top's clock wires are
missing.

Gate-level simulation of the top on its placed database (top-route-4) with
route-6's final partition netlist in each copy (``flow/checks/sim/check.sh``):

.. code-block:: text

   CHECK PASS reset_x chamoli_spb point_valid, point_word and scan_out known for 216 cycles
   CHECK PASS scan_shift chamoli_spb lengths 0:3248 1:3248 2:3248 3:3248 4:3248 5:3248 6:3248 7:3242 match the netlist

Each top chain is a partition chain (2,668 flops) and 580 top flops (574 on
chain 7).

``make ir-flat`` (partition route-6 final in each copy, top placed from
top-route-4 on the derived die, the five taps per rail of the plan):

.. code-block:: text

   CHECK PASS ir_flat 6_final VDD: 13.370 mV, 1.11% of 1.2 V (at most 2.0%), at the top cell output356 (4113.0900, 1591.5470) Metal1
   CHECK PASS ir_flat 6_final VSS: 21.146 mV, 1.76% of 1.2 V (at most 2.0%), at the top cell u_clock_root.u_root_mux.u_cell (4.5260, 1428.5110) Metal1

Against route-5 with top-route-3 (0.96% and 1.79%), VDD's worst point, at
the east end of the spine, drops 0.15 points more with route-6's paired
straps and the narrower die; VSS is within 0.03 points.

Route-5
-------

The same checks on route-5's final partition (``6_final`` with its SPEF, the
capacitance scaled per corner) and, where a check needs the top, on the
top's placed or global-route database of top-route-3, since the top had no
final database in this pass.

``make check-clock-partition CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK PASS insertion/slow: 3.578 ns at u_counts.g_pair[2].g_row[71].g_band.band[1]$_DFF_PN0_/CLK, limit 5.100
   CHECK FAIL skew/slow: 1.057 ns, from 2.521 at u_sram_u.u_macro/B_CLK to 3.578, limit 0.700
   CHECK PASS sram/slow/u_sram_h01.u_macro: B_CLK 2.673 ns, 18 capture registers lead by 0.079 to 0.091, window 0.000 to 0.500
   CHECK PASS sram/slow/u_sram_h23.u_macro: B_CLK 2.603 ns, 18 capture registers lead by 0.113 to 0.129
   CHECK PASS sram/slow/u_sram_u.u_macro: B_CLK 2.521 ns, 18 capture registers lead by 0.211 to 0.230
   CHECK PASS sram/slow/u_sram_v.u_macro: B_CLK 2.523 ns, 18 capture registers lead by 0.193 to 0.204
   CHECK PASS skew/typ: 0.654 ns          CHECK PASS skew/fast: 0.426 ns
   CHECK PASS sram/typ and sram/fast: every SRAM 0.023 to 0.152 ns ahead

Every SRAM clock now arrives ahead of its capture flops at every corner
(design review R10); route-3 had two behind. The skew at slow grew from
0.93 to 1.06 ns, since the SRAM clocks, the earliest sinks, were moved
earlier after global routing.

``make check-area CHECKS_TOP_STAGE=grt CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK PASS hold_buffers/spb_partition: 2.51% (20575 of 818387 um2 of standard cells), limit under 10.0%
   CHECK PASS utilization/spb_partition: 51.1% (cells 818387 um2, macros 602601 um2, core 2780045 um2), target 52.0 +- 5.0
   CHECK PASS hold_buffers/chamoli_spb: 4.42% (28446 of 643452 um2 of standard cells), limit under 10.0%
   CHECK PASS channel/u_part0-u_part1: 36.32 um, limit 40.0      (and u_part2-u_part3; edges 0 to 20 um)

``make power-ratio`` (workload, quarter and idle runs of the bench on the
final partition netlist with its SPEF):

.. code-block:: text

   CHECK FAIL power_ratio spb_partition 6_final quarter: 14.6033 of 34.7947 mW, 42.0% (at most 40%)
   CHECK PASS power_ratio spb_partition 6_final idle: 0.0345 of 34.7947 mW, 0.1% (at most 15%)
   power_ratio chamoli_spb: not run, no final top netlist

``make ir-flat`` (partition route-5 final, top placed from top-route-3):

.. code-block:: text

   CHECK PASS ir_flat 6_final VDD: 11.481 mV, 0.96% of 1.2 V (at most 2.0%), at the top cell output480 (4169.7300, 1599.1070) Metal1
   CHECK PASS ir_flat 6_final VSS: 21.480 mV, 1.79% of 1.2 V (at most 2.0%), at the top cell input320 (2.8450, 1526.9070) Metal1

``make sim-reset-x SIM_STAGE=final`` and ``make sim-scan-shift SIM_STAGE=final``:

.. code-block:: text

   CHECK PASS reset_x spb_partition busy, sp_valid, sp_word, stat_* and scan_out known for 216 cycles
   CHECK PASS scan_shift spb_partition lengths 0:2668 1:2668 match the netlist
   CHECK FAIL reset_x chamoli_spb / scan_shift chamoli_spb: no database .../chamoli_spb/base/6_final.odb

The flat checks ran with the partition's final netlist and SPEF in all four
places and the top at its global route (top-route-3). Sta has no wire
estimate, so the top's wires, its long spine clock nets among them, are left
out: these figures show the partitions' paths in place and the shape of the
tree, not the top's own timing, which the flow read at +0.058 ns setup and
+0.050 ns hold on its estimates.

``make check-clock CHECKS_TOP_STAGE=grt CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK PASS insertion/slow: 4.946 ns at u_input.accepted_plane[5].word[9]$_DFF_PN0_/CLK, limit 5.100
   CHECK FAIL skew/slow: 1.625 ns, from 3.322 at u_clock_root.u_reset_sync.stage2$_DFF_PN0_/CLK to 4.946, limit 0.700
   level chamoli_spb     4634 sinks, arrival 3.322 to 4.946 ns
   level u_part0         5344 sinks, arrival 3.870 to 4.927 ns      (u_part1 to u_part3 within 0.18 ns of it)
   CHECK PASS insertion/typ: 3.143 ns      CHECK FAIL skew/typ: 1.035 ns
   CHECK PASS insertion/fast: 2.175 ns     CHECK FAIL skew/fast: 0.713 ns
   CHECK PASS sram/*/u_partN/*: all 16 SRAMs 0.023 to 0.230 ns ahead of their capture flops at every corner

The earliest sink is the reset synchronizer, clocked 1.5 ns ahead of the
top's registers on purpose (``doc/physical.rst``); without it the spread at
slow is that of the partitions' own trees (1.06 ns).

``make check-flat CHECKS_TOP_STAGE=grt CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK FAIL setup/func/slow: wns -0.522 ns, tns -19.394 ns, limit 0.000
   CHECK FAIL hold/func/fast: wns -0.276 ns, tns -62.521 ns, limit 0.000
   CHECK PASS setup/shift/slow: wns 27.597 ns, tns 0.000 ns, limit 0.000
   CHECK FAIL hold/shift/fast: wns -0.276 ns, tns -22.036 ns, limit 0.000

The setup misses lie inside each partition (``u_reader.port_crossing[4]`` to
a hit-count clock gate, -0.522 ns in all four), the paths of route-5's own
sign-off misses. The hold misses are between the top's own registers
(``u_filter2`` to ``u_input``, ``u_dedupe``), where the top's clock wires are
missing; they are to be read again on the top's routed database.

The top's reset, scan-shift and power-ratio checks need its final database
and did not run.

``make check-antenna-strict`` (new) was seen to fail its fault case (a
400 um Metal2 wire on an inverter input, 12 items) and to pass the bare
inverter (``make check-antenna-strict-fault``); it has not run on a top GDS.

Route-3
-------

Clock tree, flat over the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock-partition CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK PASS insertion/slow: 3.485 ns at u_counts.g_pair[2].g_row[71].g_band.band[1]$_DFF_PN0_/CLK, limit 5.100
   CHECK FAIL skew/slow: 0.929 ns, from 2.556 at u_sram_h23.u_macro/A_CLK to 3.485, limit 0.700
   CHECK FAIL sram/slow/u_sram_h01.u_macro: B_CLK 2.708 ns, 18 capture registers lead by -0.030 to -0.020, window 0.000 to 0.500
   CHECK PASS sram/slow/u_sram_h23.u_macro: B_CLK 2.557 ns, 18 capture registers lead by 0.087 to 0.102
   CHECK PASS sram/slow/u_sram_u.u_macro: B_CLK 2.653 ns, 18 capture registers lead by 0.011 to 0.027
   CHECK FAIL sram/slow/u_sram_v.u_macro: B_CLK 2.701 ns, 18 capture registers lead by -0.067 to -0.057
   CHECK PASS skew/typ: 0.591 ns          CHECK PASS skew/fast: 0.388 ns

The SRAM clocks were moved 0.21 to 0.29 ns ahead of their capture flops at the
clock tree stage, on placement parasitics. With the routed clock nets two of
them came out up to 0.07 ns behind. The moves should be made again on the
routed database, or aimed at the middle of the window with margin for the
routing. The skew at the slow corner spans the SRAM clock pins (earliest)
and the band rows of the hit counts (latest).

The same check with the SPEF's wire capacitance scaled to each corner as
sign-off extracts it (``session_corner_spef``, 1.12 at slow, 0.88 at fast),
on the same route-3 database:

.. code-block:: text

   CHECK PASS insertion/slow: 3.577 ns                    CHECK FAIL skew/slow: 0.964 ns, from 2.614 at u_sram_h23.u_macro/A_CLK
   CHECK FAIL sram/slow/u_sram_h01.u_macro: lead -0.001 to 0.010
   CHECK FAIL sram/slow/u_sram_v.u_macro:   lead -0.051 to -0.039
   CHECK PASS skew/fast: 0.379 ns                         CHECK FAIL sram/fast/u_sram_h01 (-0.011 to -0.007) and u_sram_v (-0.021 to -0.017)
   CHECK FAIL sram/typ/u_sram_v.u_macro:    lead -0.017 to -0.010

Route-4 moves the SRAM clocks again after global routing
(``runs/spb_partition_eco.rst``).

Area
~~~~

``make check-area CHECKS_TOP_STAGE=cts CHECKS_PARTITION_STAGE=final``:

.. code-block:: text

   CHECK PASS hold_buffers/spb_partition: 1.82% (14811 of 812189 um2 of standard cells), limit under 10.0%
   CHECK PASS utilization/spb_partition: 50.9% (cells 812189 um2, macros 602601 um2, core 2780045 um2), target 52.0 +- 5.0
   CHECK PASS hold_buffers/chamoli_spb: 4.34% (28822 of 663922 um2 of standard cells), limit under 10.0%
   CHECK PASS channel/u_part0-u_part1: 36.32 um, limit 40.0      (and u_part2-u_part3)
   CHECK PASS channel/u_part0-west-edge: 20.00 um, limit 40.0     (and the other edges, 0 to 20 um)

The top's figure is at its clock tree stage, before routing.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

``make sim-checks SIM_STAGE=final``:

.. code-block:: text

   CHECK PASS reset_x spb_partition busy, sp_valid, sp_word, stat_* and scan_out known for 216 cycles
   CHECK PASS scan_shift spb_partition lengths 0:2668 1:2668 match the netlist
   CHECK FAIL reset_x chamoli_spb no database .../chamoli_spb/base/6_final.odb
   CHECK FAIL scan_shift chamoli_spb no database .../chamoli_spb/base/6_final.odb

The top's two checks fail because the top has no final database. On the
placed top they passed (eight chains of 3,231 to 3,233 flops, each flushed).

Power ratios
~~~~~~~~~~~~

``make power-ratio`` (typical corner, 6_final with its SPEF, the bench's
workload, quarter and idle runs with the partition netlist in all four
places):

.. code-block:: text

   CHECK FAIL power_ratio spb_partition 6_final quarter: 14.5526 of 34.6699 mW, 42.0% (at most 40%)
   CHECK PASS power_ratio spb_partition 6_final idle: 0.0328 of 34.6699 mW, 0.1% (at most 15%)
   power_ratio chamoli_spb: not run, no final top netlist

At quarter load the tree ahead of the leaf gates costs the same 3.0 mW as at
full load, about a fifth of the quarter figure.

Static IR drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-flat`` (partition 6_final, top placed database of place-12,
1.25 times the full-load power of the workload run, sources at the chip's
five taps per rail):

.. code-block:: text

   method: two solutions added, not one flat network
   CHECK PASS ir_flat 6_final VDD: 12.420 mV, 1.03% of 1.2 V (at most 2.0%), at the top cell output324 (4171.1700, 1576.0920) Metal1
   CHECK PASS ir_flat 6_final VSS: 22.374 mV, 1.86% of 1.2 V (at most 2.0%), at the top cell u_clock_root.u_root_mux.u_cell (4.0460, 1429.1680) Metal1

The worst drop is at top cells on the east and west edges at mid-height,
farthest from the north and south taps. The figure adds two solutions (the
top with each partition as one load, and the partition alone), so it is not
a strict bound; the top's grid is that of its placement, with no routed
signals, since the top had no final database.

Not run
~~~~~~~

Flat timing across both levels (``make check-flat``) and the flat clock
check of the top need the top's final netlist and SPEF, which this pass did
not reach.
