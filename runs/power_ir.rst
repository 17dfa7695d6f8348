Power and IR drop per workload
==============================

Tenth make signoff run
----------------------

``make power-reports`` was run on the tenth run's final databases (recipe of
commit 49c805b, top ``base-eco5``, partition ``base-eco``). Its netlists and
SPEFs in ``build/power_reports/inputs/`` are dated 23:10, ``power.txt``
23:33 and ``ir.txt`` 00:18. Groups, corners and the flat IR network are as
described below for the seventh run. The block's activity is the tenth run's
own ``make power-ratio`` dumps on ``base-eco5`` (22:42 to 22:59). The
partition's dumps date from 18:57 to 19:00, made by the ninth run on the
same partition database, which make kept. Every group adds up to the tool's
total within 0.016%.

Power in mW at the typical corner, from ``power.txt``:

.. code-block:: text

                                      full load   quarter      idle
   block, total                        267.3213   98.5930   12.8530
   block, standard cells               229.6121   95.6539   12.8479
   block, clock tree ahead of gates     32.5018   32.2124    8.4822
   top's own cells                      52.3530   23.6363   12.6955
   partition alone, total               53.6434   21.7561    0.0388
   partition alone, standard cells      44.2195   20.6171    0.0375
   block at slow corner, full load     221.3442

.. code-block:: text

   block            quarter    95.6539 of  229.6121 mW,  41.66% (limit 40%): misses
   partition alone  quarter    20.6171 of   44.2195 mW,  46.62% (limit 40%): misses
   block            idle       12.8479 of  229.6121 mW,   5.60% (limit 15%): meets
   partition alone  idle        0.0375 of   44.2195 mW,   0.08% (limit 15%): meets

Static IR drop, from ``ir.txt``:

.. code-block:: text

   rail  case       load, mW  worst, mV       %   grid, mV  worst place (x, y um, layer, instance)
   VDD   workload     267.32     13.056   1.088     13.100  (3808.5600, 1682.1000) Metal1, FILLER_84_7934
   VDD   quarter       98.59      5.819   0.485      5.820  (3828.7200, 1636.2320) Metal1, clkbuf_0_u_merge.output_lane[0].gated_clk
   VDD   idle          12.85      2.906   0.242      2.910  (2911.6800, 1606.5000) Metal1, FILLER_64_6065
   VDD   limit        334.15     16.321   1.360     16.300  (3829.8900, 1681.9320) Metal1, output407
   VSS   workload     267.32     13.270   1.106     13.300  (460.8000, 1549.8000) Metal1, FILLER_49_959
   VSS   quarter       98.59      5.525   0.460      5.520  (1381.9200, 1572.4800) Metal1, FILLER_55_2878
   VSS   idle          12.85      3.048   0.254      3.050  (1381.9200, 1572.4800) Metal1, FILLER_55_2878
   VSS   limit        334.15     16.588   1.382     16.600  (460.8000, 1549.8000) Metal1, FILLER_49_959

The limit case meets 2% on both rails (VDD 1.36%, VSS 1.38%), and ``make
ir-flat`` in the same run read 1.36% and 1.37% at 331.30 mW. The worst drop
again lies in the spine, near its east end for VDD and near its west end
for VSS.

Against the seventh run's record below:

=====================================  =============  ============
figure                                 seventh run    tenth run
=====================================  =============  ============
block, quarter against full load       41.91%         41.66%
partition alone, quarter               46.67%         46.62%
block, idle against full load          5.80%          5.60%
top's tree ahead of gates, quarter     8.9591 mW      8.5542 mW
IR at 1.25 x full load, VDD / VSS      1.398 / 1.330  1.360 / 1.382
=====================================  =============  ============

Both quarter-load ratios still miss 40%. The maps of the limit case,
``runs/power_ir_vdd.png`` and ``runs/power_ir_vss.png``, are this run's
(``ir_limit_VDD.png`` and ``ir_limit_VSS.png``). The partition's activity
was not simulated again for this record.

