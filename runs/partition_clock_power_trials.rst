Partition, clock tree power trials
==================================

The partition misses its quarter-load ratio in the fifth ``make signoff``
run: 46.7% of full-load cell power (20.64 of 44.23 mW) against at most 40%.
The clock tree is the known cause, so we read the tree and ran the clock
tree stage with four other settings to find a cheaper one.

Every trial started from the same placed database, ``base/3_place.odb`` of
the partition in the fifth ``make signoff`` run (the recipe of commit
dc78bfc). Each was copied with ``3_place.sdc`` and ``1_2_yosys.v/.sdc`` into
its own ``FLOW_VARIANT`` of a scratch work folder, and only the clock tree
stage ran there, hook included (entry buffer, tree, reset tree, repair,
branch balance, SRAM moves):

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/spb_partition/config.mk WORK_HOME=<scratch> \
     FLOW_VARIANT=<trial> SPB_ROOT=$PWD NUM_CORES=2 CTS_ARGS="<setting>" do-4_1_cts

The baseline, run with the present ``CTS_ARGS``, wrote a ``4_1_cts.odb``
identical to the run's own (SHA-1 ``1603bd576788...`` for both).

What the tree is made of
------------------------

The baseline tree holds 3,215 ``sg13g2_buf_16``, 13 ``buf_8``, 412
inverters and 649 ``sg13g2_slgcp_1``. The ``buf_8``, the inverters and 6 of
the ``buf_16`` are the builder's dummy loads (431 cells without a load). The sinks are 5,336 register clock pins
and the 8 SRAM clock pins, 13 to 35 stages from ``clk``. By instance name
the ``buf_16`` are:

===========================================  =====
role                                         count
===========================================  =====
H-tree level buffers (``clkbuf_<n>_...``)    2,021
tree roots, one per clock net                  660
latency padding (``delaybuf_...``)             411
sink cluster buffers (``clkbuf_leaf_...``)     105
register tree roots (``clkbuf_regs_...``)       11
dummy loads                                      6
entry buffer at the ``clk`` pin                  1
===========================================  =====

* The leaves are not where the ``buf_16`` are. Each of the 639 gated clock
  nets gets its own H-tree, and its level buffers drive the registers
  directly: the mean fanout of a ``buf_16`` is 2.8, and 516 of them drive a
  single pin. A queue entry's ``entry_clk``, for example, has 34 sinks over
  about 220 by 260 um and gets three H-tree levels with 8 branches of about 5
  sinks (``Path depth 2 - 2``, ``Dummy loads inserted 6``).
* In this OpenROAD build the tree levels and the padding follow
  ``-root_buf``, not the buffer list. With ``buf_16`` taken out of
  ``-buf_list`` (t2) there were still 1,841 level buffers and 390 delay
  buffers of ``buf_16``. Only ``-root_buf`` moved them (t3, t4). The sink
  buffer was inferred as ``buf_16`` from the list (``CTS-0051 Sink buffer is
  sg13g2_buf_16``), because the builder sizes it for a wire across the whole
  die.
* The padding line balances the ungated sinks against the gated branches.
  The registers behind one or two clock gates (60 gates at the root, 589
  behind a root gate) arrive at 3.47 to 3.86 ns. The 25 ungated registers of
  ``clock_entry_net_regs`` would be three stages from the entry buffer, so
  the builder puts 31 stages of ``buf_16`` ahead of them, 0.10 ns each:

  .. code-block:: text

     clock_entry                     sg13g2_buf_16   0.161 ns
     delaybuf_412_clk                sg13g2_buf_16   0.282
     ...                             (29 stages)
     delaybuf_442_clk                sg13g2_buf_16   3.280
     clkbuf_regs_0_clk               sg13g2_buf_16   3.380
     clkbuf_0_clock_entry_net_regs   sg13g2_buf_16   3.501
     clkbuf_2_3_0_clock_entry_net_regs               3.668   at u_bank.copy_previous

  The macro tree of the root net (the 8 SRAM pins and the 60 root gates)
  gets 12 stages (``delaybuf_400`` to ``411``), and the path to
  ``u_sram_h01`` runs through 12 more after the hook's SRAM move.
* At the typical corner with every gate open, the tree costs 62.58 mW. Of
  this, 6.03 mW lies ahead of the gates and is spent at every load (5.46 mW
  in ``buf_16``), and 51.55 mW is in ``buf_16`` behind the gates.

