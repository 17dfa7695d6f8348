Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/chamoli_spb_tb.v`` (top module ``chamoli_spb_tb``, the block as ``dut``).
Each run replays a stimulus written by the reference model
(``model/spb_model.py``) and compares ``point_valid`` and ``point_word`` with
the model's expected values in every cycle. On top of that comparison the
bench keeps its own account of the crossing timer and the input stage, worked
out from the stimulus and the Chamoli-SPB specification alone, and checks at
the ports what follows from it. So a fault that the model and the RTL share
in the timer, the window check, the lane order or the status path still
fails a run.

The bench was written from the specification and the interface note, not
from the RTL. It never reaches inside the block, overrides no parameter and
writes no file.

Cycles and vectors
------------------

Cycles are counted as in the specification (Notation). ``clk`` starts low, so
edge 0 comes half a period into the run. The bench applies the stimulus of
cycle i at the falling edge inside cycle i, and compares the outputs at that
same falling edge, just before applying it. The first output comparison is
in cycle 1, after the reset has acted at edge 0. ``test_clk`` runs at 40 ns
in every run, and ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.
The ``clk`` period comes from ``+period_ns`` (default 8.3167 ns).

For ``+test=NAME`` the bench reads three files from ``tests/cases/NAME/``
with ``$readmemh``, one entry per line in hex.

=============  ======  =====================================================
file           digits  fields
=============  ======  =====================================================
stimulus.hex   75      [299:268] cycle, [264] rst_n, [263:256] plane_valid,
                       [255:0] plane_word
expected.hex   57      [227:196] cycle, [195:192] point_valid,
                       [191:0] point_word
length.hex     8 max   number of cycles in the run
=============  ======  =====================================================

Lines are in increasing cycle order. A cycle missing from ``stimulus.hex``
has no valid word and keeps the last listed ``rst_n`` (0 before the first
line). A cycle missing from ``expected.hex`` must show all four valids low
and all of ``point_word`` at zero, because an idle lane carries zeros. A
missing file, a line out of order or past the run's length, or a file
longer than the bench's arrays (32768 lines) fails the run.

Checks of our own
-----------------

The bench keeps the reset state, k0, the counter n and its phase, D, HW,
TOL, MR and MX, and the flush cycles, with the delays of the specification
(Input stage and timing of a word, Crossing timer, Flush). From these it
knows every release cycle R and crossing, every hit accepted at the window
check, and the drops under counters 0 to 3. In every cycle it checks:

* every valid lane has kind 01 or 10, and every idle lane is zero;
* a point's crossing has been released since the last reset, and the k-th
  point of the crossing released in R sits in lane k mod 4 of cycle
  R+20+floor(k/4), so lanes fill from lane 0 and no point leaves outside
  R+20 to R+22;
* the point's radial is the strip of a horizontal hit of that crossing
  accepted at the window check and not discarded by a later flush or reset;
* within a crossing, zones never decrease, and no two points of the same or
  adjacent zones lie within the crossing's MR and MX;
* quality is at most 45;
* a status word answers the pending request (index, and n in its check
  cycle), sits in the lowest free lane of the first cycle from t+3 with a
  free lane, has zeros in bits 13:0, and reads exactly the bench's own count
  for counters 0 to 3 and zero for 9 to 15. A request replaced by a later one
  must never appear;
* the lanes are idle 1 ns after ``rst_n`` falls, without waiting for an edge.

The workload and quarter runs also require every crossing of the steady
window to give one point for each accepted horizontal hit (at most 12),
which the full-load spread guarantees. The workload, idle and quarter runs
require every status counter to read zero.

We saw each check fail once on a spoiled case replayed through a stand-in
block (a point one cycle late, a wrong count, an unknown radial, two lanes
swapped across zones, a replaced status request answered, a lost point in
the workload, a missing vector file). On copies of the RTL with a fault put
in by hand, the own checks alone failed every run with points when the
released crossing was off by one, and the edges run when the window guard
was 5 instead of 6.

Runs
----

Runs are selected with ``+test=NAME``. The design review findings are those
of the design review note.

==========  ============================================  ===============================================  =========
run         stimulus                                      asserted beyond the vectors                      findings
==========  ============================================  ===============================================  =========
workload    full-load spread from reset, default          one point per horizontal hit, all counters zero  R7, M4,
            configuration, at least 200 steady            after the run, figures below                     M6
            crossings, then status requests 0 to 8
