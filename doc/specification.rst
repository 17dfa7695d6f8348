Chamoli-SPB specification
=========================

Chamoli-SPB builds stereo space points for one sector of the muon small-wheel
trigger. It takes eight plane streams, sorts hits by bunch crossing into SRAM,
pairs each horizontal hit with hits from both tilted strip families, and sends
space points to the track fitter on four 48-bit lanes. The clock ``clk`` runs
at 120.24 MHz (8.3167 ns), three cycles per bunch crossing.

The block is a top level, ``chamoli_spb``, with four identical hardened
partitions, ``spb_partition`` (``u_part0`` to ``u_part3``), one per radial
zone. This note fixes every format, rule and cycle that verification needs.
Port tables and the outcome of every conflict are in ``interface.rst``; the
floorplan, clocking and budgets are in ``physical.rst``.

Notation
--------

* Cycle numbers count rising edges of ``clk``. "Cycle t" is the clock period
  that ends with edge t+1; a value "in cycle t" is the value a register holds
  between edges t and t+1.
* ``a mod 4096`` is the non-negative remainder. Crossing numbers are 12 bits
  and wrap modulo 4096.
* ``floor`` rounds towards minus infinity. All arithmetic below is exact
  integer arithmetic.

Planes and zones
----------------

=========  ================  ============
plane      family            SRAM pair
=========  ================  ============
0, 1       horizontal        h01
2, 3       horizontal        h23
4, 5       U, +1.5 degrees   u
6, 7       V, -1.5 degrees   v
=========  ================  ============

A strip address is 14 bits. Its two upper bits are the radial zone, so zone z
holds strips 4096z to 4096z+4095, and zone z is served by partition z.

Word formats
------------

Plane word (32 bits, one per plane per cycle, qualified by ``plane_valid[p]``):

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
31:30    kind         01 hit, 10 configuration, 00 and 11 reserved
29:18    crossing     bunch crossing number of a hit, modulo 4096
17:4     strip        strip address, 17:16 is the zone
3:0      charge       unsigned charge
=======  ===========  ==============================================

A reserved word is dropped and counted (status counter 0).

Configuration word (kind 10):

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
29:24    address      register or command address
23:0     value        written value, low bits used as listed below
=======  ===========  ==============================================

Stored hit (32 bits, one SRAM word):

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
31       band         1 for a band copy from a neighbouring zone
30       plane        plane number bit 0 (which plane of the pair)
29:18    crossing     as in the plane word
17:4     strip        as in the plane word
3:0      charge       as in the plane word
=======  ===========  ==============================================

Space-point word (48 bits, kind 01):

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
47:46    kind         01
45:34    crossing     crossing of the horizontal hit
33:20    radial       strip address of the horizontal hit
19:7     coordinate   crossing coordinate x in strips, two's complement
6:0      quality      sum of the three charges (at most 45)
=======  ===========  ==============================================

Status word (48 bits, kind 10):

=======  ===========  ==================================================================
bits     field        meaning
=======  ===========  ==================================================================
47:46    kind         10
45:34    counter      crossing counter when the request was decoded
33:30    index        status counter index of the request
29:14    count        that counter's value in the cycle before the word is sent (Status)
13:0     zero         0
=======  ===========  ==================================================================

Configuration registers and commands
------------------------------------

All registers return to their reset value while the block is in reset.

=======  ==============  ==========  =====  ====================================
address  name            value bits  reset  effect
=======  ==============  ==========  =====  ====================================
0x01     release_delay   6:0         16     D, crossings between the counter and
                                            the released crossing. A value below
                                            6 is stored as 6. A write is a flush
0x02     half_width      4:0         16     HW, window half-width in strips
0x03     tolerance       7:0         40     TOL, largest U-V estimate difference
0x04     merge_radial    3:0         2      MR, merge distance in radial strips
0x05     merge_x         7:0         40     MX, merge distance in x strips
0x10     sync            11:0        --     command: load the crossing counter
                                            with the value, phase 0. A flush
0x11     status_request  3:0         --     command: send status counter
                                            (value) in a free lane slot
=======  ==============  ==========  =====  ====================================

Writes to other addresses have no effect. Words presented before k0 (see
the crossing timer) are ignored and not counted. A reserved word is counted
under counter 0 in a flush too, and configuration words and status requests
are decoded in a flush as at any other time.

When several configuration words arrive in one cycle they are applied in plane
order, so the highest plane wins on a shared register or command. A sync and a
release_delay write in the same cycle both apply, and start one flush.

Input stage and timing of a word
--------------------------------

A plane word presented in cycle t is registered at edge t+1 and checked in
cycle t+1, its *check cycle*. A configuration word takes effect from cycle
t+2. Hits follow a fixed path: the check register (cycle t+1), the accepted
hit register (t+2), the zone filter register beside each partition (t+3), and
the partition's port register (t+4).