How it was measured
-------------------

``flow/spb_partition/clock_trial_report.tcl`` reads a stage database at one
corner with placement parasitics and walks the tree from ``clk`` through
buffers, inverters and clock gates. It was called once per corner on each
``4_1_cts.odb``:

.. code-block:: text

   STAGE_ODB=<trial>/4_1_cts.odb STAGE_CORNER=slow|typ|fast SPB_ROOT=$PWD SPB_SCAN_FREE=1 \
     openroad -no_init -threads 1 -exit flow/spb_partition/clock_trial_report.tcl

* Clock power is the ``Clock`` group of ``report_power`` at the typical
  corner (1.20 V, 25 C), which holds the tree's buffers and gates with the
  switching of the nets they drive. No activity file is read, so every gate
  counts as open at 120.24 MHz. The group equals the sum of the walked
  cells' power in every trial. "Ahead" is the part whose clock passes no
  gate, which does not fall with the load.
* Insertion is the late arrival of the rising clock with the SDC's 5%
  derate at every register and SRAM clock pin, at the slow corner. Skew is
  the latest minus the earliest of these.
* Setup is at slow and hold at fast, in the flow's own view of the SDC
  (``SPB_SCAN_FREE``), after the stage's hook.
* Wall time is the ``do-4_1_cts`` make call at 2 threads, on a machine that
  was running other jobs.

Trials
------

All trials keep clusters of up to 8 sinks and 50 um, repeaters every
200 um and the entry ``buf_16`` of ``clock_entry.tcl``.

=====  ===================================  =================================  ============  ============  =======  =========  =======  ======
trial  change from the present setting      clock buffers, count (um2)         clock mW      insertion ns  skew ns  setup ns   hold ns  time s
                                                                               (ahead)
=====  ===================================  =================================  ============  ============  =======  =========  =======  ======
t0     none (``-root_buf buf_16``,          buf_16 3,215 (145,832)             62.58 (6.03)  3.403-3.864   0.461    -0.016     +0.026   479
       ``-buf_list {buf_4 buf_8 buf_16}``)  buf_8 13 (307)                                                          TNS -0.04
t1     ``-sink_clustering_buffer buf_4``    buf_16 3,053 (138,484)             60.25 (5.83)  3.509-4.094   0.585    +0.024     +0.034   538
                                            buf_4 108 (1,568), buf_8 13 (307)                                       TNS 0
t2     t1 and ``-buf_list {buf_4 buf_8}``   buf_16 2,903 (131,680)             59.07 (5.62)  3.450-4.015   0.565    -0.010     +0.024   437
                                            buf_8 163, buf_4 108 (5,412)                                            TNS -0.01
t3     t2 and ``-root_buf buf_4``           buf_4 2,963 (43,009)               23.98 (1.99)  3.884-4.458   0.574    -0.064     +0.050   627
                                            buf_8 163 (3,845), buf_16 1 (45)                                        TNS -0.06
t4     t2 and ``-root_buf buf_8``           buf_8 3,048 (71,894)               35.94 (3.29)  3.443-4.197   0.754    -0.008     +0.043   468
                                            buf_4 111 (1,611), buf_16 1 (45)                                        TNS -0.01
=====  ===================================  =================================  ============  ============  =======  =========  =======  ======

Clock buffer totals are 3,228 (146,139 um2) in t0, 3,174 (140,358) in t1,
3,174 (137,092) in t2, 3,127 (46,899) in t3 and 3,160 (73,550) in t4. The
649 clock gates and the dummy-load inverters are in every trial. Hold TNS is
0 in every trial.

* t1 changed only the 105 cluster buffers and saved 4%, with 0.12 ns more
  skew, as the reading predicted.
* In t3 the padding ahead of the ungated registers is 26 stages of
  ``buf_4`` at about 0.14 ns each. The mean register arrival rose from 3.71
  to 4.19 ns. The hook moved four of the count gates to later nets to meet
  their enables (-0.136 ns at worst before the move).
* t4 spread the gated registers (3.52 to 4.20 ns) more than t3 did, and its
  skew is over the 0.7 ns target.

Recommendation
--------------

No setting we tried cuts the power and keeps insertion and skew at the
baseline's figures. Every change that took ``buf_16`` out of the tree made
the latest arrival later.

We recommend t3 for the next partition build:

.. code-block:: text

   -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 50
   -distance_between_buffers 200 -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
   -sink_clustering_buffer sg13g2_buf_4