idle        reset and about 3000 cycles with no word,     no point at all, at least one status word, all   --
            then status requests                          counters zero
quarter     full-load spread on one crossing in four      points present, one per horizontal hit, all      M8
                                                          counters zero
pairing     back-to-back crossings at pair capacity with  own checks                                       R1, S1,
            U and V in slot 0 and the horizontal in                                                        M3, M5
            slot 2, the x = +1000 track at HW 31 and a
            false same-side pair, a crossing with hits
            then one without in the same rows, a
            partition asleep for exactly 4096 crossings,
            every pair of merge positions in every
            partition at MR and MX and one beyond, HW
            and TOL at their edge and one step beyond
gating      one hit into an idle partition, a release in  own checks                                       R2, R3
            the cycle its gate closes, a band-only
            tilted hit into an idle neighbour with its
            horizontal hits a few crossings later, a
            crossing whose only hits are band copies in
            slot 2, used by the next crossing
capacity    three tracks across zone 1 with its bands,    own checks, counters 0 to 3 exact                R4, R6,
            planes 0 and 1 on zone 0 every cycle two                                                       R7, M4
            crossings apart, two 24-point crossings, a
            random zone spread at full rate
flush       forward and backward sync and a D write in    release cycles after each flush, no point from   R5, S3
            traffic, an HW write with a track near a      a hit before it
            zone boundary
reset       reset alone in mid-traffic, hits in k0 and    idle lanes on rst_n, first release at k0+3, no   R5
            k0-1                                          point from k0-1
edges       crossing wrap 4095 to 0, hits D-6 and D-5     counters 1 and 2 exact                           M7
            crossings late, early and reserved words,
            tilted hits 36 and 37 strips from a zone
            boundary, band copies alone in every
            tilted row of every partition, refilled
            with own hits 128 crossings later
status      several configuration words in one cycle,     request timing and replacement, counter values   M1, M2,
            status at full and light load, a tolerance    and saturation                                   S2
            change between two releases, counter 0
            taken past 65,535
==========  ============================================  ===============================================  =========

Figures
-------

The workload run prints three figures, measured at the ports over its steady
window. The window holds the releases from the eighth after the first
crossing with hits to the eighth before the last one.

=========================  =====================================================  =====
figure                     measured as                                            goal
=========================  =====================================================  =====
hits_per_crossing          hits presented for the window's crossings, less the    24 min
                           drops of counters 1 to 7 read back at the end of the
                           run, per crossing
points_per_crossing        points seen on ``point_valid`` for the window's        12 min
                           crossings, per crossing
release_latency_cycles     largest cycle of a crossing's last point minus its     24 max
                           release cycle
=========================  =====================================================  =====

The workload, quarter and idle runs also print ``window_start_ns`` and
``window_end_ns``, the bounds of their steady window, for the power runs.

Running
-------

The bench is run by sign-off with its check of the sources::

    signoff run signoff/chamoli_spb.toml --only lock,design,bench

For a direct run with Verilator, the kit cells ``sg13g2_slgcp_1`` and
``sg13g2_mux2_2`` need behavioural models, and the SRAM takes its kit model
built with ``+define+FUNCTIONAL``. Our models of the two cells are in
``tests/coverage/kit_cells.v``, and ``tests/coverage.sh`` shows the whole
command line. The run goes from the project root with ``+test=NAME``.

Results
-------

All ten runs pass on the RTL under sign-off (``--only lock,design,bench``),
in about 22 s of simulation together on the build machine. The workload
figures are 24.0 hits and 12.0 points per crossing over 385 steady
crossings, with a release latency of 22 cycles.

==========  ======  =======  ======  ========================  =======
run         cycles  flushes  points  status words (own count)  result
==========  ======  =======  ======  ========================  =======
workload    1332    0        4800    9 (9)                     pass
idle        3062    0        0       11 (11)                   pass
quarter     1332    0        1200    9 (9)                     pass
pairing     14379   0        649     18 (8)                    pass
gating      4742    8        79      9 (4)                     pass
capacity    1191    1        649     29 (11)                   pass
flush       2069    5        3798    9 (4)                     pass
reset       508     0        1179    9 (4)                     pass
edges       2360    1        230     9 (3)                     pass
status      9256    0        851     36 (24)                   pass
==========  ======  =======  ======  ========================  =======

The reset run holds one reset after the first, in mid-traffic, with points
on the lanes when ``rst_n`` falls.

