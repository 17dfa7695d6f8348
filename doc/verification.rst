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
            partition asleep for exactly 4096 crossings
gating      one hit into an idle partition, a release in  own checks                                       R2, R3
            the cycle its gate closes, a band-only
            tilted hit into an idle neighbour with its
            horizontal hits a few crossings later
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
            boundary
status      several configuration words in one cycle,     request timing and replacement, counter values   M1, M2,
            status at full and light load, a tolerance                                                     S2
            change between two releases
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
built with ``+define+FUNCTIONAL``. The run goes from the project root with
``+test=NAME``.

Results
-------

All ten runs pass on the RTL under sign-off (``--only lock,design,bench``),
in about 8 s of simulation together. The workload figures are 24.0 hits and
12.0 points per crossing over 385 steady crossings, with a release latency
of 22 cycles.

==========  ======  =======  ======  ========================  =======
run         cycles  flushes  points  status words (own count)  result
==========  ======  =======  ======  ========================  =======
workload    1332    0        4800    9 (9)                     pass
idle        3062    0        0       11 (11)                   pass
quarter     1332    0        1200    9 (9)                     pass
pairing     13059   0        157     18 (8)                    pass
gating      4144    8        71      9 (4)                     pass
capacity    1191    1        649     29 (11)                   pass
flush       2069    5        3798    9 (4)                     pass
reset       508     0        1179    9 (4)                     pass
edges       1123    1        230     7 (3)                     pass
status      1044    0        851     32 (20)                   pass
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
the gated RTL (commit b9c6b52) the same check catches 27 of 30 (one more
proved equivalent, one set aside) and 18 of 20 (one proved equivalent). Two
of its survivors need better tests, which are still open:

* ``spb_part_merge`` bit 1 of an earlier point's radial stuck at 1 in the
  radial difference of partition 1's merge (points 2 and 4). A merge case in
  partition 1 whose radial distance turns on that bit is missing.
* ``spb_part_flush`` ``flush_active`` stuck at 0 in ``flush_last``, so the
  candidate clear at the end of a flush is lost in partition 0. A case with
  candidates left over a flush in partition 0 that would pair afterwards is
  missing.

The control draw on the gated RTL also leaves ``spb_part_hit_counts``
``|band_count`` stuck at 0 in a row's gate enable, and ``spb_part_hit_ports``
``reset_active`` stuck at 0. Both sit in clock gate enables, and we have not
yet shown whether a port can see them.

The survivors of the earlier draw were examined and cannot be reached from
the ports:

* ``spb_part_write_queue`` bit 31 of a stored V word inverted. The band bit
  of a tilted word is never read after the SRAM.
* ``spb_part_release_reader`` read enable without its reset. The partition
  clock runs in reset and the flop's input is zero there, so it clears at the
  first edge of any reset.
* ``spb_part_hit_ports`` gates of partition 3's port word registers forced
  on. The registers then load every cycle, but are only used with their
  valid.

Open points
-----------

* HW and TOL at exactly their limit and one beyond are not driven, so a
  mutant of their low bits could survive another draw.
* Counter saturation (65,535 drops) is not reached by any run.