It takes the tree from 62.6 to 24.0 mW with every gate open (ahead of the
gates from 6.0 to 2.0 mW) and its buffers from 146,139 to 46,899 um2. Skew
stays inside 0.7 ns (0.574 ns) and the stage ends with setup -0.064 ns and
hold +0.050 ns, close to the baseline. t4 saves less and misses the skew
target.

What this does not settle:

* Insertion. The latest sink is 0.59 ns later (4.458 against 3.864 ns) and
  the mean 0.48 ns later. This must be checked against the block's 5.1 ns
  with the top's tree before the setting is taken. The baseline already
  exceeds the partition's share of about 3 ns.
* The quarter-load ratio itself. These figures assume every gate open and
  placement parasitics. The ratio needs the routed database and the
  testbench's workload activity (``make power-ratio``).
* The cause of the padding. The gated branches are two gate levels deep,
  each with its own H-tree, and the ungated registers and SRAMs are
  delayed to match them. We did not try a shallower gated tree or bigger
  clusters. An earlier trial without the padding made eleven gates miss
  their enables (``runs/clock.rst``, tM and tN).
* Routing, extraction, the ECO's clock moves and sign-off on a t3 tree.

The t3 tree with the workload's activity
----------------------------------------

Before t3 goes into the recipe, we built it in a copy of the recipe of
commit 06df724 with only ``CTS_ARGS`` changed, from an empty build folder
at 4 threads, beside the seventh ``make signoff`` run (which builds the
present tree). The clock tree stage repeated trial t3 exactly (3,127 clock
buffers of 46,899 um2, insertion 3.884 to 4.458 ns at slow, skew 0.574 ns).
``make power-ratio POWER_CHECK_STAGE=4_cts`` then read both trees at the
clock tree stage with placement parasitics and the testbench's activity,
at the typical corner:

.. code-block:: text

   kind, mW                       present tree (seventh run)    t3 tree
                                  workload  quarter              workload  quarter
   clock tree, ahead of gates       5.4619   5.4619                1.5878   1.5878
   clock tree, behind gates        14.5707   6.5137                5.6106   2.3392
   clock gates                      1.0045   0.5154                0.8649   0.4513
   flops, ungated                   0.2265   0.1954                0.2256   0.1946
   flops, gated                    13.4098   4.6155               13.3467   4.5932
   logic                            9.1265   2.9901                9.1638   3.0267
   sram                             9.4239   1.1390                9.4239   1.1390
   standard cells                  43.7998  20.2920               30.7994  12.1928
   quarter-load ratio              46.3%                          39.6%
   idle ratio                       0.1%                           0.1%

The tree is the whole difference. The t3 tree takes the quarter-load ratio
to 39.6% at this stage, which is inside 40% by only 0.4 points; the
present tree moved from 46.3% here to 46.7% after routing and its ECO, so
t3 alone is expected to land at about 40%. The rest of the quarter-load
power is the gated registers and logic at 33 to 34% of their full-load
power and the gated tree at 42%, so the leaf gates stay open for more
than a quarter of the cycles at quarter load.

The t3 partition did not reach a routed database. The flow's repair after
global routing (``route_repair.tcl``) met 1,361 hold endpoints there
(493 with the present tree), and stopped twice inside the tool:

* ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'place14753/X' and net 'net14748' ... found route to 4 pins, expected 5``
  in the second ``repair_design``, after the incremental route had failed
  to restore the guides of eight nets (``GRT-0304``);
* with that ``repair_design`` on placement estimates instead, a
  segmentation fault in the router's pin access
  (``drt::FlexPA::genInstRowPattern``) at ``global_route
  -end_incremental``.

No routed figure of the t3 tree exists, so its effect on the extracted
timing, the views and the top's insertion is not known. The tree stays as
it is in the recipe.

The t3 tree through global route
--------------------------------

The two stops were traced on the t3 clock tree database, in a copy of the
recipe at 3 threads (five trials of ``route_repair.tcl``).

* ``GRT-0304`` comes only inside the hold repair, which meets 1,361
  endpoints on t3 against 493 on the present tree, and names the same
  eight nets and nine pins in every run. None of the named cells moved.
  The guides restored after the resizer undoes a move no longer reach the
  pin (checked on three of the nets, one of them a clock net). The
  incomplete route is kept, and the next ``repair_design`` builds its tree
  from it (``EST-0026 Missing route to pin _49453_/B2 in net net14748``,
  then ``RSZ-0074``). Only one of the eight nets carries a non-default
  rule, so the rules are not the cause.