Mutants
-------

A first mutant run stopped before any draw, because the pairing run failed on
the RTL as Yosys reads it: ``spb_top_dedupe`` wrote its snapshot queue with an
indexed part-select, which Yosys took as a write of entry 0. The queue now
has one register per entry. The stimulus was then widened (every row of every
pair around a flush, both planes of a pair on one row, a lone first hit on
each plane into each idle partition, merges at exactly MR and MX and one
beyond, boundary duplicates at each boundary, ties between agreeing pairs,
every status index and every register written from every plane, distinct
counts for every counter). The draw then gives 29 of 30 caught over all
modules (bar 26) and 18 of 20 in control logic (bar 14).

That draw was on the RTL before the partition's two-level clock gating. On
the gated RTL (commit b9c6b52) the same check caught 27 of 30 (one proved
equivalent, one set aside) and 18 of 20 (one proved equivalent). We added
four groups of cases for its survivors, for those of a first partition draw
and for the limits that no run reached:

* Merge positions (pairing run). Every pair (i, j) of the six merge
  positions in every partition gets four crossings of its own, each with its
  own MR and MX: the later radial one beyond MR above the earlier one, one
  beyond MR below it, exactly MR and MX, and x one beyond MX. In the first
  two the lower radial has bit 1 clear. The other positions of the lanes
  hold horizontal hits that pair with nothing, so the two points sit
  exactly at i and j.
* Band rows (edges run). Three passes of 128 crossings fill the tilted rows
  from both sides of boundaries 1 and 3, so every U and V row of every
  partition holds band copies alone in one pass and is refilled with own
  hits 128 crossings later. A band count that a release failed to clear
  shows as a replaced band copy under counter 6.
* Window and tolerance edges (pairing run). One U and one V hit under test,
  each in its own entry position, with the hit exactly 16 HW from the scaled
  strip or one sixteenth beyond, and TOL set to the pair's spread or one
  below, on both lanes of every partition.
* Lone band slots (gating run). In a crossing of row 0, an otherwise idle
  partition receives only band copies, one U and one V, each alone in slot 2
  of its row. The next crossing brings the horizontal and own tilted hits of
  both tracks, whose points need those band copies from the previous
  crossing's set. Every partition gets one such pair of tracks.

The status run also takes counter 0 past 65,535 with reserved words on every
plane, with one request just before the limit and two after it.

Each case is checked against the model while the vectors are written. The
pairing vectors written by a model with TOL one step narrower fail on the
RTL in cycle 13892, in the first tolerance case.

==================================  ========  ========  ========
draw                                before    first     last
==================================  ========  ========  ========
top, all modules (bar 26)           27 of 30  28 of 30  28 of 30
top, control logic (bar 14)         18 of 20  19 of 20  19 of 20
partition, all modules (bar 26)     --        27 of 30  28 of 30
partition, control logic (bar 14)   18 of 20  17 of 20  18 of 20
==================================  ========  ========  ========