Seventh make signoff run
------------------------

These are the power and static IR reports of the final databases for the
testbench's three workloads: full load (the saturated ``workload`` run),
quarter load and idle. The top is ``base-eco4`` and the partition
``base-eco``, both from the seventh ``make signoff`` run, on commit
06df724's recipe from an empty build folder. ``make power-reports`` wrote
them to ``build/power_reports/`` (``power.txt``, ``ir.txt`` and the two
maps) from 00:35 to 01:38, beside the run's last own checks.

How they were run
-----------------

* Activity: the steady windows of the power checks' gate-level runs
  (``make power-ratio`` in ``make signoff``). The block takes the run of the
  top's final netlist with the partition's in all four places, dumped in
  full. The partition alone takes ``u_part0`` from the run with the
  partition's netlist in all four places and the top as RTL. The dumps were
  taken as they stood, made by the same ``make signoff`` run's power
  check (00:26). Before use, the target checks that they were made from the
  same partition database (hash) and the same netlists of both levels.
* Netlists are written from the two databases, because the finish stage's
  netlists lack the antenna diodes that the SPEFs name. Every SPEF net is
  read (``CHECK PASS annotation`` in each flat session). The SPEF is
  ``6_final.spef`` of each level, with its capacitance scaled by 1.12 at the
  slow corner, as sign-off extracts it.
* Power: one OpenSTA session per run and corner, 4 threads, the kit's typical
  Liberty (1.20 V, 25 C) for cells and SRAMs, and the slow one (1.08 V,
  125 C) for the full-load total. The block is linked flat from both
  netlists with ``flow/checks/load.tcl``. The partition alone is read from
  its database, with ``clk`` set to the mean period seen on its pin in the
  window (8.3167 ns at full and quarter load, one edge in the idle window).
* Groups are found in the netlist by query. A cell is on the clock network
  when a clock arrives at one of its outputs. Its side is found by walking
  back along its clock input to the clock pin of its own level (ahead of the
  gates) or to a clock gate's ``GCLK`` (behind). A clock gate's internal power
  counts with the clock that reaches it, and the switching of its gated net
  counts behind. Registers are ``all_registers``, SRAMs the memory cells, and
  every other cell with an output is combinational logic. Leakage of every
  cell, SRAMs included, is its own group. Each level is counted from its own
  clock pin, so that a partition's tree ahead of its leaf gates is "ahead" in
  the flat block too, although at the top it lies behind the root gate.
* The groups are held to the tool's totals: the whole flat design against
  ``report_power``, and each ``u_partN`` against the tool's sum of that
  instance. The largest difference was +0.017% (block, full load). The target
  fails above 0.5%.
* IR: one flat database (``flow/power/flat_grid.tcl``) holds the top with
  each partition instance replaced by the partition's own 407,645 cells and
  its power grid (51,144 shapes and vias), 2,046,597 instances in all. The
  solver reported every shape of both nets connected. It is fed only at the
  chip's five taps per rail (10 um squares on TopMetal2 at the points of the
  sign-off configuration), with the kit's sheet and via resistances
  (``flow/checks/power/ir_grid.tcl``). Every cell draws its typical-corner
  power from the flat session of its run, with the SRAMs and the clock tree
  included. The limit case is 1.25 times the full-load power.

Power by group
--------------

Figures in mW at the typical corner. "alone" is the partition in its own
session. The top column holds the top's own cells.