Crossing timer
--------------

The timer has a 12-bit crossing counter n and a phase counter (0, 1, 2). The
phase advances every cycle, and n increments when the phase wraps from 2 to 0.

* Reset. Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is
  high. The synchronizer releases the internal reset just after edge E2. The
  cycle between E2 and E3 is called k0. In k0, n = 0 and the phase is 0.
  A plane word presented in k0 is the first that can be accepted (its check
  cycle is k0+1); words presented earlier are ignored and not counted.
* Release. In every cycle with phase 0, except k0 and the cycles of a flush,
  the timer issues the release of crossing r = (n - D) mod 4096. The first
  release after reset is at k0+3. The release strobe is a register, high in
  that cycle, and goes to all partitions together with a snapshot of HW,
  TOL, MR and MX as they are in effect in cycle R (so a write presented in
  R-2 is included). The crossing uses that snapshot in every later stage.
* Sync. A sync word presented in cycle ts sets n to its value with phase 0 in
  cycle ts+2 and starts a flush in ts+2.

Window check
------------

With n the counter in the check cycle, a hit for crossing c has offset
o = (c - n + D) mod 4096. It is

* accepted if 6 <= o <= 127 (G = 6),
* dropped as late if o < 6 or o >= 2048 (counter 1),
* dropped as early if 128 <= o <= 2047 (counter 2),
* dropped as a flush drop (counter 3) if the check cycle lies in a flush,
  whatever its offset.

G covers the longest path from the check to the SRAM write, 12 cycles after
the check cycle with a full write queue. The crossing is released at the earliest 3(G-1)+1 = 16
cycles after the check, and its rows are read from the release plus 2, so a
write never meets a read of the same row. The upper bound 127 keeps row
c mod 128 from being reused before crossing c-128 is released.

Flush
-----

A sync or a release_delay write presented in cycle ts starts a flush of 30
cycles, f0 = ts+2 to f0+29. A flush word during a flush restarts the 30
cycles from its own ts+2. A flush word presented in f0+29 leaves f0+30 an
ordinary cycle between the two flushes.

* No release is issued in the flush. The first release after it comes at the
  first phase-0 cycle from f0+30 on (exactly f0+30 after a sync) and releases
  n - D with the new values.
* A hit whose check cycle lies in the flush is dropped (counter 3).
* Each partition sees the flush one cycle later, in f0+1 to f0+30. Every word
  in its port registers, write queues or write registers in those cycles is
  discarded and counted (counter 7). Words already in a port register, write
  queue or write register in f0+1 are all discarded in f0+1. All hit counts
  read zero from f0+1, and the candidate bank is cleared in f0+30. Hits already written to SRAM are
  forgotten, and are not counted.
* Crossings released before f0 complete normally. Their latency is at most 22
  cycles, below the flush length.
* Every root clock gate is held open in the flush.

So no hit whose check cycle is before f0 gives a point, unless its crossing
was released before f0.

Hit broadcast and zone filters
------------------------------

Accepted hits run along the spine on one broadcast bus of eight lanes. The
filter of partition z takes, for each plane p,

* every hit whose strip lies in zone z (own hit),
* for tilted planes (4 to 7) only, a band copy of a hit in zone z+1 whose
  strip is below 4096(z+1)+37, or of a hit in zone z-1 whose strip is at or
  above 4096z-37.

The band is fixed at 37 strips, the largest half-width (31) plus the cosine
correction of 6 strips at the top of the strip range (16383 x (1 - cos 1.5
degrees) = 5.6). A band copy is marked with ``hit_band[p]``. Horizontal hits
go to their own zone only, so every space point comes from exactly one
partition. Because the band covers every permitted half-width, a write of HW
needs no flush.

Each filter also loads its partition's wake flop at the end of cycle t+2
when any lane selects a hit, so the flop is high in t+3 and the root gate
passes the edge that lands the hit in the partition's port register.

Write queues and hit counts
---------------------------

The two planes of a pair share one SRAM write port. For each pair, in cycle
t+4, the two port registers (lower plane first) are handled in this order:

1. Queue. Let q be the queue's occupancy at the start of the cycle. A word
   enters if q plus the number of words of the pair that entered earlier in
   this cycle is below 8. Otherwise it is dropped (counter 4). The higher
   plane loses a tie. A lower-plane word that got no slot did not enter, so
   it does not count against the higher plane.