The before column holds the figures measured on commit b9c6b52 (the
partition's all-modules figure was not kept). In the first column the top
run had the merge positions and band rows, and the partition run also the
window edges and the saturation. The last runs had all four groups. The
draw follows the text of every expression, so RTL edits made between the
runs moved a few mutants at the top.

* The merge survivor (bit 1 of point 4's radial stuck at 1 in its difference
  with point 2, in partition 1) is caught by the pairing run.
* The band-count survivor (``|band_count`` stuck at 0 in a V row gate enable
  of partition 0) is caught by the edges run.
* The first partition draw left bit 0 of a V row's band count stuck at 0
  when written by plane 6 (row 0), and ``|pending_2`` stuck at 0 in
  ``reader_busy``. In the second, a crossing whose only reads are in slot 2
  lets the read gate close with the slot-2 read still pending, so the band
  copy is never read. The gating run catches both with the lone band
  slots.

The remaining survivors cannot be seen at the ports:

* ``spb_part_flush`` ``flush_active`` stuck at 0 in ``flush_last`` of
  partition 0, so the candidate bank is not cleared at the end of a flush.
  Every release loads the bank, and a load keeps an old entry only when its
  crossing is the one before the new crossing, so an entry left from before
  the flush is gone after the second release that follows it. While the
  entries stay valid they hold ``busy`` high, so the root gate stays open and
  the partition does see those releases. No horizontal hit can meet the old
  entries, because the hit counts read zero from f0+1, hits checked in the
  flush are dropped, and a hit checked after it is at least G = 6 crossings
  ahead of its release. The only difference is ``busy`` staying high for
  about two releases longer, which only holds the root gate open.
* ``spb_part_hit_ports`` ``rst_n`` stuck at 0 in ``reset_active`` of
  partition 3, so every port register gate is always open. ``port_valid``
  then reloads zeros that it already holds, and a word register that loads
  while its valid is low is never read.
* ``spb_part_write_queue`` bit 31 of a stored V word inverted in
  partition 3. The band bit of a tilted word is written to the SRAM but
  never read after it, because the candidate bank keeps only strip, charge
  and crossing.
* ``spb_part_hit_ports`` bit 8 of plane 1's crossing stuck at 1 in the port
  word register (partition draw). Only the low seven bits of a stored
  crossing are used, as the row. A point takes its crossing from the
  release, and the bank entries theirs from the bank crossing.
* ``spb_part_release_reader`` ``early_crossing`` without its reset
  (partition draw). It is loaded in R+3 of every release before the bank
  reads it in R+5, and a reset clears every release token.
* ``spb_part_hit_ports`` ``reset_active`` stuck at 1 in the gate enable of
  plane 5's word register, and ``spb_part_release_reader`` ``|read_wait``
  stuck at 1 in ``reader_busy`` (partition draw). The first only opens a
  gate more often. The second holds ``busy`` high and the read gate open,
  and the read registers then load the zeros they already hold, so the
  partition never sleeps but gives the same words.

The survivors of the draw before the clock gating were examined in the same
way:

* ``spb_part_release_reader`` read enable without its reset. The partition
  clock runs in reset and the flop's input is zero there, so it clears at the
  first edge of any reset.
* ``spb_part_hit_ports`` gates of partition 3's port word registers forced
  on, as above.

Coverage
--------

``tests/coverage.sh`` builds the bench with Verilator (``--binary --timing
--coverage-line``), runs the ten runs listed in ``design.json``, merges their
data with ``verilator_coverage`` and writes the annotated sources to
``build/coverage/annotated/``. The figures come from
``tests/coverage/summary.py``, which also writes ``summary.txt`` (by file)
and ``uncovered.txt`` there. The line figure counts Verilator's line
points (basic blocks, and the arms it reports as lines), and the branch
figure counts every arm of an ``if``, every ``case`` item and both sides of
every ``?:``. The instances of a module count as one, so a point is covered
when any instance reaches it.

Both levels must reach 90% of their lines and of their branches, or the
script ends with ``CHECK FAIL`` and a non-zero exit. It also fails when the
build or a run fails, when a run writes no data, or when no figure can be
read. ``COVERAGE_MIN`` overrides the bar.

The figures leave out the wrappers around kit cells (``spb_clock_gate``,
``spb_clock_mux``, ``spb_sram_2p``), the models in
``tests/coverage/kit_cells.v``, the kit SRAM model and the bench.
``chamoli_spb.v`` and ``spb_partition.v`` hold only instances, so they have
no points.

==========  ==============  ==============
level       lines           branches
==========  ==============  ==============
top         100.0% (76/76)  99.2% (117/118)
partition   98.0% (97/99)   99.4% (176/177)
both        98.9%           99.3%
==========  ==============  ==============

These points stay uncovered:

* ``spb_part_hit_counts`` the first word of a pair finding its queue full.
  The occupancy at the start of a cycle never exceeds 7, because two words
  enter only when it is 6 or less and the queue moves a word out whenever it
  is not empty. So only the second word can find the queue full.
* ``spb_part_pairing_lane`` the body of ``ceiling_log4``, a constant
  function that runs only at elaboration.
* ``spb_reset_sync`` the ``scan_mode`` arm. The functional runs hold
  ``scan_mode`` at 0, so scan mode is left to the scan shift simulation on
  the netlist.

On the build machine the build takes about 80 s and the ten runs about
20 s, so the script ends within two minutes. With ``COVERAGE_MIN=99`` it
ended with ``CHECK FAIL coverage lines 98.3% branches 99.0% (below 99%: top
lines 98.7%, top branches 98.3%, partition lines 98.0%)`` on an earlier
state of the stimulus, and with ``PDK_ROOT`` pointing to a missing folder
with ``CHECK FAIL coverage: missing SRAM model``. Both exited with 1.

Open points
-----------

* The CI script does not yet run ``tests/coverage.sh``.
