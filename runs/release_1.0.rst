Release 1.0
===========

Release 1.0 is the recipe of commit 06df724. It was built once, by
``make signoff`` from a clean clone with an empty build folder, in the
seventh run of ``runs/make_signoff.rst`` (21:07 to 01:09, ``SIGNOFF_CORES=10``).
The hand-off views, the power and IR reports and the integration figures were
then made on that build's databases: the top ``base-eco4`` and the partition
``base-eco``. The commits after 06df724 change ``runs/``, ``doc/``, the
README, ``signoff/pending`` and the hand-off view scripts (``flow/handoff/``,
commit 4e185c9, which writes the top view's clock-tree path arcs from the
measured insertion); none of them changes what ``make signoff`` builds, and
the pending rows are the project's own, which sign-off does not judge. ``make
views`` ran twice, on 06df724's scripts and on 4e185c9's; the views of the
release are the second run's.

**The block is not signed off.** Both levels pass sign-off, but the
project's own checks miss five targets, listed below and in
``signoff/pending``.

Verdicts
--------

.. code-block:: text

   run                                                         start   end     verdict
   make signoff, partition sign-off (signoff run, -j 4)        22:33   22:54   SIGNOFF PASS spb_partition: 30 passed
   make signoff, top sign-off (signoff run, -j 8)              23:56   00:20   SIGNOFF PASS chamoli_spb: 31 passed
   signoff run signoff/spb_partition.toml --release -j 4       23:48   00:15   SIGNOFF PASS spb_partition: 30 passed
   signoff run signoff/chamoli_spb.toml --release -j 6         00:35   00:54   SIGNOFF PASS chamoli_spb: 31 passed
   make signoff, own checks                                            01:08   FAIL: power_ratio, antenna_strict,
                                                                               flat_timing (fast view), clock_tree
   make views (06df724's scripts)                              00:45   01:00   every check passes; the Liberty check then
                                                                               read only the presence of the clock-tree arcs
   make views (4e185c9's scripts, the release's views)         01:49   02:04   every view check passes, clock-tree arcs included
   make integration-figures                                    01:16   01:18   every session ran
   make power-reports                                          00:35   01:38   every step ran (runs/power_ir.rst)

Not applicable in every sign-off run: ``frozen`` and ``rebuilt`` (no ECO
configuration and no rebuilt view), ``faults``, and at the partition
``levels``. The ``--release`` run of the top printed one note that the plain
runs did not: ``the kit's extra rules were not run: this is a release of
over 10,000 cells``. Every other check, DRC and LVS included, passed with the
release bars. The top's run read the partition through the partition's
``--release`` report. Both runs' ``record`` checks found their figures equal
to ``runs/signoff.csv``, which therefore stands as written by the sixth
run's ``--record``.

Sign-off figures
----------------

.. code-block:: text

   figure                  spb_partition    chamoli_spb
   setup slack, slow       +0.105 ns        +0.129 ns
   hold slack, fast        +0.031 ns        +0.014 ns
   cell area               900,986 um2      600,200 um2
   wire length             3,060,540 um     3,868,180 um
   power (sign-off)        48.885 mW        243.88 mW
   timed endpoints                          30,235
   timing exceptions                        12 (9,778 endpoints)
   release latency                          22 cycles
   bench, per crossing                      24 hits, 12 points

Open items
----------

Each stands in ``signoff/pending`` with its cause and the attempts made.

* Quarter-load power: 46.7% for the partition alone and 41.9% for the whole
  block, against 40%. Idle passes (0.1% and 5.8%).
* Flat clock: insertion 5.824 ns and skew 1.172 ns at slow (5.1 and 0.7 ns),
  skew 0.803 ns at typical, and three SRAM clocks per partition 7 to 66 ps
  behind their capture registers at fast.
* The partition's own skew: 0.830 ns at slow.
* Strict antennas: 560 items of the kit's stricter antenna count on the
  top's GDS at the partition crossings.
* The partition's fast timing view: 0.036 ns optimistic against flat timing
  at its outputs (limit 20 ps).

The gap between global route and extraction (0.430 ns against an aim of
about 0.15 ns) is a flow aim, not a target; it is listed too.
