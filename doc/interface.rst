Chamoli-SPB interface
=====================

Chamoli-SPB takes eight plane streams on its west edge and sends space points
to the track fitter on four lanes on its east edge. Both sides carry one word
per plane or lane in every cycle of ``clk``, and neither side can stall the
other. A word that the block cannot keep is dropped and counted by cause, and
the counts are read back as status words on the point lanes.

Word formats, configuration registers and the cycle rules stand in the
specification, and we cite its sections by name. This note adds the port
tables and the outcome wherever two requests meet on one address or
resource.

Ports of the top
----------------

============  ===  =====  ===========================================================
port          dir  width  meaning
============  ===  =====  ===========================================================
clk           in   1      functional clock
test_clk      in   1      scan shift clock, used only while ``scan_mode`` is 1
rst_n         in   1      reset, active low, asserted asynchronously
plane_valid   in   8      one valid per plane stream, planes as in Planes and zones
plane_word    in   256    plane p in bits 32p+31:32p, a plane word (Word formats)
point_valid   out  4      one valid per lane
point_word    out  192    lane l in bits 48l+47:48l, a space-point or status word
scan_mode     in   1      1 selects ``test_clk`` and takes every flop's reset from ``rst_n``
scan_en       in   1      1 shifts the chains and forces every clock gate on
scan_in       in   8      chain inputs
scan_out      out  8      chain outputs
============  ===  =====  ===========================================================

In functional operation ``scan_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored. Every ``plane_*`` input is sampled on the rising edge
of ``clk``, and every ``point_*`` output comes straight from a register. A
lane whose valid is low carries zeros. The configuration registers cannot be
read back, so their effect shows only in the points, and the status counters
are read through status words. Clock rates, pin sides and port budgets are in the
integration notes.

Timing at the ports
-------------------

Cycles are counted as in the specification's Notation. The release cycle R of
a crossing is not visible at a port, but it follows from k0, the sync and
release_delay writes, and the flushes, so a testbench can compute it from the
stimulus alone.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Event at the ports
     - Cycle
     - Specification section
   * - plane word presented in cycle t
     - sampled at edge t+1, checked in t+1
     - Input stage and timing of a word
   * - configuration word presented in t
     - in effect from t+2
     - Input stage and timing of a word
   * - sync or release_delay word presented in ts
     - flush in f0 = ts+2 and the following cycles
     - Crossing timer, Flush
   * - first plane word accepted after reset
     - presented in k0
     - Crossing timer
   * - release of crossing c
     - the phase-0 cycle R with n = c + D (mod 4096), outside k0 and flushes
     - Crossing timer
   * - k-th point of the crossing released in R
     - lane k mod 4 in R+20+floor(k/4)
     - Boundary dedupe and lane merge
   * - status word for a request presented in t
     - lowest free lane of the first cycle j from t+3 on that has one
     - Status
   * - drop in cycle e
     - in the count of status words sent from cycle e+4 on
     - Status

For example, with the reset value of D a hit of crossing 0 presented in k0
has offset 16 and is accepted. Crossing 0 is released in k0+48, where n = 16
at phase 0, and its points leave in k0+68 to k0+70.

Reset
-----

There is one clock domain and one functional reset domain, so every part of
the block, the four partitions included, enters and leaves reset together.

* While ``rst_n`` is low every lane is idle, every status counter, hit count
  and configuration register holds its reset value, and a pending status
  request is lost. The lanes go idle as soon as ``rst_n`` falls, without
  waiting for an edge, because the reset is asserted asynchronously.
* No port accepts a transfer while the logic behind it is in reset. A plane
  word presented before k0 is ignored and not counted, whatever its kind. A
  partition sees no hit, release or flush in reset, because each of its
  inputs comes from a top register that is held in reset.
* The first plane word that can be accepted is the one presented in k0, and
  the first release follows in k0+3 (Crossing timer).
* A reset in mid-traffic discards every hit and point in flight. Hits already
  in SRAM stay there but are never read, because their counts are cleared, so
  no hit presented before the reset gives a point after it.