.. code-block:: text

   full load                      block       top   u_part0   u_part1   u_part2   u_part3     alone
   clock tree ahead of gates    33.0368    9.1065    5.9825    5.9827    5.9823    5.9828    5.9860
   clock behind gates           72.4643   11.5166   15.2418   15.2319   15.2485   15.2254   15.2418
   registers                    73.5909   19.6526   13.5105   13.4079   13.5536   13.4663   13.5108
   combinational logic          49.6330   11.2099    9.6706    9.5011    9.8016    9.4497    9.4810
   SRAM                         37.7040    0.0000    9.4226    9.4227    9.4315    9.4273    9.4226
   leakage                       0.0728    0.0090    0.0159    0.0160    0.0159    0.0160    0.0159
   total                       266.5018   51.4946   53.8439   53.5623   54.0335   53.5676   53.6582
   standard cells (no SRAM)    228.7927   51.4946   44.4200   44.1383   44.6007   44.1390   44.2343

   quarter load                   block       top   u_part0   u_part1   u_part2   u_part3     alone
   clock tree ahead of gates    32.7473    8.9591    5.9520    5.9521    5.9420    5.9421    5.9554
   clock behind gates           25.5578    3.0728    6.7994    6.8035    4.4694    4.4128    6.7994
   registers                    23.8281    8.2055    4.7721    4.7826    3.0721    2.9958    4.7721
   combinational logic          13.6968    3.5215    3.1747    3.1479    1.9683    1.8843    3.1009
   SRAM                          2.9340    0.0000    1.1378    1.1374    0.3291    0.3297    1.1378
   leakage                       0.0731    0.0090    0.0160    0.0160    0.0160    0.0160    0.0160
   total                        98.8371   23.7680   21.8521   21.8395   15.7968   15.5808   21.7817
   standard cells (no SRAM)     95.8980   23.7680   20.7130   20.7009   15.4664   15.2497   20.6427

   idle                           block       top   u_part0   u_part1   u_part2   u_part3     alone
   clock tree ahead of gates     8.8870    8.8750    0.0030    0.0030    0.0030    0.0030    0.0032
   clock behind gates            0.0000    0.0000    0.0000    0.0000    0.0000    0.0000    0.0000
   registers                     3.8325    3.8065    0.0065    0.0065    0.0065    0.0065    0.0057
   combinational logic           0.4755    0.4227    0.0132    0.0132    0.0132    0.0132    0.0132
   SRAM                          0.0000    0.0000    0.0000    0.0000    0.0000    0.0000    0.0000
   leakage                       0.0727    0.0089    0.0159    0.0159    0.0159    0.0159    0.0159
   total                        13.2677   13.1132    0.0386    0.0386    0.0386    0.0386    0.0381
   standard cells (no SRAM)     13.2626   13.1132    0.0373    0.0373    0.0374    0.0373    0.0368

   full load, slow corner         block       top   u_part0   u_part1   u_part2   u_part3     alone
   clock tree ahead of gates    26.3598    7.3147    4.7612    4.7614    4.7611    4.7614    4.7639
   clock behind gates           57.4311    9.2032   12.0615   12.0524   12.0668   12.0473   12.0615
   registers                    64.3151   17.0140   11.8518   11.7504   11.8920   11.8070   11.8521
   combinational logic          41.2802    9.6123    7.9748    7.8258    8.0909    7.7763    7.7983
   SRAM                         30.9025    0.0000    7.7229    7.7229    7.7300    7.7266    7.7229
   leakage                       0.3470    0.0414    0.0764    0.0764    0.0764    0.0765    0.0764
   total                       220.6357   43.1856   44.4485   44.1893   44.6171   44.1952   44.2751
   standard cells (no SRAM)    189.7027   43.1856   36.7180   36.4587   36.8795   36.4609   36.5446

At full load the block has 1,754 cells in the tree ahead of the gates
(clock gates whose clock is ungated included), 17,245 behind, 25,978
registers and 16 SRAMs. The slow corner is the lower one, since its supply
is 1.08 V against 1.20 V. The groups add up to the tool's totals within
0.016%.

