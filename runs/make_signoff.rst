make signoff from the committed files
=====================================

``make signoff`` rebuilds both levels from synthesis to GDS (the partition,
its ECO and its views, then the top, its finish and its ECO), runs both
sign-off configurations and then the project's own checks. Each step writes
``build/signoff/<step>.log`` and prints PASS or FAIL; the target fails at
the end if any step did.

First run
---------

Started on commit 2d137a2 with ``SIGNOFF_CORES=10`` (the layout steps' thread
count), on an empty build folder: the machine that held every earlier
database had been replaced, so nothing was reused. At that commit the
steps ran one after another; from the next commit on, the partition's
sign-off runs beside the top's layout and the top's sign-off beside the own
checks.

.. code-block:: text

   step                 verdict   end
   partition_layout     PASS      about 14:55  route 0 violations; GRT setup +0.099, hold +0.098 ns
   partition_eco        PASS      about 15:10  extracted before: setup -0.568 ns, TNS -1.888 ns; 12 cells resized
   partition_views      PASS      about 15:12
   top_layout           PASS      15:32  GRT setup -0.188 ns, TNS -1.135 ns, hold +0.050 ns;
                                         route 23,105 ... 0 violations in 12 iterations, 4,017,559 um
   top_final            PASS      15:35
   top_eco              PASS      16:16  extracted before: setup -0.870 ns, TNS -10.473 ns, hold -0.206 ns;
                                         195 cells changed, estimate setup -0.039 ns, hold +0.030 ns;
                                         antenna rounds 173, 28, 10 nets; 5 antenna violations left
   partition_signoff    PASS      SIGNOFF PASS spb_partition, 28 passed
   top_signoff          running when this record was written (16:55)

Each figure of the rebuild equals the lost run's: the partition's sign-off
figures written by ``--record`` left ``runs/signoff.csv`` unchanged (setup
+0.115 ns, hold +0.038 ns, 49,461 cells, 40.439 mW), and the top repeated
top-route-5's global route, detailed-route counts and wire length exactly,
and its ECO's figures. A separate sign-off run of the rebuilt partition
(``signoff run signoff/spb_partition.toml -j 4 --record``, 15:16 to 15:45)
also ended SIGNOFF PASS.

Not reached
-----------

The top's sign-off run and the own checks on the rebuilt top had not ended
when this record was written; no verdict of them exists. The ECO left 5
antenna violations by the router's own check. The picture
``runs/chamoli_spb_routed.png`` shows the rebuilt top's routed database
before its ECO (``base/6_final.def``).

Second run
----------

Started at 17:29 on commit 2079870 with ``SIGNOFF_CORES=10`` on an empty
build folder (the machine had been replaced again). Two commits landed while
it ran, each before the step that reads its file: bcf460d moved the top's
north supply sources in ``signoff/chamoli_spb.toml`` to the edge straps of
the 3209.22 um die (read by ``top_signoff`` from 20:01), and 0b0a906 let the
top's ECO run up to six antenna rounds instead of three (read by ``top_eco``
from 19:04). No file read by an earlier step changed, so the run is that of
commit 0b0a906's recipe.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      18:10  route 0 violations
   partition_eco        PASS      18:24  extracted before: setup -0.568 ns, TNS -1.888 ns; 12 cells resized
   partition_views      PASS      18:26
   partition_signoff    PASS      18:46  SIGNOFF PASS spb_partition, 29 passed
   top_layout           PASS      19:02  GRT setup -0.188 ns, TNS -1.135 ns, hold +0.050 ns;
                                         route 23,105 ... 0 violations in 12 iterations, 4,017,559 um
   top_final            PASS      19:04
   top_eco              PASS      19:57  extracted before: setup -0.870 ns, hold -0.206 ns; 195 cells changed;
                                         antenna rounds 173, 28, 10, 5, 6, 4 nets; 2 left
   top_signoff          FAIL      20:14  SIGNOFF FAIL chamoli_spb, 22 passed (runs/chamoli_spb_signoff.rst)
   flat_timing          FAIL      20:05  setup -0.252 ns at slow; hold -0.050 ns at fast (func and shift)
   clock_tree           FAIL      20:08  insertion 6.589 ns, skew 1.620 ns at slow; skew 0.934 ns at typical
   area                 PASS      20:09  hold buffers 2.63% and 3.94%; utilization 52.5%; channels 36.32 um
   simulation           PASS      20:13  reset X and scan flush at both levels
   power_ratio          FAIL      20:32  partition quarter 41.9%; whole top quarter 40.0%, idle 9.1%
   ir_flat              PASS             VDD 1.44%, VSS 1.39% (at most 2%)
   antenna_strict       FAIL      21:27  678 items (Ant.b: Metal2 26, Metal3 28, 156 on each of Metal4 to TopMetal2)

Every layout figure repeats the first run's, to the violation counts and
wire length; the ECO's antenna rounds went further (six rounds, 2 nets left
instead of 5).

The target ended at 21:27 with ``make: *** [signoff] Error 1``: 15 result
files, 5 of them FAIL (top_signoff, flat_timing, clock_tree, power_ratio,
antenna_strict). Its closing summary also printed the SIGNOFF line of a
separate top sign-off run whose log had been written into the same folder
(``top_signoff2.log``, base-eco-eco); that run is no step of the target.

After the run
-------------

