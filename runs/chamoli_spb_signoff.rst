Top sign-off
============

base-eco6: the top on the fitted wire RC, with the fanout split
---------------------------------------------------------------

The sixth ``make signoff`` run (``runs/make_signoff.rst``) routed the top on
the wire RC fitted to extraction and ran its four ECO passes. Its sign-off
of ``base-eco4`` failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_8_clock_tap_net/X 16 (at most 8),
              clkbuf_leaf_10_clock_tap_net/X 9 (at most 8)
   FAIL  record       cell area, power and wire length against the earlier recipe's figures
   SIGNOFF FAIL chamoli_spb (not signed off): 29 passed; failed: electrical, record

Setup (+0.144 ns) and hold (+0.034 ns) passed. The three leaf nets of the
top's tap tree had kept up to 16 sinks from the clock tree stage. The final
ECO pass now shares the sinks of every clock net over 8 among new buffers at
their centroids (commit ab41f1c, ``flow/chamoli_spb/eco_clock.tcl``). It was
run twice on ``base-eco2``, as ``make signoff`` runs it, into ``base-eco5``
(the three nets split into 8+8, 5+4 and 5+4, setup repaired from -0.754 ns)
and ``base-eco6`` (35 hold buffers for the split leaves, hold -0.024 ns
before). ``signoff run signoff/chamoli_spb.toml -j 8 --record`` on
``base-eco6`` (18:58 to 19:22) wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: cell_area_um2=6.002e+05 wire_length_um=3.8682e+06 power_mw=243.88 setup_slack_ns=0.12901
            hold_slack_ns=0.014433 timed_endpoints=30235
   SIGNOFF PASS chamoli_spb: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a ``--record`` run. The power rose from
216.0 mW (earlier recipe) to 243.9 mW. Most of the rise is the partitions',
since each counts with its own run's 48.89 mW against 40.44 mW before
(33.8 mW for four). Hold at
+0.014 ns is the thinnest margin of the block; the flat check reads the same.

base-eco4: the final database, as ``make signoff`` built and judged it
----------------------------------------------------------------------

``make signoff`` on commit 94e74ff (``runs/make_signoff.rst``, fourth run)
kept the repair passes of the third run (base-eco, base-eco2; their input
hashes matched), ran the final pass twice and signed off the result with
``signoff run signoff/chamoli_spb.toml -j 8`` (every group, both modes,
every corner, the decks included; 01:00 to 01:16).

.. code-block:: text

   pass       extracted before                      changes
   base-eco3  setup -0.173 ns, hold +0.032 ns       5 buf_1 -> buf_2 (capacitance), 12 cells sized, 8 weak drivers
                                                    buffered, 9 clock buffers on 7 nets; 1 antenna round (2 nets)
   base-eco4  setup +0.072 ns, hold -0.004 ns       2 cells sized, 4 hold buffers; no clock net over 0.15 ns; 0 antenna
                                                    nets after the route

**SIGNOFF PASS chamoli_spb: 31 passed**; not applicable: frozen, rebuilt,
faults.

=============  =======  ==========================================================
check          verdict  figures
=============  =======  ==========================================================
slack          pass     setup +0.111 ns at slow (u_dedupe.group_kept[19] to
                        u_merge.output_lane[2].word[16]), +2.692 ns at typical;
                        hold +0.032 ns at fast, both modes (u_dedupe.group_entry[8]
                        to the scan input of group_entry[11])
clocks         pass     clock slew 113.4 ps at typical (limit 150); port skew
                        0.247 ns at slow (limit 0.5)
electrical     pass     capacitance 290 fF worst at slow (wire16124/X, limit 300);
                        slew 2.297 ns worst at slow (limit 2.507)
routing        pass     0 violations, 0 of 33,711 nets open, 0 shorts
antenna        pass     0 nets (the partitions' inputs are not checked: the
                        abstract has no antenna gate area)
drc            pass     0 markers of 590 rules (extra rules left out over 10,000
                        cells)
lvs            pass     416,021 instances, 33,873 nets and 483 ports compared
ir             pass     VDD 1.102% (13.2 mV at output474), VSS 1.066%, limit 1.3%
power          pass     216.0 mW on the workload run at typical
record         pass     21 figures within their tolerance of runs/signoff.csv
=============  =======  ==========================================================

