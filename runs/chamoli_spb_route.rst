Top, clock tree and routing
===========================

All runs start from top place-12 (RTL of 9e57ad3) with the partition's views
of its clock tree run (route-3 at 4_cts; the abstract obstructs Metal1 to
TopMetal1 over the whole partition, the same as the routed partition's).

Run top-cts-1: the stock balance
--------------------------------

.. code-block:: text

   after the tree and repair   setup -4.078 ns   u_part1/rst_n

The tree put a string of 40 ``sg13g2_buf_16`` delay buffers ahead of the
register tree, so that the top's registers arrived at 7.5 to 8.3 ns against
3.2 ns at the partitions' clock pins: the tree builder balances them against
the partition view's latest insertion (3.5 ns) plus the root. The partition's
``rst_n`` setup arc was 5.43 ns at the time (its reset ran through strings of
``sg13g2_buf_1``). Both were fixed before the next run: the partition got its
reset tree (partition route-3, arc 2.57 ns), and the top's clock hook now
trims the delay-buffer strings and clocks the reset synchronizer early.

Run top-cts-2: balance by hook
------------------------------

``flow/chamoli_spb/latency.tcl`` shortens each string of delay buffers by the
time its own registers lie past the partition pins' arrival plus the middle of
the view's earliest and latest insertion (3.02 ns at the slow corner), and
``flow/chamoli_spb/reset_skew.tcl`` clocks the synchronizer's second stage
from the net 1.5 ns ahead of the registers.

.. code-block:: text

   top registers 7.485 ns, target 6.650 ns (pins plus 3.019 ns), 183 delay buffers removed from 58 strings, now 6.463 ns
   reset synchronizer clock 6.614 ns, registers 6.463 ns, moved to delaynet_86_clk at 4.965 ns
   after repair   setup -0.784 ns   u_part1/cfg_flush   (4 endpoints)

The miss is the budget of the partition's configuration inputs. Its view
takes 3.47 ns of the period for ``cfg_flush`` after the pin, so a top
register at the mean arrival with 0.4 ns of clock-to-output and 1 ns of
spine wire is late.

Run top-cts-3: launch registers clocked early
---------------------------------------------

``flow/chamoli_spb/launch_skew.tcl`` runs after the first repair: every top
register whose output misses setup, and whose own input has the miss and
0.4 ns to spare, moves to the net of its clock domain that is earlier by the
miss and 0.1 ns (``flow/lib/skew.tcl``), and the repair runs again.

.. code-block:: text

   u_timer.flush$_DFF_PN0_: output slack -0.784 ns, input slack 2.980 ns, clock 7.312 ns moved to clknet_4_1_0_root_clk_regs at 6.372 ns
   launch registers moved: 3
   after the second repair   setup -0.059 ns (1 endpoint, u_part1/cfg_flush)   hold +0.050 ns

==============  ==========  ===========  ==========
run             setup ns    endpoint     hold ns
==============  ==========  ===========  ==========
top-cts-1       -4.078      u_part1/rst_n      --
top-cts-2       -0.784      u_part1/cfg_flush  +0.05
top-cts-3       -0.059      u_part1/cfg_flush  +0.05
==============  ==========  ===========  ==========

Global route
------------

Three attempts on the database of top-cts-3:

* layer derate 0.15 on Metal3 to TopMetal1 and diodes beside every partition
  pin and every gate that a partition drives (1,744): still overflowing after
  22 extra iterations, stopped;
* derate 0 on Metal3 to TopMetal1: a trial outside the flow, without the
  diodes, ended with no overflow, but in the flow the router kept iterating
  (17 extra iterations) with the diodes in the pin rows, which were then
  taken out;
* derate 0, no diodes: the router dropped the tree's non-default rules one
  net at a time, ten extra iterations each. A trial with the rules taken off
  all 318 clock nets left one overflowing edge after ten iterations.

The flow now takes the rules off before the global route
(``flow/chamoli_spb/route.tcl``) and passes what still overflows to the
detailed router. In the flow that run ended with far more overflow than the
trial:

.. code-block:: text

   non-default rules taken off 318 clock nets
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          289002        119643           41.40%             1 /  2 / 480
   Metal3          418570        280551           67.03%             5 /  1 / 5860
   Metal4          349788         48646           13.91%             1 /  1 / 206
   Metal5          408663        232096           56.79%             5 /  0 / 2315
   Total          1518090        680938           44.85%            12 /  4 / 8861

The flow's router saw 18% fewer Metal3 and Metal5 resources than the trial
(418,570 against 509,145 on Metal3). The cause: the floorplan stage sources
``layers.tcl`` and stores its derates in the database, so the change to 0
never reached this run. The global-route hook now sets them again, and the
next run (top-grt-4) had no overflow:

.. code-block:: text

   non-default rules taken off 318 clock nets
   Total          1810682        641502           35.43%             0 /  0 /  0
   repair after the global route   setup -0.147 ns (1 endpoint, u_merge.output_lane[2].u_gate.u_cell/GATE)
                                   hold -0.002 ns (u_input.check_valid[6]/SCD)
   antenna violations 341, 130, 13, 6, 0 over the repair rounds

==============  ==========  ==========  ==========
run             overflow    setup ns    hold ns
==============  ==========  ==========  ==========
top-grt-3       8,861       --          --
top-grt-4       0           -0.147      -0.002
==============  ==========  ==========  ==========

Run top-route-1: detailed routing of top-grt-4
----------------------------------------------

Detailed routing (8 threads) started from top-grt-4 with the partition's
route-3 abstract. Violations after each iteration:

.. code-block:: text

   iteration   0       1       2       3      4      5     6     7     8     9
   violations  55,730  27,185  24,636  3,140  1,064  592   441   362   285   216

From the fifth iteration on each one took 10 to 16 minutes on one or two busy
threads: the violations stand in a few windows of the spine (in the report
after iteration 5, 232 of 592 within 100 um of x = 3100 um, y = 1400 um, and
most of the rest at x = 2400 to 2800 um), Metal2 shorts and spacing between
the top's logic and the partition-pin nets (``group_word``). The spine's
Metal3 to TopMetal1 carry no global-route derate (set to 0 to remove the
overflow), so the global route filled them to their last track there.

The router reached 0 violations at its 32nd iteration, 3 h 50 min after it
started (violations 78, 64, 64, 10, 9, 9, 3 and then 2 or 1 from the tenth
iteration on). The flow's antenna check then found 197 violations, and its
repair inserted 489 diodes and routed again: the first iteration of that
second route ended with 21,810 violations. The run was stopped there, since a
second convergence of that length could not be followed by the finish step
and a sign-off run within this pass; the flow writes no database between the
two routes, so the top has no routed database.

For the next run: the antenna repair at global route (341, 130, 13, 6, 0
violations over its rounds in top-grt-4) left 197 nets for the router to
find; a repair there with a ratio margin, so that the router's check finds
few or none, avoids the second route. The spine windows need less than a full
track load in the global route, which its overflow (top-grt-3) shows a
uniform derate cannot give; soft keep-outs for the top's logic at the two
windows above are the next thing to try at global route.

Run top-route-2: detailed routing without the flow's antenna loop
-----------------------------------------------------------------

The same global route (top-grt-4) was routed again with the flow's antenna
loop after the detailed route switched off (``SKIP_ANTENNA_REPAIR_POST_DRT``),
so that the route to 0 violations is saved and antennas are repaired round by
round on a copy (``make top-antenna``, ``flow/chamoli_spb/antenna.tcl``). Its
first iterations followed top-route-1 (47,832, 27,185, 24,634 and 3,131
violations); the machine that held the run was replaced before the long tail
of the spine windows had ended, and the build folder was lost with it.

Run top-route-3: the top rebuilt with per-corner wire RC
--------------------------------------------------------

The top is rebuilt from synthesis on partition views of the rebuilt
partition (route-5). Two changes come from the runs above: the global route
sees sign-off's wire capacitance at each corner (``flow/lib/corner_rc.tcl``,
as in the partition's route-4), and a hook after it
(``flow/chamoli_spb/route_repair.tcl``) repairs setup and hold once more with
0.05 ns margins and repairs antennas with a ratio margin of 30, so that the
detailed router's own check finds few nets to repair after it.

The run used the flow of commit 1355103 (the hook's file landed there; the
settings came in f8b9fae). The partition views for the top came from route-5
as it went: placement
(synthesis, floorplan and placement of the top) and the clock tree (the
top's tree and global route), each corner in a session of its own. The top's
netlist was synthesized with the partition as a black box; it has 26,617
cells (26,576 in place-12, synthesized against the views).

.. code-block:: text

   placement, after timing repair        wns -0.04 ns, tns -0.06 ns (4 threads, 18 min)
   scan segments                         580 top flops behind each partition chain (574 on chain 7)
   reset tree                            4,644 sinks, 666 buffers in 4 levels
   clock tree                            top registers 7.342 ns, target 6.495 ns (partition pins plus 3.019 ns
                                         of the view's insertion), 165 delay buffers taken out, now 6.276 ns
   global route, flow's repair           clock slack -1.050 ns with sign-off's wire capacitance, repaired
   antennas at global route              388, 83, 7, 2, 1, 0 (373 jumpers on 314 nets, 91 diodes);
                                         the repair with ratio margin 30 found nothing more
   second repair (margins 0.05 ns)       setup -0.061 to +0.060 ns, hold -0.005 to +0.050 ns
   after the hook                        setup +0.058 ns, TNS 0, hold +0.050 ns
   overflow                              0 (Metal3 52.9%, Metal5 38.8%, TopMetal1 unused)

The setup read at global route (-1.05 ns before repair) is the per-corner
capacitance at work: top-grt-4 read -0.147 ns on nominal RC.

Detailed routing started at 12:50 at 8 threads, beside the partition's
detailed route (12 threads) for its first hour. Violations after each
iteration:

.. code-block:: text

   iteration   0       1       2       3      4      5      6     7     8     9     10    11    12
   violations  51,172  25,559  24,502  3,697  1,777  1,172  842   675   519   404   200   154   119

It follows top-route-1 (55,730, 27,185, 24,636, 3,140, 1,064, 592, 441, 362,
285, 216 over its first ten iterations), and was still converging, at one
iteration in 10 to 20 minutes, when this pass had to land (17:25, iteration
13 running); top-route-1 needed 23 more iterations from 216. The top has no routed
database, GDS or layout sign-off from it.

Top-route-3's detailed route, run again
---------------------------------------

The build folder kept top-route-3's global route (``5_1_grt.odb``), so its
detailed route was started again on the next pass, at 10 threads from
18:09, beside partition route-6 (8 threads) and, later, route-6's sign-off
groups at lower priority. The router gave the same violation counts
iteration for iteration, each iteration 20 to 35% faster than with 8
threads:

.. code-block:: text

   iteration   0       1       2       3      4      5      6     7     8     9     10    11    12
   violations  51,172  25,559  24,502  3,697  1,777  1,172  842   675   519   404   200   154   119
   minutes     27.7    24.7    26.6    24.5   20.4   12.0   18.9  10.9  29.4  25.6  12.8  14.4  14.5

Iteration 13 started at about 22:27, 4 h 18 min after the start, and ended
with 118 violations before 22:58 (the first run had stopped during it). At that
pace (and top-route-1's 23 iterations from about 200 violations to 0) the
route could not end, and be followed by the antenna stage, fill, GDS and a
sign-off run, before this pass had to land; it was left running.
Top-route-3 stands on route-5's views and on the die of route-5's outline,
which route-6 has left.

Run top-route-4: the top on the outline at freeze, to global route
------------------------------------------------------------------

Top-route-4 builds the top from synthesis on route-6's final views (the
routed partition with its SPEF, one session per corner), in the flow
variant ``r4`` so that top-route-3's folder stayed as it was, at 4 threads
(flow of commit 7eacf15). The die follows the partition's abstract: 2 x
2018.88 + 36 + 2 x 20 um rounded up to sites and 2 x 1353.24 + 330 um
rounded up to rows give 4114.08 x 3039.12 um (12.50 mm2).

.. code-block:: text

   synthesis                             26,576 cells
   die                                   4114.08 x 3039.12 um
   scan segments                         580 top flops behind each partition chain (574 on chain 7)
   reset tree                            4,644 sinks, 666 buffers in 4 levels (758 placement buffers removed)
   placement, after timing repair        wns 0.00 ns, tns 0.00 ns (21:28 to 21:42)
   clock tree                            top registers 6.997 ns, target 6.174 ns (partition pins plus 2.758 ns
                                         of the view's insertion), 163 delay buffers taken out, now 5.923 ns
   reset synchronizer                    moved to delaynet_308_clk at 4.433 ns (registers 5.923 ns)
   launch registers                      u_timer.flush moved 0.295 ns earlier (output slack -0.175 ns)
   after the tree's repairs              setup -0.049 ns (u_part3/cfg_flush), hold +0.050 ns
   global route                          overflow 0 (Metal3 53.8%, Metal5 41.2%, TopMetal1 0.01%)
   flow's repair at global route         setup -0.023 ns (1 endpoint), hold -0.005 ns
   antennas at global route              413, 108, 10, 2, 0 (390 jumpers on 310 nets, 115 diodes);
                                         3, 0 with ratio margin 30 (3 jumpers)
   after the hook (margins 0.05 ns)      setup +0.022 ns, TNS 0, hold -0.007 ns (1 endpoint, RSZ-0064:
                                         u_dedupe.history_zone[0].history_entry[3].word[32] D)

The final views put the partition's clock insertion at 2.758 ns at slow
(the clock-tree views of top-route-3: 3.019 ns), so the top's registers sit
0.35 ns earlier than in top-route-3 (5.92 against 6.28 ns), still above the
5.1 ns target. ``runs/chamoli_spb_route4_placed.png`` shows the placed top
(DEF written from ``3_place.odb`` by ``write_def``, picture by
``flow/chamoli_spb/image.py`` with the route-6 abstract).

Top-route-4's detailed route, capped at nine iterations
-------------------------------------------------------

At the top's pace (top-route-3: 118 violations after 14 iterations and
4.5 hours, top-route-1: 32 iterations to 0) a route to 0 violations could not
be followed by fill, GDS and a sign-off run within one pass. The detailed
route of top-route-4 was therefore started from its global route with
``DETAILED_ROUTE_END_ITERATION=8`` on make's command line (the flow's default
stays 64), at 13 threads, so that the top gets a routed database, a GDS and
a full sign-off run, with the violations left standing as items of that run.

.. code-block:: text

   iteration   0       1       2       3      4      5      6     7     8
   violations  58,468  28,276  25,863  4,507  1,883  1,189  859   618   455
   minutes     29.0    27.3    26.1    19.0   18.9   11.3   7.7   4.6   20.5

The route took 2 h 44 min (wire length 4,469,021 um). The 455 violations
left (340 shorts, 115 spacing; 311 on Metal2, 55 on Metal3, 41 on Metal4 and
48 on Metal5) stand in the spine: 59 within 100 um of the centre line
(x = 2000 to 2100 um), 92 at x = 2500 to 2600 um and about 200 at x = 2700 to
2900 um, y = 1400 to 1700 um, where the dedupe and the lane merge are placed
(``runs/chamoli_spb_spine_congestion.rst``), as in top-route-3.

The router's antenna check then found 212 nets (top-route-1: 197). The
antenna stage (``make top-antenna``) started its first round of repair; the
route after it stood at 4,661 violations at 60% of its first iteration, and
its four capped iterations would have ended after the partition's ECO, so the
round was stopped and the top was filled, reported and streamed without
antenna repair (variant ``r4-antenna``, which therefore holds the detailed
route as it ended).

Not run
-------

Detailed routing to the end, GDS and the top's sign-off. Without the diodes
the nets across the partitions' edges are not judged for antennas
(``signoff/pending``, ``top_antennas``).

Top-route-4's detailed route resumed
------------------------------------

To learn whether the capped route could be finished where it stood, the
router was started again on top-route-4's routed database
(``flow/chamoli_spb/route_resume.tcl``, variant ``r4c``, 6 threads at low
priority beside top-route-5). It keeps the wires it finds, and each
iteration took 3 to 10 minutes:

.. code-block:: text

   iteration   0     1     2     3     4     5     6     7     8
   violations  454   454   452   357   268   185   182   178   176

It stalled at about 180 violations in the spine windows and was stopped
after 80 minutes, once top-route-5 had routed clean. The old spine does not
route in a useful time, resumed or not.

Run top-route-5: the spine at 500 um
------------------------------------

The spine grew from 330 to 500 um (doc/physical.rst, Spine height), and the
global route keeps 15% of every layer above Metal2 back again. Everything
else is top-route-4's flow, on route-6-eco2's views (variant ``r5``, 8
threads to global route, 10 for the detailed route).

.. code-block:: text

   die                                   4114.08 x 3209.22 um, spine 502.74 um, rows y = 1360.80 to 1848.42 um
   placement, after timing repair        wns 0.00 ns, tns 0.00 ns (06:08, 16 min from the floorplan)
   clock tree                            top registers 7.103 ns, target 6.320 ns, 135 delay buffers taken out, now 6.211 ns
   launch registers                      11 moved earlier
   global route                          overflow 0 (Metal2 27.4%, Metal3 43.6%, Metal5 23.1%), 9 min
   spine crossing                        1,079 nets at the centre line, 2,394 Metal3 and Metal5 tracks
   flow's repair at global route         setup -0.915 to -0.012 ns, 32 hold buffers
   antennas at global route              583, 137, 8, 1, 0; 1, 0 with ratio margin 30
   after the hook                        setup -0.188 ns, TNS -1.135 ns, hold +0.050 ns (estimate after the
                                         incremental route of the repaired nets)

The same count on top-route-4's global route read 1,261 nets against 1,584
tracks. Detailed routing (10 threads) started at 06:23:

.. code-block:: text

   iteration   0       1       2       3    4   5  6  7  8  9  10  11
   violations  23,105  11,472  11,050  442  23  7  7  3  3  3  3   0

==================  ==============  ==============
                    top-route-4     top-route-5
==================  ==============  ==============
spine               332.64 um       502.74 um
crossing nets       1,261           1,079
Metal3 / Metal5     53.8% / 41.2%   43.6% / 23.1%
iteration 0         58,468          23,105
route               455 after 9     0 after 12
                    (2 h 44 min,    (49 min,
                    13 threads)     10 threads)
wire length         4,469,021 um    4,017,559 um
antenna nets        212             166
==================  ==============  ==============

The router's antenna check found 166 nets; they are left to the ECO stage,
which repairs antennas after its own route.


Top-route-5 extracted, before any ECO
-------------------------------------

The flow's final report on top-route-5's extracted parasitics (6_report,
slow corner for setup, fast for hold):

.. code-block:: text

   setup   -0.870 ns, TNS -10.473 ns
   hold    -0.206 ns (a scan SCD pin)
   worst   u_dedupe.group_kept[1] -> u_merge.output_lane[3].word[13]:
           launch clock 5.955 ns against a capture clock of 5.165 ns, and a
           nand4_1 driving 97 fF for 1.43 ns

The global route's estimate had read -0.188 ns. Most of the loss is the
launch clock of the dedupe registers, which arrives 0.79 ns after the
capture clock at the merge unit, and single-drive cells on nets that the
detailed route made longer.

Top-route-5's ECO (variant r5-eco)
----------------------------------

``make top-eco TOP_VARIANT=r5`` (flow/chamoli_spb/eco.tcl, 14 threads) on
top-route-5's final database. Its log showed, up to the point it reached:

.. code-block:: text

   launch registers moved earlier   9 (u_dedupe.group_kept[*])
   cells changed                    195 (131 resized, 64 added)
   estimate after repair            setup -0.039 ns, TNS -0.075 ns, hold +0.030 ns
   nets rerouted                    402, detailed route to 0 violations
   antenna round 1                  173 nets, detailed route 7,482 ... 0 violations
   antenna round 2                  28 nets, detailed route 1,443, 186, 95 ... (running)

The machine running it was shut down during the second antenna round, and
every result of top-route-5 and its ECO went with it. The figures above are
those the log printed; no extracted timing, sign-off or own check of the
ECO's database exists. A first ECO run before it had stopped with a Tcl
error, since its script had been changed while OpenROAD was still reading
it; the run above used the committed script.

Rebuild by make signoff
-----------------------

The layout is being rebuilt from the committed files by ``make signoff
SIGNOFF_CORES=10`` on commit 2d137a2 (the partition from synthesis, its
ECO and views, then the top to its ECO, then both sign-off runs and the
own checks). Its first steps are recorded in ``runs/make_signoff.rst``.