* With ``scan_mode`` at 1 the synchronizer is bypassed and every flop follows
  ``rst_n`` directly.
* ``rst_n`` must stay low for at least one ``clk`` period.

Ports of the partition
----------------------

Each partition input comes straight from a top register and each output
straight from a partition register. The cycle column counts from the
presentation cycle t of a plane word, the release cycle R, the flush start
f0 and the drop cycle e.

================  ===  =====  ==================  ========================================
port              dir  width  cycle at the pin    meaning
================  ===  =====  ==================  ========================================
clk               in   1                          branch clock from the partition's root gate
rst_n             in   1                          synchronized reset, active low
hit_valid         in   8      t+3                 hit selected for this zone, one per plane
hit_word          in   256    t+3                 plane word of plane p in bits 32p+31:32p
hit_band          in   8      t+3                 1 where hit p is a band copy
rel_valid         in   1      R                   release strobe
rel_crossing      in   12     R                   released crossing c
rel_half_width    in   5      R                   HW snapshot
rel_tolerance     in   8      R                   TOL snapshot
rel_merge_radial  in   4      R                   MR snapshot
rel_merge_x       in   8      R                   MX snapshot
cfg_flush         in   1      f0 to f0+29         top's flush
sp_valid          out  2      R+15 to R+17        point valid per lane
sp_word           out  96     R+15 to R+17        lane l in bits 48l+47:48l
busy              out  1      see below           any valid inside
stat_queue        out  4      e+1, e = t+4        words dropped at a full queue
stat_row          out  4      e+1, e = t+4        own-zone words dropped at a full row
stat_band         out  4      e+1, e = t+4        band copies dropped or replaced
stat_flush        out  6      e+1                 words discarded by the flush
scan_en           in   1                          shift enable
scan_in           in   2                          chain inputs
scan_out          out  2                          chain outputs
================  ===  =====  ==================  ========================================

``busy`` is high from the edge that lands a hit in the port registers (edge
t+4) and falls one cycle after every valid inside is clear (Clock gating and
busy). A ``stat_*`` output is zero in a cycle that follows no drop. The
partition's points leave in the order and cycles of Partition output lanes,
and its lanes carry zeros when their valid is low.

Where requests meet
-------------------