* The pin-access crash followed a ``repair_design`` on placement estimates
  (65 buffers, 128 resized) in both runs that hit it, the second time
  without the long incremental session. Every incremental route after
  repairs on global-route estimates ended normally.

What passed (trial 5, with the t3 tree setting: ``runs/partition_t3_route_repair.patch``
against commit b0e8594): no incremental session around the repairs; the
hold repair's messages captured, and each pin that ``GRT-0304`` names taken
off its net in one incremental route and put back in the next, so that it
is routed as a new pin (both in one session left the old route, and one of
the two routes stopped with ``GRT-0116`` until both were given
``-allow_congestion``); the second ``repair_design`` on global-route
estimates; then the flow's incremental route around the legalization.

.. code-block:: text

   t3, global route stage (3 threads, 25:44)
   setup repair          86 endpoints, 27 buffers, 76 resized
   hold repair           1,361 endpoints, 95 hold buffers, 66 resized, ended at +0.100 ns
   before antennas       setup +0.085 ns, hold +0.043 ns, TNS 0, no slew or capacitance violator
   antenna repair        10 nets to 0 (12 diodes, 2 jumpers)
   end of stage          setup +0.034 ns, hold -0.011 ns (after the diodes; hold is not repaired again)
   first global route    no overflow; Metal2 46.6%, Metal3 45.7%, Metal4 19.2%, Metal5 15.1%

The cause inside the router was not found; the change avoids both faults.
A first detailed route was stopped at the trial's time limit in its third
iteration (16,625, 4,205, 4,020 violations, 1,013 at 80% of the third),
which follows the present tree's route (17,000, 4,632, 4,124, then 300).

The routed t3 partition
-----------------------

The detailed route, run again from the saved global route at 4 threads
(06:07 to 07:15), ended with 0 violations and 2,993,788 um of wire
(the present tree: 3,047,621 um); its antenna round left 2 nets. The flow's
fill and final report followed, and then ``make power-ratio`` on its
``6_final`` (no ECO), with the testbench's activity, at the typical corner:

.. code-block:: text

   kind, mW                       cells  workload   quarter      idle quarter %
   clock tree, ahead of gates       203    1.6575    1.6575    0.0004     100.0
   clock tree, behind gates        3339    5.5040    2.2969    0.0012      41.7
   clock gates                      649    0.8199    0.4346    0.0025      53.0
   flops, ungated                    25    0.2205    0.1902    0.0025      86.3
   flops, gated                    5311   13.2197    4.5566    0.0068      34.5
   logic                                  9.3726    3.0926    0.0191      33.0
   sram                               4    9.4239    1.1390    0.0013      12.1
   standard cells                         30.7940   12.2284    0.0325

   CHECK PASS power_ratio spb_partition 6_final quarter: 12.2284 of 30.7940 mW, 39.7% (at most 40%)
   CHECK PASS power_ratio spb_partition 6_final idle: 0.0325 of 30.7940 mW, 0.1% (at most 15%)

Routed, the t3 tree takes the partition's quarter-load ratio from 46.7% to
39.7%, inside 40% by 0.3 points, and the full-load cell power from 44.23 to
30.79 mW. Its extracted timing before any ECO, read in one session a corner
with the scaled SPEF and the func SDC, against the present tree's
``6_final`` read the same way:

.. code-block:: text

                       setup (TNS) at slow      hold (TNS) at fast
   present tree        -0.558 (-10.117) ns      -0.171 (-2.383) ns
   t3 tree             -0.738 (-19.933) ns      -0.162 (-3.067) ns

The present tree's figures equal those its ECO reports before repair, so
the two readings compare. The t3 partition starts its ECO 0.18 ns further
from setup closure, and its clock insertion is about 0.6 ns later (3.884 to
4.458 ns at the clock tree stage), which the top's tree and the flat clock
check must absorb. The partition's ECO (``make spb_partition-eco``, 8
threads, 07:27 to 07:54) then ran to its end on the t3 partition:
307 cells changed (27 resized, 280 added), estimate after its hold repair
setup +0.011 ns and hold +0.100 ns, 0 antenna violations after its route.
Its extracted timing, the views, sign-off and the top on a t3 partition are
still to be run, and the tree stays as it is in the recipe.
