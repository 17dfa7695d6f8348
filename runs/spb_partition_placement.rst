Partition, first placements
===========================

All four runs took the full partition through our floorplan, pins, grid, scan
and global and detailed placement on the planned outline (1741.92 x
1160.46 um). Timing is read at the slow corner in functional mode, with ideal
clocks, 5% derates and 0.25 ns of setup uncertainty.

Run place-1
-----------

.. code-block:: text

   worst slack max -0.641
   tns max -126.375
   g_lane[0].u_lane.point_x[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.704    8.345   -0.641 (VIOLATED)

Of the 577 failing endpoints, 552 are in the hit counts (``u_counts``, worst
-0.510 ns), 23 in the pairing lanes (worst -0.641 ns) and 2 in the write
queues. The worst are the lanes' ``point_x`` and ``point_quality`` registers.
Each such path starts at ``agree_difference`` and passes 79 cells: the four levels of the best-pair tree over 16 pairs (an 8-bit
compare and a select each), the 16-way select of the two estimates by the
winning index, and the 13-bit sum. So the ``BEST PAIR`` and ``POINT`` steps of
``spb_part_pairing_lane`` form one stage that is too long for the clock. The
fix belongs in the RTL (a register after the tree, or after two of its
levels).

Run place-2
-----------

The RTL had changed in between (48,667 cells at synthesis). We added the
flow's timing repair after detailed placement, so that sizing and buffering
see the placed wires before the tree.

==============  ==========  =========  ==========  ==================
stage           WNS ns      TNS ns     hold ns     cells um2 (inst)
==============  ==========  =========  ==========  ==================
detailed        -0.776      -16.085    not read    744,361 (48,237)
after repair    -0.403      -3.852     -0.005      753,036 (48,798)
==============  ==========  =========  ==========  ==================

.. code-block:: text

   [INFO RSZ-0094] Found 90 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 119 buffers.
   [INFO RSZ-0051] Resized 110 instances: 110 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 447 hold buffers.

The hit counts, changed in the RTL since place-1, now fail at one endpoint
by 5 ps, and the lanes at 20 endpoints. The placed slack meets the stage's
bound of -0.42 ns, but the worst path is the same stage (``g_lane[1].u_lane.agree_difference[64]`` to
``point_x[2]``, 79 cells), and it will cost slack again once the tree and
routing are in. The SRAM read paths keep 0.390 to 0.674 ns at this stage.

Run place-3
-----------

The RTL had changed again (52,655 cells at synthesis, 5,752 scan flops, 592
clock gates), and the same flow now meets setup at placement:

==============  ==========  =========  ==========  ==================
stage           WNS ns      TNS ns     hold ns     cells um2 (inst)
==============  ==========  =========  ==========  ==================
detailed        +0.047      0          -0.253      753,925 (49,554)
after repair    +0.032      0          -0.002      760,600 (49,962)
==============  ==========  =========  ==========  ==================

.. code-block:: text

   u_counts.g_pair[3].g_row[1].own[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.687    7.655    0.032 (MET)
   u_reader.g_sram[1].captured[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.706    6.987    0.719 (MET)

The worst paths are now the hit counts' row registers, and the SRAM read
paths keep 0.719 to 0.812 ns. The repair step itself started from -1.017 ns
in the flow's own view, where ``scan_en`` is free and reaches every clock
gate's SCE pin, and it mostly inserted 409 hold buffers. Traced from each
``scan_in`` to its ``scan_out``, the two chains hold 2,876 flops each (2,788
and 2,789 on place-2).

Run place-4
-----------

The RTL now has a window depth of 6 (48,521 cells at synthesis, 5,330 scan
flops). The floorplan changed as well: the core leaves out the first and last
row, because on place-3 the outer rails and the TopMetal1 straps reached
0.22 um past the die, and pdngen had made supply pins on Metal1 and Metal5
where shapes met the die edge. Only the TopMetal1 pins are kept now.

==============  ==========  =========  ==========  ==================
stage           WNS ns      TNS ns     hold ns     cells um2 (inst)
==============  ==========  =========  ==========  ==================
detailed        +0.044      0          -0.257      696,902 (46,061)
after repair    +0.019      0          -0.007      704,187 (46,507)
==============  ==========  =========  ==========  ==================

The worst paths are again the hit counts' row registers
(``u_counts.g_pair[2].g_row[80].own[0]``, +0.019 ns), the SRAM read paths
keep 0.791 to 0.817 ns, and the chains hold 2,665 flops each. The CI target
passed on this floorplan in both modes.

Hold is read at the fast corner with ideal clocks, so it shows only the port
budgets and scan paths. Not checked here: the tree, routing congestion and
any figure after extraction.

Run place-5: outline from the measured area
-------------------------------------------

The planned outline held the W = 6 partition at 65% after placement, far over
the 52% target, because the partition is 2.3 times the planned size. We
derived a new 1.5:1 outline from place-4 and the clock tree trial:

* place-4 standard cells 0.704 mm2, plus the 21% that the trial tree and its
  repair added on place-3, gives 0.852 mm2 after the tree;
* with the SRAMs, (0.852 + 0.603) / 0.52 = 2.798 mm2, so 2048.7 x 1365.8 um;
* on whole sites and rows, 4268 x 0.48 = 2048.64 um by 361 x 3.78 =
  1364.58 um (2.796 mm2, ratio 1.5013).

The RTL also gained the reset term on every leaf clock gate (48,521 cells at
synthesis, 5,330 scan flops).

==============  ==========  =========  ==========  ==================
stage           WNS ns      TNS ns     hold ns     cells um2 (inst)
==============  ==========  =========  ==========  ==================
after repair    +0.191      0          +0.003      705,406 (46,649)
==============  ==========  =========  ==========  ==================

.. code-block:: text

   core 2780045 um2, macros 602601 um2, standard cells 705406 um2 in 46649 instances
   utilization 47.0% of the core, standard cells 32.4% of the area outside macros
   u_reader.g_sram[3].captured[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.731    6.913    0.818 (MET)

Utilization is 47.0% before the tree, which should bring it to about 52%.
The SRAM read paths keep 0.812 ns or more. The outline is a trial derivation
until RTL freeze, when it is fixed from the routed area.

Run place-6: two-level clock gating
-----------------------------------

The RTL now has a group gate ahead of every 16 count-row gates, gates the
release pipeline only for crossings that hold a hit, and gates the lane,
queue and port valids (49,465 cells at synthesis, 5,336 scan flops, 649 clock
gates). Same outline and flow as place-5, with the tree limited to buf_2 to
buf_8 for the next stage.

==============  ==========  =========  ==========  ==================
stage           WNS ns      TNS ns     hold ns     cells um2 (inst)
==============  ==========  =========  ==========  ==================
after repair    +0.103      0          +0.004      713,389 (47,122)
==============  ==========  =========  ==========  ==================

.. code-block:: text

   core 2780045 um2, macros 602601 um2, standard cells 713389 um2 in 47122 instances
   utilization 47.3% of the core, standard cells 32.8% of the area outside macros
   u_reader.g_sram[2].captured[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.731    6.928    0.804 (MET)

The worst path now starts at ``rst_n``, which reaches every leaf gate's enable
through the reset term, and the SRAM read paths keep 0.804 ns or more.