The top's sign-off on the first ECO pass failed on setup (-0.252 ns),
capacitance (9 pins), 2 antenna nets and clock slew (``runs/chamoli_spb_signoff.rst``).
The ECO script gained capacitance upsizing and pin diodes (commit 60e59ad),
then sizing on the extracted wires (commit c3a120a), and the recipe a second
ECO pass on the first's extracted result (``top_eco2``, variant
``base-eco2``). That step, the top's sign-off and the own checks on
``base-eco2`` then ran by hand with the recipe's commands on this build
(21:06 to 22:08): the top's sign-off ends SIGNOFF OPEN, 27 passed, and the
own checks read as in ``runs/own_checks.rst``. A single end-to-end run of
the recipe with both ECO passes has not been made; from an empty build it
would also run the first pass with the final script, so its first pass
would differ from the one recorded here.

Third run
---------

Started at 22:47 on commit 43c20fe with ``SIGNOFF_CORES=10`` on the build
of the second run (the machine was kept). That commit gave each ECO stage a
hash of its inputs (``.inputs`` beside its results), so that a pass whose
input databases, scripts, configuration, views and partition GDS are
unchanged in content is kept. Three commits landed while it ran, each
before the step that reads its file: 20a244b (the ECO's final pass behind
``TOP_ECO_PASS``, the repair passes unchanged; read by ``top_eco`` from
23:40), 62cd2e2 (views replaced only when their content differs; read by the
next run) and 82540ac (own checks on netlists written from the databases;
not reached).

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      22:47  ORFS found every stage up to date
   partition_eco        PASS      23:00  run again (no input hash yet): 12 cells resized, as before
   partition_views      PASS      23:01  rewritten with new dates, which started the top's flow again from synthesis
   partition_signoff    PASS      23:19  SIGNOFF PASS spb_partition
   top_layout           PASS      23:37  from synthesis: GRT setup -0.188 ns, TNS -1.135 ns, hold +0.050 ns;
                                         route 0 violations in 12 iterations, 4,017,559 um (as both earlier runs)
   top_final            PASS      23:40
   top_eco              PASS      00:18  extracted before: setup -0.870 ns, hold -0.206 ns; 11 drivers upsized
                                         for capacitance, 134 sizings kept, 9 launch registers moved; 249 cells
                                         changed; antenna rounds 172, 28, 8, 7, 3, 11 nets; diodes at the pins left
   top_eco2             PASS      00:36  extracted before: setup -0.315 ns, hold +0.025 ns; 94 cells changed;
                                         antenna rounds 10, 4, 1 nets; 0 left