2. Slot. A word that passes the queue takes a slot of row c mod 128 of its
   pair. The row holds three slots. For the horizontal pairs the count k is
   0 to 3 and the word takes slot k. For the tilted pairs the row keeps an
   own count a and a band count b, a + b <= 3. Own hits take slots 0, 1, 2
   upwards (slot a), band copies take slots 2, 1, 0 downwards (slot 2-b).

   * A word that finds a free slot takes it.
   * An own hit that finds the row full with b > 0 takes the lowest band slot
     (slot a), and that band copy is counted as dropped (counter 6).
   * An own hit that finds the row full with b = 0 is dropped (counter 5).
   * A band copy that finds the row full is dropped (counter 6).

   A word that gets no slot does not enter the queue.

Both words of a pair in one cycle see the count updated by the first. At
each edge the queue moves its oldest word, if any, into the pair's write
register, which drives port A of the SRAM in the next cycle. So a word that
enters at the end of cycle k leaves the queue at the earliest at the end of
k+1, and the occupancy follows q(k+1) = q(k) + entered(k) - (1 if q(k) > 0).
Words are written in arrival order, so a replaced band copy still in the
queue is overwritten by the own hit. The word address is {c[6:0], slot[1:0]}.

Release reader
--------------

When the partition sees a release for crossing c, it looks up the four counts
of row c mod 128, clears the row, and reads slots 0, 1 and 2 in three
consecutive cycles from port B of all four SRAMs. The memory enable is active
only for a slot that holds a hit; the slot's validity comes from the count,
never from the read data.

Candidate banks
---------------

Window depth W = 6, so each crossing's candidate set holds W/2 = 3 U entries
and 3 V entries. W was set once from the first synthesis count (see the runs
record). The set of crossing c is filled with

1. the valid U (or V) slots of crossing c in slot order, then
2. the entries of the previous set whose crossing is c-1, in their order,

and keeps the first three. An entry keeps strip, charge and crossing, so a
horizontal hit sees the tilted hits of its own and the previous crossing.

A set is complete at the end of R+6 and is read only in R+7 to R+9, while
the horizontal hits of its crossing are issued. The next crossing's set is
loaded at the end of R+9, the cycle of the last read, so one register bank
holds both in turn and a crossing is paired while the next one is read from
SRAM (design review R1).

Pairing
-------

Two pairing lanes, lane 0 fed by h01 and lane 1 by h23, each take one
horizontal hit per cycle and compare it with all six entries of its
crossing's set. For a horizontal strip h:

* hc = floor((h x 65514 + 2048) / 4096), the cosine-scaled strip in 1/16
  strip (65514 = round(cos 1.5 degrees x 65536)).
* For an entry with strip t, d = 16t - hc. The entry is in the window if
  ``|d| <= 16 HW``.
* U estimate eU = floor((d x 611 + 128) / 256).
  V estimate eV = floor((-d x 611 + 128) / 256).
  611 = round(256 / (16 sin 1.5 degrees)), so an estimate is in strips. The
  V estimate carries the minus sign because V is tilted the other way.
* A pair (U entry i, V entry j) agrees if both are valid and in the window
  and ``|eU - eV| <= TOL``.
* The agreeing pair with the smallest ``|eU - eV|`` is kept, ties going to
  the lowest i, then the lowest j. The point has radial = h,
  x = floor((eU + eV) / 2), quality = qh + qu + qv and the horizontal hit's
  crossing. A horizontal hit with no agreeing pair gives no point.

Example: with HW = 31, h = 8000, U strip 8023 and V strip 7971 (a track at
x = +1000 strips) give hc = 127957, d = 411 and -421, both inside the window
of 496, eU = 981 and eV = 1005, so the pair agrees at TOL 40 and the point
has x = 993. At the reset value HW = 16 both entries are outside the window.

Near-duplicate merge
--------------------

The six possible points of a crossing in a partition are numbered
p = 3 x lane + slot. Point j is dropped if some valid point i < j has
``|radial_i - radial_j| <= MR`` and ``|x_i - x_j| <= MX``; the earlier point is
kept unchanged. The rule compares with every earlier valid point, kept or not.

Partition output lanes
----------------------

A lane whose valid is low carries zeros, on ``sp_word`` and on
``point_word`` alike.

The kept points, in index order, leave on ``sp_valid[1:0]`` and
``sp_word[95:0]``: the k-th kept point goes to lane k mod 2 in the cycle
R+15 + floor(k/2), where R is the cycle in which ``rel_valid`` is high at the
partition's port.

Boundary dedupe and lane merge
------------------------------