Every conflict below has one defined outcome or a stated free order. Nothing
is ever stalled, so each outcome is either an order of service or a drop. Every
drop is recorded by a status counter, except the merge of near-duplicate
points. The counter indices are those of the Status section.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Outcome
     - Specification section
   * - Configuration words on several planes in one cycle
     - They are applied in plane order, so the highest plane wins when two
       words name one register or command, and words to different registers
       all apply. A
       sync and a release_delay write in one cycle start one flush. Two status
       requests in one cycle give one word, for the highest plane's index.
     - Configuration registers and commands
   * - A configuration word and hits in one cycle
     - The hits are checked with the old counter and D, because a hit is
       checked one cycle after it is presented and a configuration value
       takes effect one cycle later.
     - Input stage and timing of a word
   * - Two planes of a pair in one cycle
     - The lower plane is handled first, and the higher plane sees the count
       and the queue occupancy that the first has left. Words of different
       pairs never meet, since each pair has its own queue, rows and SRAM.
     - Write queues and hit counts
   * - A full write queue
     - The word is dropped at the input and takes no slot (counter 4). A queue
       holds at most seven words at the start of a cycle, so a single word
       always passes the queue check, and the word dropped is the higher plane of a pair
       whose lower plane has entered. A word that gets no slot does not enter
       and does not count against the other plane.
     - Write queues and hit counts
   * - A full row in a horizontal pair
     - The fourth word of one crossing in one pair is dropped (counter 5).
     - Write queues and hit counts
   * - Own-zone hits against band copies in a tilted row
     - Own hits fill the slots upwards and band copies downwards. An own hit
       that finds the row full takes the lowest band slot, and that band copy
       is counted as dropped (counter 6). A band copy that finds the row full
       is dropped (counter 6), and so is an own hit that finds the row full of
       own hits (counter 5). A replaced copy that is still queued is written
       and then overwritten, because the writes keep arrival order.
     - Write queues and hit counts
   * - One tilted hit inside the band
     - It reaches its own partition and the neighbouring one. Each copy is
       handled and counted on its own, so a hit can be kept in one partition
       and dropped in the other, and a flush that discards both counts it
       twice (counter 7 counts words, not hits).
     - Hit broadcast and zone filters
   * - Points of adjacent zones near their boundary
     - A point of zone z is dropped when partition z-1 sent a point of the
       same crossing within MR and MX. The comparison uses what partition z-1
       sent, before its own boundary dedupe. Such drops, like the merges
       inside a partition, are not counted.
     - Boundary dedupe and lane merge
   * - More than 12 points in a crossing
     - The first twelve in zone and partition order leave, and the rest are
       dropped (counter 8). The next crossing keeps its own three lane cycles.
     - Boundary dedupe and lane merge
   * - A status request while the lanes are full
     - The request waits for the first cycle with a free lane and takes its
       lowest free lane. A point is never delayed or displaced by it. At
       sustained full load the word waits until a crossing has fewer than 12
       points.
     - Status
   * - A status request while another is pending
     - The new request replaces the pending one, which is never sent. A
       request stops being pending in cycle j-1, when its count is taken, so
       with free lanes every request gives its own word, even in consecutive
       cycles. Only a request that waits behind full lanes can be replaced.
     - Status
   * - A half_width, tolerance, merge_radial or merge_x write in mid-traffic
     - No flush follows. Each crossing uses the snapshot that its release
       carries, so a crossing released before the write takes effect keeps
       the old values to its last point, and one released from the effect
       cycle on uses the new ones. The band covers every permitted
       half-width, so a change of HW loses no pair at a zone boundary.
     - Crossing timer, Hit broadcast and zone filters
   * - A sync or release_delay write in mid-traffic
     - A flush follows, even for a write of the value already held. Hits
       presented in ts or earlier that have not reached SRAM are discarded
       inside the partitions (counter 7). Hits presented from ts+1 on, whose
       check cycle lies in the flush, are dropped at the check (counter 3).
       Hits already in SRAM are forgotten without a count. Crossings released
       before f0 complete normally, no release is issued in the flush, and no
       hit presented before it gives a point from a later release.
     - Flush
   * - A flush word during a flush
     - The flush restarts from the new word's f0, and no release is issued
       inside either flush.
     - Flush
   * - Other words during a flush
     - Configuration words are applied as usual. A status request is served
       as at any other time. A reserved word is counted under counter 0, and
       only hits are counted under counter 3.
     - Flush, Status
   * - Reset in mid-traffic
     - Everything in flight is discarded and the block starts again from k0,
       as described under Reset above.
     - Reset
   * - A release strobe while a partition's gate is closing
     - The root gate closes only after ``busy`` has fallen, which needs every
       hit count, candidate entry and stage in the partition to be clear. A
       release that the stopped partition does not see therefore finds an
       empty row and would give no point, so the ports show the same points
       whether the partition sees it or not. The order is free.
     - Clock gating and busy
   * - A hit for a partition whose gate is closed
     - The wake flop opens the gate for the edge that lands the hit, and
       ``busy`` rises on that edge. At the ports an idle partition handles a
       hit exactly as a busy one.
     - Hit broadcast and zone filters, Clock gating and busy
   * - A write and a read of one SRAM row
     - They never meet. The window check accepts a hit only while its write,
       behind a full queue, completes before the release of its crossing
       reads the row, and only after the crossing that used the row 128
       crossings earlier has been released. A hit outside that window is
       dropped as late (counter 1) or early (counter 2). For the same reason
       a count update and the clearing of a row at its release never meet.
     - Window check
   * - Two writes to one slot of a crossing
     - This happens only when an own hit replaces a band copy. The writes keep
       arrival order, so the own hit is stored whether or not the copy had
       already been written.
     - Write queues and hit counts