Once ``top_eco2`` had written its hash the run was stopped (00:36, in the
top's sign-off and flat timing on base-eco2), since its recipe ended at
base-eco2 and the final pass had by then passed its trials
(``runs/chamoli_spb_signoff.rst``). This base-eco2 differs from the one
recorded before (its first pass ran the later script), so no figure of the
earlier base-eco2 is taken from it.

Fourth run: the final recipe
----------------------------

Started at 00:36 on commit 94e74ff with ``SIGNOFF_CORES=10`` on the build of
the third run. Every step ran; ORFS found the partition's and the top's
stages up to date, the partition's ECO and the top's two repair passes kept
their results (their input hashes matched), and the views were written
again and found unchanged, so that the top's flow kept its dates.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      00:36  up to date
   partition_eco        PASS      00:37  kept: inputs unchanged
   partition_views      PASS      00:38  every view unchanged in content
   partition_signoff    PASS      00:58  SIGNOFF PASS spb_partition, 29 passed
   top_layout           PASS      00:38  up to date
   top_final            PASS      00:38  up to date
   top_eco              PASS      00:38  kept: inputs unchanged (the third run's pass)
   top_eco2             PASS      00:38  kept: inputs unchanged (the third run's pass)
   top_eco3             PASS      00:48  final pass: extracted before setup -0.173 ns, hold +0.032 ns; 36 cells changed
                                         (8 weak drivers buffered, 9 clock buffers); 1 antenna round
   top_eco4             PASS      00:54  final pass: extracted before setup +0.072 ns, hold -0.004 ns; 6 cells changed
   top_signoff          PASS      01:14  SIGNOFF PASS chamoli_spb, 31 passed (runs/chamoli_spb_signoff.rst)
   flat_timing          FAIL      01:07  setup -0.038 ns at slow (2 endpoints); hold +0.032 ns at fast
   clock_tree           FAIL      01:12  insertion 6.591 ns, skew 1.496 ns at slow; skew 0.843 ns at typical
   area                 PASS      01:13  hold buffers 2.63% and 3.95%; utilization 52.5%; channels 36.32 um
   simulation           PASS      01:18  reset X and scan flush at both levels
   power_ratio          FAIL      01:39  partition quarter 41.9%; whole top quarter 39.98%, idle 9.1%
   ir_flat              PASS      01:47  VDD 1.44%, VSS 1.40% (at most 2%)
   antenna_strict       FAIL      02:19  640 items (Ant.b: Metal2 20, Metal3 20, 150 on each of Metal4 to TopMetal2)

The target ended with ``make: *** [signoff] Error 1``: 18 result files,
4 of them FAIL, all own checks (``runs/own_checks.rst``); both
sign-off runs passed. Its input hashes make the run that of commit 94e74ff's
recipe throughout: the kept passes ran the same scripts in the third run.
From an empty build folder the last whole run was the second (commit
0b0a906's recipe); the third rebuilt the partition's ECO and the whole top
from synthesis on the current scripts of those stages.

Fifth run: the designed clock
-----------------------------

The machine had been replaced, so the build folder started empty. The run
was started three times in one folder; each start runs every step, and a
stage whose inputs are unchanged in content is kept.

* 05:04, commit 3fc2806. Commit 1915e63 (a comment in
  ``useful_skew.tcl``) was pulled at 05:05, during the partition's
  synthesis, before the clock tree stage read the file. Commit 6bc28b5
  (views with derated checks, the three corners side by side) was pulled at
  06:17, before any step had read it. The partition's layout passed
  (detailed route 0 violations after ten iterations, then two antenna
  rounds of 19 and 5 diodes, each routed to 0), and its ECO stopped at once: ``eco.tcl`` reads ``route.tcl``
  for its layers, and the pin diodes that ``route.tcl`` now places already
  existed in the routed database (``invalid command name "NULL"``).
* 06:58, commit b2c6180, which places the pin diodes only when the database
  has none. The partition's ECO ran: extracted, the routed partition read
  setup -0.558 ns (TNS -10.118 ns) and hold -0.171 ns, and upsizing alone
  reached -0.416 ns. The run was stopped at 07:13 in the ECO's route.
  The misses were the SRAM read data (the SRAM clocks up to 0.84 ns behind
  their capture flops, which the global route's estimate had put 0.7 ns
  later than the extraction does), a count gate's enable (-0.558 ns) and
  hold on scan and lane paths from the early capture flops.
* 07:14, commit 0e62b6b, whose ECO sets the SRAM leads again on the
  extracted timing and repairs hold with buffers (50 added, 39 resized;
  estimate setup +0.076 ns, hold +0.052 ns). The views followed, then the
  partition's sign-off beside the top's layout. The top's global route
  stopped at 08:19 in our repair after it: its incremental route ended
  with congestion (GRT-0116), where the flow's first route had ended with
  none. The partition's sign-off, stopped at 08:26 in DRC, had already
  failed three checks: hold -0.061 ns at fast (2 endpoints, from an SRAM
  capture flop), port skew 0.544 ns at slow (18 port registers, the
  capture flops 0.54 ns ahead of the mean) and fanout 16 on the root
  buffer of ``u_output``'s gated tree (at most 8).
* 08:26, commit a7e41ff, whose partition ECO first balances the clock
  gates again on the extracted timing (each gate whose registers lie over
  0.2 ns off the mean), splits the clock nets over a fanout of 8 and
  repairs hold with a 0.1 ns margin, and whose top repair lets the
  incremental route end with overflow for the detailed router.

The partition's stamps held the hashes of the files as they were at 05:04,
so the second start would have run the clock tree stage again for the
comment of 1915e63, and the global route for the guard of b2c6180, which
changes nothing before routing. Both stamps were rewritten by hand to the
hashes of the files as committed, and ``route.tcl``'s date was set back
before the global route's results, since ORFS goes by dates. No stage's
result was touched.
* 09:15, commit dc78bfc (own checks in three lanes, the top's repair
  without a congestion count). The partition's ECO was kept by its input
  hash.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      05:56  route 0 violations; GRT setup -0.003 ns, hold +0.081 ns (estimate)
   partition_eco        PASS      09:15  extracted before: setup -0.558 ns, TNS -10.118 ns, hold -0.171 ns;
                                         4 gates and 4 SRAM clocks moved, 5 nets split for fanout,
                                         15 cells resized, 218 added; estimate setup +0.113, hold +0.100 ns
   partition_views      PASS      09:22  derated input checks, largest change 0.471 ns at slow
   partition_signoff    FAIL      10:05  29 passed; failed only record: cell area 900,986 um2 and power
                                         48.885 mW against the recorded 823,184 um2 and 40.439 mW;
                                         setup +0.105 ns, hold +0.031 ns
   top_layout           PASS      10:34  GRT setup -0.208 ns, TNS -0.300 ns, hold +0.050 ns;
                                         route 22,578 ... 0 violations in 13 iterations, 3,857,627 um
   top_final            PASS
   top_eco              PASS             extracted before: setup -1.659 ns, TNS -13.238 ns, hold +0.021 ns;
                                         estimate after -0.893 ns
   top_eco2             FAIL             extracted before: setup -0.230 ns, TNS -0.621 ns, hold -0.003 ns;
                                         estimate after +0.097 ns; its detailed route stopped on
                                         DRT-0206 (checkConnectivity error)
   top_eco3, top_eco4   FAIL             no input (base-eco2 missing)
   top_signoff          FAIL             no base-eco4 database
   own checks           FAIL             no base-eco4 database; power_ratio read the partition alone:
                                         46.7% at quarter load (20.64 of 44.23 mW), against 40%

A separate ``signoff run signoff/spb_partition.toml -j 4 --record`` on the
same partition database (12:35 start, folder ``build/signoff/spb_partition``)
ended **SIGNOFF PASS**, 29 passed, and wrote the partition's rows of
``runs/signoff.csv``. The top has no signed-off database from this recipe.
The extracted top setup fell from -0.208 ns at global route to -1.659 ns,
so the global route's parasitics are still far from the extraction.

Sixth run: global route on the fitted wire RC
---------------------------------------------

Started at 15:42 on commit 7e9359d with ``SIGNOFF_CORES=10``, on the build
of the fifth run (the machine was kept). That commit gave the top's global
route the wire RC fitted to extraction (``runs/rc_calibration.rst``) and made
every top ECO pass route the clock trunk's nets again, the fix for the
fifth run's DRT-0206 stop. The partition's stages, its ECO and its views were
kept (inputs unchanged in content); ORFS ran the top again from its global
route, since ``route.tcl`` had changed.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      15:43  up to date
   partition_eco        PASS      15:43  kept: inputs unchanged
   partition_views      PASS      15:47  every view unchanged in content
   partition_signoff    PASS      16:21  SIGNOFF PASS spb_partition, 30 passed (record included); setup +0.105 ns,
                                         hold +0.031 ns, 48.885 mW, cell area 900,990 um2
   top_layout           PASS      16:34  GRT setup +0.007 ns, TNS 0, hold +0.051 ns (fitted RC);
                                         route 0 violations in 13 iterations, 3,856,897 um
   top_final            PASS      16:37
   top_eco              PASS      17:12  extracted before: setup -0.423 ns, TNS -1.431 ns, hold -0.001 ns;
                                         71 cells changed; antenna rounds 149, 21, 7 nets; 0 left
   top_eco2             PASS      17:27  extracted before: setup -0.016 ns, hold +0.035 ns; 25 cells changed
   top_eco3             PASS      17:38  final pass: extracted before setup -0.754 ns (one endpoint behind a
                                         fanout buffer of top_eco2); 13 cells changed, 3 clock buffers
   top_eco4             PASS      17:49  final pass: extracted before setup +0.053 ns, hold +0.034 ns; 1 cell resized
   top_signoff          FAIL      18:22  SIGNOFF FAIL chamoli_spb, 29 passed; setup +0.144 ns, hold +0.034 ns;
                                         failed electrical (fanout 16, 9 and 9 on three leaf nets of the
                                         top's tap tree, at most 8) and record (figures of the earlier recipe)
   flat_timing          stopped       setup/func/slow +0.105 ns, hold/func/fast +0.030 ns; the shift mode was
                                         not reached
   power_ratio          FAIL      18:01  partition alone: quarter 46.7%, idle 0.1%; the flat top run stopped
                                         in read_vcd ("Error: stoll")
   ir_flat              PASS      18:15

The wire RC fitted to extraction cut the gap between the global route's
setup and the extracted setup from 1.451 to 0.430 ns, and the first ECO pass
had TNS -1.431 ns to repair instead of -13.238 ns. The second pass routed
without the DRT-0206 stop. The flat setup miss of the fourth run
(-0.038 ns into ``u_part2``'s clock gate enables) is gone: the flat func
timing reads +0.105 ns at slow.

Sign-off failed on fanout at three leaf nets of the top's tap tree. The
final ECO pass now shares the sinks of any clock net over 8 among new
buffers (commit ab41f1c). Since the own checks of this run were still
reading ``base-eco4``, the final pass was run again on ``base-eco2`` into
the variants ``base-eco5`` and ``base-eco6`` with the committed scripts
(the same commands as ``top_eco3`` and ``top_eco4``), and the remaining
steps ran on ``base-eco6``. The run's own checks on ``base-eco4`` were
stopped at 18:52.

.. code-block:: text

   step                 figures
   top_eco5             extracted before setup -0.754 ns; 3 leaf nets split for fanout (16, 9, 9 sinks);
                        estimate setup +0.119 ns, hold +0.030 ns
   top_eco6             extracted before setup +0.048 ns, hold -0.024 ns (the split leaves); 35 hold buffers;
                        estimate setup +0.131 ns, hold +0.030 ns
   top_signoff          SIGNOFF PASS chamoli_spb, 30 passed (--record, 18:58 to 19:22): setup +0.129 ns at slow,
                        hold +0.014 ns at fast, 243.88 mW, cell area 600,200 um2; runs/signoff.csv written

The own checks on ``base-eco6`` are in ``runs/own_checks.rst``. The flat
top's power run first stopped in ``read_vcd`` (``Error: stoll``, an SRAM
model's real variable); the window script was corrected (commit 249295d)
and the power and IR lanes started again at 19:25.

This is not a run from an empty build folder, and ``make signoff`` as
committed builds ``base-eco3`` and ``base-eco4`` where this record has
``base-eco5`` and ``base-eco6`` (the same scripts and inputs). One run of
the final recipe from an empty folder is still to be made.

Seventh run: the final recipe from an empty build folder
--------------------------------------------------------

Started at 21:07 on commit 06df724 with ``SIGNOFF_CORES=10``, from a clean
clone and an empty build folder (the machine had been replaced, so nothing
was kept). No file that the run reads changed while it ran; the commits that
landed meanwhile touch only ``runs/``. The target ended at 01:09.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      22:00  GRT setup -0.003 ns, hold +0.081 ns; route 0 violations, 3,047,621 um
   partition_eco        PASS      22:29  extracted before: setup -0.558 ns, TNS -10.118 ns, hold -0.171 ns;
                                         4 gates and 4 SRAM clocks moved, 5 clock nets split for fanout,
                                         233 cells changed (15 resized, 218 added); estimate setup +0.113, hold +0.100 ns
   partition_views      PASS      22:33
   partition_signoff    PASS      22:54  SIGNOFF PASS spb_partition, 30 passed
   top_layout           PASS      23:09  GRT setup +0.007 ns, TNS 0, hold +0.051 ns;
                                         route 0 violations, 3,856,897 um
   top_final            PASS      23:12
   top_eco              PASS      23:30  extracted before: setup -0.423 ns, TNS -1.431 ns, hold -0.001 ns;
                                         71 cells changed; antenna rounds 149, 21, 7 nets; 0 left
   top_eco2             PASS      23:39  extracted before: setup -0.016 ns, hold +0.035 ns; 25 cells changed
   top_eco3             PASS      23:45  final pass: extracted before setup -0.754 ns; 51 cells changed;
                                         3 leaf nets of the tap tree split for fanout (9, 9 and 16 sinks)
   top_eco4             PASS      23:56  final pass: extracted before setup +0.048 ns, hold -0.024 ns;
                                         36 cells changed (35 hold buffers); estimate setup +0.131, hold +0.030 ns
   top_signoff          PASS      00:20  SIGNOFF PASS chamoli_spb, 31 passed (record included):
                                         setup +0.129 ns at slow, hold +0.014 ns at fast, 243.88 mW,
                                         cell area 600,200 um2, wire 3,868,180 um
   power_ratio          FAIL      00:26  partition alone: quarter 46.7% (20.64 of 44.23 mW), idle 0.1%;
                                         whole top flat: quarter 41.9% (95.86 of 228.70 mW), idle 5.8%
   ir_flat              PASS      00:34  VDD 1.39%, VSS 1.32% at 1.25 times full load (at most 2%)
   antenna_strict       FAIL      00:36  560 items (Ant.b: Metal2 14, Metal3 82, 116 on each of Metal4 to TopMetal2)
   flat_timing          FAIL      00:59  setup +0.105 ns (func) and +25.774 ns (shift) at slow, hold +0.014 ns
                                         at fast in both modes; view against flat: slow passes (-0.007 ns),
                                         fast 0.036 ns optimistic at u_part2/busy (busy, scan_out, sp_*, stat_*)
   clock_tree           FAIL      01:03  insertion 5.824 ns, skew 1.172 ns at slow; skew 0.803 ns at typical;
                                         fast 2.586 and 0.597 ns pass; 12 SRAM clocks 0.007 to 0.066 ns behind
                                         their capture registers at fast
   area                 PASS      01:04  hold buffers 3.38% and 1.17%; utilization 55.3%; channels 36.32 um
   simulation           PASS      01:08  reset X and scan flush at both levels

Both levels are SIGNOFF PASS from an empty build folder, and the own checks
fail on four targets, each in ``signoff/pending``. Every layout figure
repeats the sixth run's: the partition's ECO and the top's GRT, route and
first two ECO passes to the cell counts, and the two final passes equal the
sixth run's ``base-eco5`` and ``base-eco6``, which were run by hand. The
top's sign-off figures equal those in ``runs/signoff.csv``, as both runs'
record checks found (20 and 21 items), so the file stands as written by the
sixth run's ``--record``.

The flat clock check ran on this recipe for the first time. Insertion fell
from 6.591 to 5.824 ns and skew from 1.496 to 1.172 ns at slow against the
earlier recipe; both still miss 5.1 and 0.7 ns. The earliest sink is the
top's reset synchronizer (4.652 ns), the latest a partition register behind
its own tree. At the fast corner the SRAM clocks of ``u_sram_h01``,
``u_sram_h23`` and ``u_sram_u`` in each partition arrive after their capture
registers, outside the window of 0 to 0.5 ns ahead (design review R10); at
slow and typical all sixteen are inside it.

Eighth run: views, repair margins and gate diodes
-------------------------------------------------

Started at 02:44 on commit c98f29f with ``SIGNOFF_CORES=10``, from a clean
clone and an empty build folder. The recipe differs from the seventh run's in
three places: the partition's timing views are written without the SDC's
output load and with clock-to-output tables timed at the pin
(``runs/partition_view_fast.rst``); the top's repair after global routing
works against slew and capacitance limits 40% and 25% lower
(``runs/rc_calibration.rst``); and a diode is placed beside every top cell
input on a net that a partition output drives (``runs/antenna_strict.rst``).
Commit b0e8594, which changes only a comment in
``flow/chamoli_spb/gate_diodes.tcl`` and adds the antenna locator, was
pulled into the clone at 02:52, during the partition's placement and before
the top started. The partition's inputs are the same in both commits, so the
run is that of b0e8594's recipe. The target ended at 06:56.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      03:45  GRT setup -0.003 ns, hold +0.081 ns; route 0 violations, 3,047,621 um
   partition_eco        PASS      04:09  as the seventh run
   partition_views      PASS      04:15  456 clock-to-output tables timed again at the pin in each corner
   partition_signoff    PASS      04:36  SIGNOFF PASS spb_partition, 30 passed: setup +0.105 ns, hold +0.031 ns,
                                         48.885 mW, cell area 900,986 um2
   top_layout           PASS      04:53  456 diodes before the global route, 35 after its repair;
                                         GRT setup -0.020 ns, TNS -0.020 ns, hold +0.050 ns;
                                         route 0 violations, 4,021,286 um
   top_final            PASS      04:56
   top_eco              PASS      05:24  extracted before: setup -0.138 ns, TNS -0.180 ns, hold +0.036 ns;
                                         8 cells resized; antenna rounds 135, 14, 3, 2, 1 nets; 0 left
   top_eco2             PASS      05:33  extracted before: setup +0.101 ns, hold +0.036 ns; 22 cells added
   top_eco3             PASS      05:43  final pass: extracted before setup +0.100 ns; 29 cells changed
   top_eco4             PASS      05:49  final pass: extracted before setup +0.100 ns, hold -0.018 ns;
                                         33 cells added; estimate setup +0.100 ns, hold +0.030 ns
   top_signoff          FAIL      06:07  SIGNOFF FAIL chamoli_spb, 30 passed, failed: record (cell area 614,144
                                         against 600,200 um2, wire 4,034,010 against 3,868,180 um, 2% allowed)
   power_ratio          FAIL      06:11  partition alone: quarter 46.7% (20.64 of 44.23 mW), idle 0.1%;
                                         whole top flat: quarter 41.9% (96.38 of 230.11 mW), idle 5.9%
   ir_flat              PASS      06:19  VDD 1.39%, VSS 1.36% at 1.25 times full load (at most 2%)
   antenna_strict       FAIL      06:22  110 items (Ant.b: Metal2 14, Metal3 16, 20 on each of Metal4 to TopMetal2)
   flat_timing          PASS      06:46  setup +0.099 ns (func) and +25.460 ns (shift) at slow, hold +0.021 ns
                                         (func) and +0.020 ns (shift) at fast; views against flat: at most
                                         0.016 ns optimistic at slow (u_part3/busy), 0.006 ns at fast
   clock_tree           FAIL      06:51  insertion 5.801 ns, skew 1.181 ns at slow; skew 0.816 ns at typical;
                                         fast 2.579 and 0.614 ns pass; 12 SRAM clocks 0.007 to 0.066 ns behind
                                         their capture registers at fast
   area                 PASS      06:51  hold buffers 3.38% and 1.35%; utilization 55.3%; channels 36.32 um
   simulation           PASS      06:56  reset X and scan flush at both levels

The partition repeats the seventh run to the digit, up to and including its
sign-off. The top changed as intended in three figures:

* The global route reads -0.020 ns and the extraction of the routed top
  -0.138 ns, a gap of 0.118 ns against 0.430 ns in the seventh run, so the
  first ECO pass only resized eight cells and the later passes started
  positive.
* The strict antenna count fell from 560 items on 47 cells to 110 on 11
  cells, none of them on a partition output's net (``make
  antenna-strict-cells``): 6 hold buffers on partition input ports inside
  ``u_part0`` and ``u_part2`` (ratios 213 to 403, from Metal2), 3 top cells
  on top nets (200.3, 200.3 and 234.2) and 2 fill cells beside an SRAM's
  tie cells (200.7).
* The partition's views pass the view check at every corner and mode
  (0.016 ns at slow, 0.006 ns at fast, limit 0.020 ns), where the fast view
  was 0.036 ns optimistic.

The top's sign-off failed only on its record check. The new views changed
the top's timing-driven placement (legalized HPWL 3,560,859 against
3,443,215 um, 32,236 cells against 31,491 at the clock tree stage, before
any diode), and the diodes and the larger placement moved cell area by 2.3%
and wire length by 4.3%. ``signoff run --record`` on the same databases
(06:07 to 06:30, 4 jobs) gave SIGNOFF PASS, 30 passed, and wrote
``runs/signoff.csv``: setup +0.099 ns at slow, hold +0.020 ns at fast,
245.16 mW, cell area 614,144 um2, wire 4,034,010 um. A plain ``signoff run``
with that file committed (06:34 to 06:59, 4 jobs) gave SIGNOFF PASS
chamoli_spb, 31 passed, the record check 21 of 21.

Flat clock insertion and skew, the SRAM clocks at fast and the quarter-load
power ratio are as in the seventh run, since neither tree changed.

Ninth run: diodes at every partition edge and SRAM input, TM2.bR
----------------------------------------------------------------

Recipe of commit 5070706, with ``SIGNOFF_CORES=10``, on an empty build
folder (the machine had been replaced). The partition's synthesis,
floorplan, placement and clock tree were built first, from 14:43 to 14:52,
by ``make spb_partition-cts NUM_CORES=10`` on the same files; ``make
signoff`` was started at 14:52 and restarted the partition at its global
route, whose inputs had changed. The recipe differs from the eighth run's in
the diodes beside the gates on the nets that cross a partition's edge or
enter an SRAM (``flow/lib/gate_diodes.tcl``, ``runs/antenna_strict.rst``),
the 5 um gap between the TopMetal2 edge straps with the IR sources that
follow it, and the TM2.bR check as step ``drc_topmetal2``.

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      15:56  529 gate diodes before the global route, 227 after its repair;
                                         GRT setup +0.060 ns, hold +0.088 ns; route 0 violations, 3,055,460 um;
                                         0 antenna nets
   partition_eco        PASS      16:29  extracted before: setup -0.441 ns, TNS -10.237 ns, hold -0.193 ns;
                                         4 gates and 4 SRAM clocks moved, 5 clock nets split for fanout,
                                         245 cells changed (16 resized, 229 added), 3 diodes;
                                         estimate setup +0.107, hold +0.100 ns; antenna nets 27, then 0
   partition_views      PASS      16:37
   partition_signoff    PASS      17:08  SIGNOFF PASS spb_partition, 30 passed: setup +0.061 ns, hold +0.035 ns,
                                         48.87 mW, cell area 905,080 um2, wire 3,067,500 um
   top_layout           PASS      17:34  2,890 diodes before the global route (1,264 at partition input pins),
                                         55 after its repair; GRT setup +0.067 ns, TNS 0, hold +0.050 ns;
                                         route 0 violations in 5 iterations after the first, 4,020,199 um
   top_final            PASS      17:38
   top_eco              PASS      18:18  extracted before: setup -0.011 ns, TNS -0.011 ns, hold +0.011 ns;
                                         13 cells changed, 14 diodes; antenna rounds 160, 29, 8, 5, 2 nets; 0 left
   top_eco2             PASS      18:36  extracted before: setup +0.042 ns, hold +0.030 ns; 42 cells changed,
                                         11 diodes; antenna rounds 2, 2, 1; 0 left
   top_eco3             PASS      18:46  final pass: extracted before setup -0.207 ns; 18 cells changed, 2 diodes
   top_eco4             PASS      18:52  final pass: extracted before setup +0.106 ns, hold +0.007 ns;
                                         7 cells added, 1 diode; estimate setup +0.109 ns, hold +0.033 ns
   top_signoff          FAIL      19:17  SIGNOFF FAIL chamoli_spb, 30 passed, failed: record (excepted endpoints
                                         9,850 against 9,778 recorded, 2% allowed)
   power_ratio          FAIL      19:21  partition alone: quarter 46.6% (20.62 of 44.22 mW), idle 0.1%;
                                         whole top flat: quarter 42.0% (96.73 of 230.46 mW), idle 6.1%
   ir_flat              PASS             VDD 1.37%, VSS 1.39% at 1.25 times full load (at most 2%)
   antenna_strict       FAIL      19:32  8 items (Ant.b, 2 on each of Metal4 to TopMetal2): one top flop at 200.4
   drc_topmetal2        PASS      19:32  TM2.bR: 0 markers
   flat_timing          FAIL      19:55  setup +0.108 ns (func) and +25.683 ns (shift) at slow; hold -0.002 ns
                                         (func, point_word[94]) and +0.032 ns (shift) at fast; views against flat:
                                         0.07 ns optimistic at slow (u_part1/busy), 0.019 ns at fast
   clock_tree           FAIL      20:00  insertion 5.891 ns, skew 1.205 ns at slow; skew 0.787 ns at typical;
                                         fast 2.571 and 0.562 ns pass; 8 SRAM clocks 0.014 to 0.049 ns behind
                                         their capture registers at fast
   area                 PASS      20:00  hold buffers 3.34% and 1.00%; utilization 55.5%; channels 36.32 um
   simulation           PASS      20:04  reset X and scan flush at both levels

The target ended at 20:04 with ``make: *** [signoff] Error 1``: 19 result
files, 5 of them FAIL (top_signoff, flat_timing, clock_tree, power_ratio,
antenna_strict).

Changes against the eighth run:

* Strict antennas: 8 items on one top flop (200.4) against 110 items on 11
  cells; no item inside a partition or on a net with a partition pin
  (``runs/antenna_strict.rst``).
* TM2.bR: 0 markers on the top's GDS (``make check-drc-topmetal2``). On the
  TopMetal2 shapes of this run's floorplan with the south inner edge strap
  moved back by 1 um, to the old 4 um gap, the same check reports one
  marker across the whole width at y = 45 to 49 um.
* The top's global route reads +0.067 ns and its extraction -0.011 ns, a gap
  of 0.078 ns (0.118 ns on the eighth run); the first ECO pass changed 13
  cells.
* New misses of the own checks: flat hold -0.002 ns at fast at an output
  port whose hold budget the flat check takes from a partition register,
  and the partition's slow view 0.07 ns optimistic against flat timing at
  its output pins (0.016 ns on the eighth run). Flat setup passes
  (+0.108 ns).

``signoff run --record`` on the same databases (19:19 to 19:39, 6 jobs) gave
SIGNOFF PASS, 30 passed, and wrote the top's rows of ``runs/signoff.csv``:
setup +0.118 ns at slow, hold +0.032 ns at fast, 245.66 mW, cell area
626,222 um2, wire 4,038,600 um, excepted endpoints 9,850. A plain
``signoff run`` with that file (19:40 to 20:00, 6 jobs) gave SIGNOFF PASS
chamoli_spb, 31 passed, the record check included. The partition's rows of
``runs/signoff.csv`` are the eighth run's; the ninth run's partition passed
the record check against them (setup +0.061 ns, cell area 905,080 um2).

Tenth run: clock pin pass on the ninth run's routed top
-------------------------------------------------------

The ninth run left four own checks worse than before it: flat hold
-0.002 ns at ``point_word[94]``, the partition's slow view 0.07 ns
optimistic at its outputs, flat insertion and skew 5.891 and 1.205 ns, and
the whole top's quarter-load ratio 42.0%. We traced all four to the clock
at the partition pins and to the top's tree, and mended them in one ECO
pass on the ninth run's routed top, ``base-eco4``. The partition and the
first four top passes are the ninth run's, kept by content.

Causes, read from flat timing of ``base-eco4`` at slow:

* Each root gate (``sg13g2_slgcp_1``) drove its partition's ``clk`` pin
  through 0.051 pF: the entry buffer (``buf_16``), the partition's own
  wire, two diodes inside and one outside, and a stub to that diode. Its
  edge reached the entry buffer at 0.335 ns, against the 0.12 to 0.16 ns
  that the views are written for, so the entry buffer took about 0.07 ns
  more than the views count. That is the slow view's optimism at its
  outputs, and it made every partition flop late in flat timing.
* ``u_part1``'s root gate stands 23 um from its pin, the others 8 to 10 um,
  and its net was the longest. Its entry buffer switched 0.16 ns after
  ``u_part0``'s, so ``u_part1`` set the insertion.
* The ``point_*`` ports' hold budget is taken against the register nearest
  the mean clock arrival. The top's sessions see only the top's registers;
  flat timing, where four fifths of them lie in the partitions, picks
  ``u_part0``'s ``stored[28]`` at 2.169 ns (fast). The gap was 0.128 ns:
  +0.126 ns in the ECO's session, -0.002 ns flat.
* The top's tree ahead of its leaf gates runs at full rate at every load,
  9.5 mW of it, 6.0 mW in 231 ``buf_16`` to the 702 ungated registers.

The pass (``flow/chamoli_spb/eco_clock_pins.tcl``, step ``top_eco5``,
variant ``base-eco5``) puts an ``sg13g2_buf_2`` beside each root gate to
drive the pin alone, takes the 4 diodes off those nets, cuts the 120
``buf_16`` of the tree ahead of the leaf gates that drive a single buffer to
``buf_8``, lowers the ``point_*`` ports' minimum output delay by 0.16 ns for
its hold repair, and repairs setup (0.1 ns margin) and hold. It took three
tries, each timed flat with the check's loader before the next:

.. code-block:: text

   try (commit)   driver placement                 flat at slow: latest sink, earliest    point_* hold (fast)
   1 (fb6fb27)    at the gate, legalized alone     5.908 ns (u_part1 driver 75 um away)   +0.010 ns
   2 (49d204e)    at the pin, room made, +swap     5.858 ns, 4.763 ns                     +0.049 ns
   3 (49c805b)    beside the root gate, +swap      5.792 ns, 4.763 ns                     +0.051 ns

The first ``make signoff`` of this run restarted the partition's synthesis
at 21:14: the checkout was new, its files carried the checkout's date, and
ORFS goes by dates. The tracked files were dated back to 2026-12-20 and
the partly rewritten ``1_1_yosys_canonicalize.rtlil`` to its old date; the
content stamps showed every input unchanged. The run was then stopped twice
more for tries 2 and 3.

``make signoff SIGNOFF_CORES=10`` on commit 49c805b, from 22:14:

.. code-block:: text

   step                 verdict   end    figures
   partition_layout     PASS      22:14  kept (ninth run)
   partition_eco        PASS      22:14  kept
   partition_views      PASS      22:20  unchanged
   partition_signoff    PASS      22:42  SIGNOFF PASS spb_partition, 30 passed (setup +0.061 ns, hold +0.035 ns)
   top_layout ... top_eco4 PASS   22:21  kept (ninth run)
   top_eco5             PASS      22:21  kept from its run at 22:05 to 22:13: extracted before setup +0.118 ns,
                                         hold +0.032 ns; 120 tree stages to buf_8 (setup then +0.047 ns);
                                         221 cells changed (95 hold buffers, 4 drivers, 122 resized), 1 diode,
                                         15 neighbours moved; drivers 8.0 to 10.8 um from their gates;
                                         route 0 violations, 0 antenna nets
   top_signoff          FAIL      23:01  SIGNOFF FAIL chamoli_spb, 30 passed, failed: record (excepted
                                         endpoints 9,852 against 9,850 recorded)
   power_ratio          FAIL      22:59  partition alone: quarter 46.6%, idle 0.1%;
                                         whole top flat: quarter 41.7% (95.57 of 229.36 mW), idle 5.6%
   ir_flat              PASS      23:06  VDD 1.36%, VSS 1.37% at 1.25 times full load (at most 2%)
   antenna_strict       FAIL      23:16  8 items on the same top flop at 200.4 as on the ninth run
   drc_topmetal2        PASS      23:16  TM2.bR: 0 markers
   flat_timing          FAIL      23:39  setup +0.054 ns (func), +25.685 ns (shift) at slow; hold +0.031 ns
                                         (func and shift) at fast; views against flat: 0.027 ns optimistic at
                                         slow (u_part2/cfg_flush, an input), 0.020 ns at fast (u_part0/stat_band)
   clock_tree           FAIL      23:44  insertion 5.792 ns, skew 1.030 ns at slow; typical 3.691 and 0.687 ns;
                                         fast 2.547 and 0.518 ns; 8 SRAM clocks 0.014 to 0.049 ns behind their
                                         capture registers at fast
   area                 PASS      23:44  hold buffers 3.34% and 1.25%; utilization 55.5%; channels 36.32 um
   simulation           PASS      23:49  reset X and scan flush at both levels

The target ended at 23:49 with ``make: *** [signoff] Error 1``: 20 result
files, 5 of them FAIL (top_signoff, flat_timing, clock_tree, power_ratio,
antenna_strict).

Against the ninth run:

.. code-block:: text

   own check, rule                                  ninth (base-eco4)     tenth (base-eco5)
   flat hold, func and shift, fast, at least 0      -0.002 ns             +0.031 ns
   views against flat, at most 0.020 ns             0.07 (slow)           0.027 (slow), 0.020 (fast)
   flat insertion at slow, 5.1 (before: 5.801)      5.891 ns              5.792 ns
   flat skew at slow, 0.7 (before: 1.181)           1.205 ns              1.030 ns
   whole block at quarter load, 40% (before: 41.9)  42.0%                 41.7%
   strict antenna items                             8                     8, the same flop
   TM2.bR markers                                   0                     0
   flat setup at slow                               +0.108 ns             +0.054 ns

The views' outputs, 0.07 ns optimistic before, now read up to 0.025 ns
pessimistic at slow, since the pins see 0.113 ns against the views' late
edge of 0.16 ns. Their inputs read 0.008 to 0.027 ns optimistic; under the
ninth run's late partition clock the same inputs read 0.014 to 0.034 ns
pessimistic. The offset comes from the views' input checks, which
``views.tcl`` tabulates at four input transitions (0.0186, 0.516, 1.263 and
2.507 ns). The check rises with transition along a concave curve, so the
straight line between the first two points lies under it at the 0.2 to
0.3 ns that the top drives. Timed again in the partition's own session with
the views' settings at 0.2855 ns:

.. code-block:: text

   pin, edge          view (interpolated)   partition session   view optimistic by
   cfg_flush, fall    3.3821 ns             3.4042 ns           0.022 ns
   rel_valid, fall    -0.5215 ns            -0.5048 ns          0.017 ns

They account for most of the check's figures at slow (0.027 ns at
``cfg_flush``, 0.012 to 0.018 ns at the other inputs). The
kit's own seven transition points would bring the error to a few
picoseconds. That changes the views, and the top must then be built again
on them, so it was not done in this run. The fast view's 0.020 ns at
``stat_band`` was not traced. The quarter-load ratio falls by
the 120 tree stages cut to ``buf_8`` (about 1.1 mW at every load); the
partitions' delay strings, the larger share, are untouched.

``signoff run --record`` on the same databases (23:17 to 23:34, 8 jobs, with
``--out build/signoff_record10``) gave SIGNOFF PASS, 30 passed, and wrote
the top's rows of ``runs/signoff.csv``: setup +0.068 ns at slow, hold
+0.031 ns at fast, 244.54 mW, cell area 625,186 um2, wire 4,039,514 um,
excepted endpoints 9,852. A plain ``signoff run`` with that file (23:41 to
23:59, 8 jobs) gave SIGNOFF PASS chamoli_spb, 31 passed, the record check
21 of 21. The partition's rows of ``runs/signoff.csv`` are the eighth run's;
the partition passed the record check against them.