The partition's tree ahead of its leaf gates draws 5.95 mW at quarter load
as at full load, and the top's own tree ahead of its root gates 8.96 mW, so
32.7 mW of the block's 95.9 mW at quarter load is spent at every load. The
earlier recipe's partition tree drew 2.92 mW there. At quarter load
``u_part2`` and ``u_part3`` draw about a quarter less than ``u_part0`` and
``u_part1``. The partition alone is ``u_part0``. At idle the top's root
gates hold every partition branch, and what is left is the top's own tree
ahead of them (8.9 mW) and its registers (3.8 mW).

Ratios against the limits
-------------------------

The limits count standard-cell power, so the SRAMs are left out.

====================  ========  ========================  ==========  =====  =======
level                 workload  standard cells, mW        of full     limit  result
====================  ========  ========================  ==========  =====  =======
block, flat           quarter   95.8980 of 228.7927       41.91%      40%    misses
block, flat           idle      13.2626 of 228.7927       5.80%       15%    meets
partition alone       quarter   20.6427 of 44.2343        46.67%      40%    misses
partition alone       idle      0.0368 of 44.2343         0.08%       15%    meets
====================  ========  ========================  ==========  =====  =======

These agree with ``make power-ratio`` in the same run (block 95.86 of
228.70 mW, partition 20.64 of 44.23 mW). The block's full-load figure is
0.09 mW higher here, because the netlists written from the databases let the
antenna diodes' nets keep their extracted wires. Both quarter-load ratios
miss; the cause and the attempts are in ``signoff/pending``
(``quarter_power_ratio``) and ``runs/partition_clock_power_trials.rst``.

Static IR drop
--------------

One network holds the top's grid with the four partitions' grids and cells
inside it, fed only at the chip's five taps per rail. "worst" is the largest
drop over the supply pins of every cell (1,970,670 pin nodes), "grid" the
solver's own worst node.

.. code-block:: text

   rail  case       load, mW  worst, mV       %   grid, mV  worst place (x, y um, layer, instance)
   VDD   workload     266.50     13.423   1.119     13.400  (3696.93, 1667.15) Metal1, output343
   VDD   quarter       98.84      5.911   0.493      5.910  (3756.72, 1629.69) Metal1, clkbuf_0_u_merge.output_lane[0].gated_clk
   VDD   idle          13.27      3.136   0.261      3.140  (1284.00, 1606.50) Metal1, FILLER_64_2674
   VDD   limit        333.13     16.778   1.398     16.800  (3696.93, 1667.15) Metal1, output343
   VSS   workload     266.50     12.763   1.064     12.800  (539.52, 1496.88) Metal1, FILLER_35_1123
   VSS   quarter       98.84      5.787   0.482      5.790  (1284.48, 1602.72) Metal1, FILLER_63_2675
   VSS   idle          13.27      3.303   0.275      3.300  (1284.48, 1602.72) Metal1, FILLER_63_2675
   VSS   limit        333.13     15.954   1.330     16.000  (539.52, 1496.88) Metal1, FILLER_35_1123

The limit case, at 1.25 times full load, meets 2% on both rails (VDD 1.40%,
VSS 1.33%); ``make ir-flat`` in the same run read 1.39% and 1.32% with the
partition's own full-load power in every partition. The worst drop lies in
the spine between the partitions, far from the taps on the north and south
edges: near the east end for VDD (the output lanes) and near the west end
for VSS.

The maps show the worst drop in each pixel of the limit case, from dark blue
(no drop) to red (the worst drop of the rail), in 20 bands. The strip below
each map is the scale. Grey areas have no cell pins (the SRAMs), and the
white squares are the taps.

.. figure:: power_ir_vdd.png

   VDD at 1.25 times full load.

.. figure:: power_ir_vss.png

   VSS at 1.25 times full load.

Not checked
-----------

* The activity was not simulated again for this record. The dumps are those
  of ``make signoff``'s run on the same two databases.
* The SRAMs draw their Liberty power, which the solver spreads over their
  supply pins. The current inside a macro is not modelled.
* The taps are ideal sources, so the package and the chip grid above them
  are left out.