Every other group passes as well: lock, design, size, structure, equiv,
crossings, placement, bench, grid, parasitics, corners, macros, constrained,
exceptions, sdc, gatesim, coverage, rtl, mutants, levels, goals. The
partition's own run in the same ``make signoff`` ended SIGNOFF PASS (29
passed). Placed cells 33,885, cell area 638,400 um2, wire 4,036,287 um,
277,005 vias. The figures in ``runs/signoff.csv`` were then written from
this database by a separate ``signoff run ... --record`` (the run of
eco4t had written them first).

The ECO's final pass (trials on a copy of base-eco2)
----------------------------------------------------

The three items that base-eco2 left open (setup -0.217 ns at 4 endpoints,
4 capacitance pins, clock slew at 12 pins, see below) were read on
base-eco2's own sign-off parasitics before any change. Every setup miss ran
through a ``sg13g2_nand4_1`` or ``sg13g2_nand3_1`` (no larger size in the
kit) driving 90 to 107 fF of extracted spine wire with up to 1.9 ns of slew;
the capacitance misses were buf_1 fanout buffers of the second pass's
``repair_design``; the clock-slew pins hung on leaf nets whose buf_16 drivers
sat at one end of rows of sinks up to 985 um long. The ECO gained a final
pass (``TOP_ECO_PASS=final``, commits 20a244b and 62cd2e2) that adds no
fanout buffers and works on the extracted wires only: the capacitance and
sizing steps as before, then a buf_4 behind each weak driver of a long net
on paths under 0.1 ns (``eco_drivers.tcl``), and a buf_8 at the centroid of
the far sinks of each clock net over 0.15 ns at slow (``eco_clock.tcl``),
then hold repair and the incremental route.

The trials ran with ``make top-eco-run TOP_ECO_PASS=final NUM_CORES=4`` on
scratch variants of this build: ``eco3t`` on a copy of base-eco2, and
``eco4t`` on eco3t's extracted result. Each was signed off by a whole
``signoff run signoff/chamoli_spb.toml -j 5`` with the partition
``base-eco`` (about 22 minutes each).

.. code-block:: text

   variant  ECO changes                                  sign-off (before the pending rows were removed)
   eco3t    4 buf_1 -> buf_2 (capacitance), 12 cells     setup +0.096 ns, hold -0.011 ns (1 endpoint, behind a
            sized on the extracted wires, 7 weak drivers  split clock gate), capacitance and clock slew pass
            buffered, 9 clock buffers on 7 nets, 2 hold   (130.4 ps at typical); 27 passed
            buffers; 1 antenna round (2 nets)
   eco4t    1 cell sized, 1 clock buffer (a sink at       setup +0.100 ns, hold +0.031 ns, clock slew 98.5 ps,
            0.164 ns at slow), 9 hold buffers; 0 antenna  capacitance 283.1 fF worst (limit 300); every check
            nets after the route                          passes but the three pending rows that nothing fails
                                                          any more, and record (setup moved from -0.217 ns)

Within eco3t's own session the hold repair had read +0.030 ns: it timed the
split clock nets without their wires, whose extracted parasitics no longer
matched their pins. The second final pass, on eco3t's extraction, read the
-0.011 ns (as sign-off did) and repaired it. ``make signoff`` therefore runs
the final pass twice (``base-eco3``, ``base-eco4``). eco4t's other figures:
IR VDD 1.101%, VSS 1.066% (limit 1.3%); 0 DRC markers of 590 rules; LVS
clean (416,150 instances, 33,872 nets, 483 ports); routing 0 violations,
opens or shorts; antenna 0 nets; power 216.0 mW; port skew 0.251 ns at slow;
33,811 placed cells, 637,629 um2, 4,034,683 um of wire.

Top-route-5 and its ECO passes, with route-6-eco2's partition
---------------------------------------------------------------

Each run below is a whole ``signoff run signoff/chamoli_spb.toml -j 8``
(every group, both modes, every corner, the decks included), on the top
rebuilt by ``make signoff`` (``runs/make_signoff.rst``) with the partition of
the same build (``base-eco``, SIGNOFF PASS). The kit's extra DRC rules are
left out over 10,000 cells (``decks.extra_rules = false``); the partition is
read as a black box whose own run passed. Each took about 17 minutes.