For z = 1 to 3, a point of zone z is dropped if some point that partition z-1
sent for the same crossing has ``|radial| difference <= MR`` and
``|x| difference <= MX`` (the crossing's snapshot values). The remaining points
are ordered by zone, then by their order within the partition. The k-th point,
k < 12, goes to lane k mod 4 in cycle R+20 + floor(k/4); points from the
thirteenth on are dropped and counted (counter 8). So the last point of a
crossing released in cycle R leaves at R+22 at the latest, and the release
latency is at most 22 cycles.

Status
------

Status counters are 16-bit, saturating, cleared only by reset. A drop in
cycle e is included in its counter from cycle e+3 on. The drop cycle is the
check cycle for counters 0 to 3, cycle t+4 for counters 4 to 6, the discarding
cycle for counter 7, and R+19 for counter 8.

=====  ==========================================================
index  counts
=====  ==========================================================
0      reserved words (kind 00 or 11), all planes
1      late hits
2      early hits
3      hits dropped at the check by a flush
4      words dropped at a full write queue
5      own-zone words dropped at a full row
6      band copies dropped at a full row or replaced by an own hit
7      words discarded inside the partitions by a flush
8      points past the twelfth of a crossing
9-15   read as zero
=====  ==========================================================

A status_request decoded in cycle t+1 is held until a lane is free. The word
goes to the lowest free lane of the first output cycle j from t+3 on in which
a lane carries no point, and its count field is the counter's value in cycle
j-1. Points are never delayed or displaced by it. A request is pending from
cycle t+2 until its word is selected in j-1. A request decoded while another
is pending replaces it, so only the later one is sent. At sustained full load, when
every slot carries a point, the word waits until a crossing has fewer than 12
points.

Capacity and full-load spread
-----------------------------

Per partition and crossing: three hits per pair, one SRAM write per pair per
cycle, and at most six points. The block takes 24 hits per crossing (every
plane every cycle) on the full-load spread below, and gives 12 points per
crossing.

The full-load spread is made of tracks. A track of crossing c in zone z at
radial strip y and coordinate x gives

* a horizontal hit at strip y in crossing c, and a second horizontal hit at
  strip y in crossing c+1 (a late plane), on two different horizontal planes,
* a U hit at strip round(y cos 1.5 + x sin 1.5) and a V hit at strip
  round(y cos 1.5 - x sin 1.5), both in crossing c.

Each crossing has six tracks: zones 0 and 1 take two each and zones 2 and 3
one each in even crossings, and the other way round in odd crossings. So
every zone gets three horizontal hits, every plane carries one hit in each of
the three cycles of a crossing, and every horizontal hit finds its U and V
hits in its own or the previous crossing's set. Tracks lie at least 64 strips
from a zone edge and at least 128 strips apart, with ``|x| <= 400``, so no
band copy, duplicate or false pair arises. Strip rounding moves eU - eV by up
to 38 strips, and with the rounding of hc and of the estimates a straight
track's ``|eU - eV|`` reaches 48 strips, so a TOL below 48 drops some straight
tracks inside the window (about 0.4% at the reset value). So only tracks
whose U and V positions lie within a quarter strip of a strip centre are used,
which keeps ``|eU - eV|`` below 30. Each crossing then has 24 hits and 12
points.

Partial load is the same spread with one crossing in four carrying tracks,
and idle is a running clock with no plane word.

Clock gating and busy
---------------------

Each partition's clock passes one root gate at the top. Its enable is the OR
of the wake flop, the partition's ``busy`` output, the flush and reset.
``busy`` is a partition flop whose input is the OR of the ``hit_valid`` pins
and every valid inside the partition: port registers, queues, write
registers, non-zero hit counts, read and capture stages, candidate entries,
pairing and merge stages, ``sp_valid``, and the partition's own flush stage.
It rises on the edge that lands a hit and falls only when all are clear.
The entries of crossing c are gone once crossing c+2 has been loaded (the releases keep coming while ``busy`` holds the gate open), and a
flush clears them, so they are never valid when the branch stops.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer (see k0 above). In reset no plane word is accepted, all lanes are
idle, and every register of the block holds its reset value: counters,
configuration, hit counts, queues, the candidate bank, pipeline valids and a
pending status request. The root gates are open. When ``rst_n`` falls, the
lanes go to zero at once, without waiting for an edge. There is one functional reset domain, so a reset in
mid-traffic discards every hit and point in flight, and the first crossing
released after it, at k0+3, is (1 - D) mod 4096. When ``scan_mode`` is 1
every flop takes its reset straight from ``rst_n``.

Test
----

``scan_mode`` selects ``test_clk`` at the root clock mux and bypasses the
reset synchronizer. ``scan_en`` shifts the scan chains and forces every clock
gate on. Each partition has two chains; top chain k runs through chain
k mod 2 of partition floor(k/2) and then through segment k of the top's own
flops. In functional mode ``scan_mode`` and ``scan_en`` are 0.

Partition ports
---------------

The partition's ports, with the cycle at which each carries its value, are
listed in ``interface.rst``. Every partition input comes straight from a top
register, and every output straight from a partition register.

The ``stat_*`` outputs hold the number of drops of cycle e in cycle e+1. The
top adds the four partitions and its own causes so that each counter includes
a drop from cycle e+3 on.