Before the first run, the north supply sources of ``[power]`` were moved to
the edge straps of the 3209.22 um die (y = 3179.22 and 3145.22 um): they
still named the straps of the 3039.12 um die of top-route-4 (commit
bcf460d).

``base-eco`` (the ECO's first pass, eco.tcl of commit 0b0a906), run by
``make signoff``: SIGNOFF FAIL, 22 passed.

=============  =======  ==========================================================
check          verdict  note
=============  =======  ==========================================================
routing        pass     0 violations, 0 opens, 0 shorts (fails only on its
                        top-route-4 pending row, now removed)
drc, lvs       pass     0 markers of 590 rules; 416,454 instances, 33,806 nets
                        and 483 ports compared (pending rows removed)
ir             pass     VDD 1.100% (13.2 mV at output474, east edge), VSS
                        1.064%, limit 1.3% (pending row removed)
slack          FAIL     setup -0.252 ns at slow, 8 of 10,516 endpoints (TNS
                        -0.906 ns); hold +0.025 ns
electrical     FAIL     capacitance: 9 pins at slow (worst 716 fF against
                        600), 8 at typical: buf_2 drivers of configuration nets
                        from the spine's west half into the east partitions;
                        slew passes
antenna        FAIL     2 nets: group_word[755] (ratio 394 on Metal2 at
                        hold15930/A), sp_word[70] (420 on Metal3 at a dedupe
                        flop's D)
clocks         FAIL     clock slew at typical 198.7 ps against 150 ps at 12
                        of 4,634 pins; port skew passes (0.256 ns at slow)
record         FAIL     no row of the top in runs/signoff.csv yet
power          pass     215.9 mW (each partition at its own run's 40.44 mW)
=============  =======  ==========================================================

Every other group passes: design, size, structure, crossings, equiv,
placement, bench, parasitics, corners, grid, macros, coverage, constrained,
exceptions, sdc, gatesim, rtl, mutants, levels, goals, lock.

The capacitance misses were nets that the ECO's ``repair_design`` judged on
its own wire estimate, lower than the extraction of the spine's long routes.
The two antenna nets kept their diodes where ``repair_antennas`` placed
them: group_word[755] had six diodes about 45 um from its gates and broke the
rule in all six rounds. The ECO therefore gained two steps (commit 60e59ad):
drivers over their limit on the extracted wires are upsized within their
family, and each gate pin that the rounds leave gets a diode of its own beside
its cell. A trial of the diode step on ``base-eco`` (scratch variant, not
recorded otherwise) cleared both nets in its first round and one new net in
its second.

``base-eco-eco`` (a second pass of eco.tcl of commit 60e59ad on
``base-eco``'s extracted result, ``--record``): SIGNOFF FAIL, 22 passed.
Antenna passes (0 nets), the nine drivers pass; the failing items are:

.. code-block:: text

   slack        setup -0.263 ns at slow, 5 of 10,516 endpoints (TNS -0.623 ns); hold +0.030 ns
   electrical   capacitance: 4 pins at slow (fanout16181/X 368.7 fF against 300), 1 at typical
   clocks       clock slew at typical 198.7 ps against 150 ps at 12 of 4,634 pins (unchanged)

and the top-route-4 pending rows of routing, antenna, hold, slew, ir, drc
and lvs, which nothing fails any more; they were removed. The ECO's
``repair_timing`` had estimated +0.010 ns. Its worst path, unchanged from the
first pass, is ``u_dedupe.group_kept[18]`` to
``u_merge.output_lane[3].word[17]``: a ``sg13g2_nand4_1``, the kit's only
nand4, drives 107 fF of extracted wire to a buf_8 across the spine with a
1.91 ns slew (1.74 ns of stage delay), then 0.41 ns of setup time at the
flop. ``repair_timing`` times the nets it touches on its own wire estimate,
where this net is short. The four new capacitance misses are buf_1 fanout
buffers that the same pass's ``repair_design`` added. Hence the third step
(commit c3a120a): sizing on the extracted wires (``eco_sizing.tcl``).

``base-eco2`` (the second pass again from ``base-eco``, eco.tcl of commit
c3a120a, ``--record``, 21:28 to 21:46): **SIGNOFF OPEN**, 27 passed; open:
slack, clocks, electrical. Not signed off. In that pass the capacitance step
upsized the nine buf_2 drivers to buf_4, and the sizing on the extracted wires
kept 33 of 77 upsizes (-0.252 to -0.109 ns on the extracted wires before its
route); ``repair_timing`` then estimated +0.011 ns; the antenna rounds ended
at 0 nets, so the diode step had nothing to do.

.. code-block:: text

   slack        setup -0.217 ns at slow, 4 of 10,516 endpoints (TNS -0.521 ns); typical +2.699, fast +3.313 ns;
                hold +0.030 ns (fast), every other slack item passes in both modes
   electrical   capacitance: 4 pins at slow (fanout16181/X 356.4 fF against 300), 1 at typical; slew and fanout pass
   clocks       clock slew at typical 198.7 ps against 150 ps at 12 of 4,634 pins; port skew 0.256 ns at slow
   routing      0 violations, 0 opens, 0 shorts
   antenna      0 nets
   drc          0 markers of 590 rules (main rules; extra rules left out)
   lvs          416,305 instances, 33,844 nets and 483 ports compared, 0 faults
   ir           VDD 1.101% (13.2 mV at output471, east edge), VSS 1.065%, limit 1.3%
   power        215.9 mW on the workload (each partition at its own run's 40.44 mW)
   figures      cells 636,961 um2, wire 4,033,880 um

The worst path, ``u_dedupe.group_kept[7]`` to
``u_merge.output_lane[3].word[13]``, and the three others into
``output_lane[3]`` end as before: a ``sg13g2_nand4_1`` drives about 100 fF of
spine wire to a buffer, at 1.83 ns of slew and 1.51 ns of stage delay. The
kit has no larger nand4, so sizing cannot reach it; a buffer beside the
nand4, or a nand4 built of two stronger gates, is the next step. The four
capacitance misses are buf_1 fanout buffers that the pass's
``repair_design`` added after the capacitance step, so the step never saw
them on extracted wires. The clock slew misses are the registers of
``u_dedupe.newest_zone[1]``'s two lanes on leaf nets of buf_16 drivers,
where the wire across the spine sets the slew; the ECO leaves clock nets
alone. All three stand in ``signoff/pending`` with these figures.

Top-route-4 with route-6-eco2's partition
-----------------------------------------

The top of top-route-4 (``runs/chamoli_spb_route.rst``: detailed route capped
at nine iterations, 455 violations left, antenna round stopped, variant
``r4-antenna``) with route-6-eco2's views and GDS was judged by
``signoff run signoff/chamoli_spb.toml`` with ``-D top_results=...r4-antenna
-D partition_results=...base-eco2 -D partition_views=build/spb_partition/views_eco2``,
in three runs, each with its own ``--out``: ``--only
function,logic,layout,timing`` (-j 6), then ``--only decks`` (-j 4, started
once the partition's own run had passed drc and lvs on the same GDS), then
the project checks. They are no sign-off run (SIGNOFF FAIL or PARTIAL on the
checks run); the flow and commit are those of 04ee0cb.

First run, ``--only function,logic,layout,timing``: SIGNOFF FAIL, 17 passed,
8 failed, in 19 minutes.

=============  =======  ==========================================================
check          verdict  note
=============  =======  ==========================================================
design         PASS
size           PASS     26,572 cells at synthesis (cells inside the partitions
                        not counted)
structure      FAIL     four constant outputs not listed: point_word[6], [54],
                        [102], [150], bit 6 of each lane, the top bit of a
                        quality of at most 45 (listed at the partition as
                        sp_word[6] and [54])
crossings      FAIL     8 unlisted in func mode: scan_in[k] (asynchronous, no
                        input delay in the top's func SDC) to the partitions'
                        scan_in
grid           PASS
antenna        FAIL     212 nets, worst ratio 355 on Metal3 (the stopped
                        antenna round); the partition's inputs are not judged
                        (no ANTENNAGATEAREA in its abstract)
placement      PASS
equiv          PASS
parasitics     PASS
electrical     FAIL     slew: 18 pins at slow, worst 2.638 ns (2.507) at the
                        SCE pins of u_filter3's clock gates; capacitance: 35
                        pins at slow (worst 716 fF against 600), 18 at typical,
                        2 at fast
slack          FAIL     setup -1.463 ns at slow (129 of 10,516 endpoints, TNS
                        -47.74 ns); hold -0.007 ns at fast (2 endpoints, func
                        and shift)
corners        PASS
macros         PASS
coverage       PASS
power          PASS     59.09 mW (the top's cells; each partition counts only
                        what its Liberty view states)
routing        FAIL     the router's 455 violations: Metal2 99 spacing and 203
                        shorts, Metal3 5 and 46, Metal4 11 and 30, Metal5 47
                        shorts; 170 shorts between nets, most to VDD or VSS
                        rails on Metal2 at x = 2046 to 2060 um
bench          PASS
exceptions     PASS
clocks         FAIL     port skew 0.539 ns against 0.5 (96 of 456 port
                        registers); clock slew at typical 207 ps against
                        150 ps at 23 top register clock pins
constrained    PASS
sdc            PASS
rtl            PASS
gatesim        PASS     20 of 20 items
ir             FAIL     VDD 1.328% against 1.3% (15.9 mV at output403, on the
                        east edge at y = 1546 um); VSS passes
mutants        PASS
=============  =======  ==========================================================

The setup misses are the top's own paths across the spine. The worst,
``u_input.accepted_plane[7].word[17]`` to the enable of
``u_filter3.filter_plane[7]``'s clock gate, runs through two hold buffers
(0.88 and 0.94 ns) and three single-drive cells on nets of 216 to 251 fF
with 1.37 to 1.58 ns of slew (``and2_1``, ``inv_1``, ``buf_1``), into a
gate clocked 0.64 ns earlier than the launching flop, whose setup time at
that slew is 0.46 ns. At global route the same
database read +0.022 ns with sign-off's wire capacitance: the detailed route
around the spine's congestion lengthened these nets, and the violations left
stand on them. This is the partition's route-6 miss again, at the top and
larger; the partition's ECO stage (upsizing on extracted parasitics) is the
next step there, once the route is clean.

Both configuration misses were mended in ``signoff/chamoli_spb.toml``: an
``[[allow]]`` entry for the four constant lane bits, with the partition's
reason, and a ``[[crossing]]`` entry (scheme ``other``, func mode only) for
the scan inputs, which the func SDC sets as false paths because scan_en is 0
there. ``--only structure,crossings`` then passed (7 of 7 and 5 of 5 items,
``build/signoff_runs/top_r4_logic2``).

Second run, ``--only decks`` (-j 4, 04:10 to 04:38): SIGNOFF FAIL. The
partition was read as a black box, found passed in its own run on the same
GDS (``build/signoff/spb_partition/report.json``); the kit's extra rules were
left out (``extra_rules = false``, over 10,000 cells).

.. code-block:: text

   FAIL  drc   3 of 8 items: M2.a 2, M2.b 61, M3.b 3, M4.b 10 (the capped route's faults in the spine, x = 2058 to
               2840 um); topmetal2_pin_Offgrid 32, at the TopMetal2 tap pins (396.41, 15.00) and the like
   FAIL  lvs   9 of 10 items: 34 shorts (supply rails on Metal2 against signal and clock nets in the spine)

The off-grid pins are the supply taps: ``flow/chamoli_spb/taps.tcl`` placed
them at (i + 0.5) x width / 5 rounded to the database unit (411.408 um for
the first), so their edges left the kit's 5 nm drawing grid. It now snaps the
centre to 5 nm (411.410 um); the change takes effect at the top's next
floorplan and is not in top-route-4.

Third run, ``--only project``: lock and levels pass (levels: the partition
passed a whole run on this GDS and RTL); goals and record cannot be judged
in a run without the bench's figures (ERROR there), so ``--only
bench,goals`` ran once more: bench 14 of 14 and goals 3 of 3 pass (24 hits
and 12 points per crossing, 22 cycles of release latency).
