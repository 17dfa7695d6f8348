Design review
=============

The plan was reviewed against the block owner's requirements before any
design work. Each finding came with a failing case worked through the plan,
and the plan and the specification were changed wherever a fix is listed. A
second review of the changed plan found three more cases (S1 to S3), and a
review of the taller spine three more (T1 to T3). The designed clock
distribution that replaced the stock trees was reviewed in the same way
(C1 to C17).

The bench runs named below are described in the test plan
(doc/verification.rst). Flow and sign-off runs are recorded in runs/, and a
cover marked planned has not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Releases come every three cycles, so the tilted hits of crossing r+1
       were loaded into the candidate registers while the later horizontal
       hits of crossing r were still being compared. A track whose partners
       sat in slot 0 lost them at every release under load.
     - serious
     - Each crossing's candidate set is loaded with its own tilted hits and
       then the previous crossing's entries, and the pairing schedule reads
       a set only in R+7 to R+9. The next set is loaded at the end of R+9,
       so the plan's two alternating banks were folded into one register
       bank with the same result at the ports, saving about 1,200 cells.
     - pairing
   * - R2
     - One hit into an idle partition. The hit landed in the port register
       while busy sampled the still empty partition, so the gate closed on
       the next edge. The hit missed its release and was written much later
       into a row that by then belonged to crossing c+128.
     - serious
     - The busy flop takes the OR of the hit_valid pins with every valid
       inside, so busy rises on the edge that lands the hit.
     - gating
   * - R3
     - A tilted hit in the band was copied to the neighbouring partition, but
       the wake decoded from the zone bits opened only its own partition. An
       idle neighbour never clocked the copy in and lost the track.
     - serious
     - Wake is set from the zone filter's full select, own zone or band copy.
     - gating
   * - R4
     - Three tracks around zone 1, one in each band and one in the middle,
       gave partition 1 four band copies and two own hits for three tilted
       slots. Band copies that came first pushed out the own hits, so the
       middle track was lost on an even spread.
     - serious
     - Own and band counts are kept apart in the tilted rows. An own hit
       replaces a band copy in a full row, and band-copy drops have a counter
       of their own.
     - capacity
   * - R5
     - A sync or a change of D in traffic made the released crossing jump.
       Rows were then read and paired under the wrong crossing number, and
       stale counts turned new hits away as fourth hits for up to 128
       crossings.
     - serious
     - A sync or a write of D is a flush. Releases stop, every partition
       clears its counts and candidates with its gate held open, hits in
       flight are dropped and counted, and the released crossing restarts at
       the new counter minus D. Reset sets it by the same rule.
     - flush, and reset for a hit in the first accepted cycle
   * - R6
     - Planes 0 and 1 both hit zone 0 in every cycle, plane 1 two crossings
       behind. Each crossing stayed within three hits, yet twelve words came
       in six cycles for six writes, and a four-word queue lost hits that no
       counter saw.
     - serious
     - One write per pair per cycle is part of the stated capacity. The queue
       holds eight words, a word that finds it full is dropped at its input
       and counted, the higher plane loses a tie, only a word that enters
       takes a slot, and G covers the path through a full queue.
     - capacity
   * - R7
     - A plane may carry more than three hits of one crossing, so four
       partitions could give 24 points in one crossing. The lane merge then
       needed six cycles and pushed the next crossing's last point past the
       latency limit.
     - serious
     - At most 12 points per crossing leave, in zone and slot order, and the
       rest are dropped and counted, so every crossing takes three lane
       cycles.
     - capacity, and workload for the latency figure
   * - R8
     - The taps sit only on the north and south edges and TopMetal2 runs east
       to west, so current reaches the die centre vertically. A top strap in
       the centre channel alone dropped about 1.4% against the 0.8% first
       given to the top, while the partition's own share was mostly unused.
     - serious
     - The limit is split as 0.3% in the partition and 1.3% at the top. The
       partitions' TopMetal1 straps are sized for the through current, the
       top adds wide edge straps and vertical straps in the channels and
       margins, and our flat analysis reports the sum at 1.25 times full
       load.
     - sign-off IR check at both levels and the flat IR run (sixth make signoff run, base-eco6: VDD 1.39%, VSS 1.32% at 1.25 times full load)
   * - R9
     - A spine of 178 um gave about 846 horizontal tracks on Metal3 and
       Metal5 for about 510 nets crossing its centre, 89% of them used before
       the top's own cells and clock trunks.
     - serious
     - The spine is about 330 um high, from the track count, and the die
       grows to about 3560 x 2650 um.
     - global route congestion at the top's placements
       (runs/chamoli_spb_spine_congestion.rst): 1,205 to 1,310 nets cross
       the centre against the plan's 510, and the spine overflows. Open
   * - R10
     - The SRAM's clock-to-output at the slow corner left about 0.76 ns for
       the read path, and an SRAM clock pin 0.7 ns late, which the skew
       target allows, left almost nothing.
     - serious
     - Each SRAM clock pin arrives 0 to 0.5 ns ahead of its capture flops,
       and the partition keeps at least 0.3 ns of read slack at the slow
       corner.
     - partition timing at the slow corner: 0.804 ns of read slack at
       placement (place-7); after the clock tree still planned
   * - R11
     - The cells limit is twice the estimate, so the size check lets a
       design of three times the estimate through.
     - not adopted
     - The limit is a loose ceiling on purpose, because synthesis settings
       alone move the count by half. The design is steered to the estimate
       by W against the placed count.
     - placed cell counts in runs/: 47,122 per partition and 32,144 at the
       top, over the estimates, recorded
   * - R12
     - The top's limits have no crossing entry for rst_n.
     - not adopted
     - Crossings follow the implementation, so they belong in the project's
       configuration and not in the locked limits.
     - crossings check of the top (planned)
   * - M1
     - At 12 points per crossing a status word never finds a free slot.
     - minor
     - First given a bounded wait, then a slot. That wait is withdrawn by S2.
     - status
   * - M2
     - About seven crossings are in flight, so one crossing could see two
       configuration sets.
     - minor
     - Each crossing carries the values active at its release.
     - status
   * - M3
     - The SRAM keeps its last read word on its output while the memory
       enable is low, so an empty slot would show an old hit.
     - minor
     - A slot's validity comes from the count, never from the read data.
     - pairing
   * - M4
     - 24 hits per crossing hold only for an even spread. Random zones drop
       about 2.8% at three slots.
     - minor
     - The specification defines the full-load spread, and a random spread
       reports its drops.
     - workload, and capacity for the random spread
   * - M5
     - Candidate crossing numbers alias after a sleep of a multiple of 4096
       crossings.
     - minor
     - Candidate valids are cleared before the branch stops.
     - pairing
   * - M6
     - Latency was counted from the partitions' port registers and left out
       the count lookup.
     - minor
     - Latency counts from the release, with a budget of 22 of the 24
       cycles.
     - workload and capacity
   * - M7
     - The overlap band had no stated range.
     - minor
     - At least the largest half-width plus the cosine correction, and well
       below a zone. S3 later fixed it at one width.
     - edges
   * - M8
     - At quarter load the root gates stay open almost all the time, so the
       ratio rests on leaf gating, estimated at 36 to 41% against 40%.
     - minor
     - No change to the plan. The ratio is measured on the first placed
       netlist.
     - power of the quarter run on the placed partition
       (runs/spb_partition_power_estimate.rst): 34.9% placed and 42.3%
       with a trial tree, so the target is not yet met

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The two tilted families lean opposite ways, so a real track puts its U
       and V hits on opposite sides of the cosine-scaled horizontal address.
       With one sign for both estimates, a track at x = +1000 strips gave
       estimates of opposite sign and was rejected, while a false U and V pair
       on the same side agreed.
     - serious
     - The V estimate uses the negated difference (Pairing in the
       specification).
     - pairing, with that track and that false pair
   * - S2
     - A status word forced into a slot at full load either displaced a point
       or, if points were held back instead, started a backlog that full load
       never drains.
     - serious
     - The status word waits for a free lane and never displaces a point.
       The bounded wait of M1 is withdrawn.
     - status
   * - S3
     - Band copies were selected with the half-width in force as each hit
       arrived. After a write of HW in traffic the stored crossings had bands
       of the old width, and pairs at the zone boundaries were lost.
     - serious
     - The band is fixed at the largest half-width plus the cosine
       correction, so no write of HW needs a flush.
     - flush, with a track near a zone boundary

Review of the taller spine
--------------------------

The spine grew from 330 to 500 um after the top's placements and routes
showed 1,300 nets across its centre (doc/physical.rst, Spine height). The
change was reviewed against the requirements and the plan before its first
run.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - The north edge moves up by 170.10 um, and with it the north taps
       (VDD from y = 3009.12 to 3179.22 um, VSS from 2975.12 to 3145.22 um).
       A chip that kept the old tap row would put its VDD tap across the new
       VSS and VDD straps.
     - serious
     - The taps stay on the north and south edges at the same x, and the
       north row follows the die edge, as it did when the outline was
       derived at freeze. The integration notes give the die and every tap
       centre.
     - top-route-5's floorplan (tap lines of ``taps.tcl``),
       doc/integration.rst
   * - T2
     - The 55% share counts every Metal3 and Metal5 track. The via stacks
       from the rails to the spine, channel and margin straps block one
       Metal3 and three Metal5 tracks in each row, which leaves about 1,874
       tracks across the spine: the nets take 70% of them, and 82% with the
       global route's 15% derate. The old spine had 1,244 such tracks for
       1,310 nets.
     - serious
     - The share is stated on usable tracks as well, and the height is kept
       at 500 um, to be confirmed by the global and detailed route before it
       is taken as the outline.
     - top-route-5 (global route overflow and detailed route), in
       runs/chamoli_spb_route.rst
   * - T3
     - Each branch from the root at the spine centre to a partition clock
       pin is 85.05 um longer, which adds up to 0.05 ns of insertion (about
       6.82 ns against 5.1 ns). Skew does not change, since all four
       branches grow alike.
     - minor
     - None in this change. The insertion delay is already open.
     - flat clock check on top-route-5

Review of the clock plan
------------------------

The designed clock distribution (doc/physical.rst, Clock plan) replaced the
stock trees after the first full pass. It was reviewed against the
requirements and the plan alone, and the cases below were found. Figures in
the last column come from the make signoff run named in runs/make_signoff.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The top's segments sum to 1.85 ns and the partition trial gives 3.40
       to 3.86 ns behind its pin, so the latest sink lands near 5.7 ns,
       over the 5.1 ns limit, which binds the latest pin and not the mean.
     - serious
     - None in this change. The partition keeps the builder's padding,
       because without it the gate enables miss (C4). The plan's text now
       quotes the trial's range. The insertion stays open with its figure.
     - open: make check-clock on the sixth run's base-eco6 had not ended when recorded; 6.591 ns on the earlier recipe (signoff/pending)
   * - C2
     - The 0.6 ns skew aim has no allocation, and the SRAM leads, late gates
       and the reset synchronizer's lead all count in it beside the
       partition's own spread of 0.46 ns.
     - serious
     - The skew is read over every register and SRAM clock pin, leads
       included, and the synchronizer's lead was cut from 1.5 to 0.5 ns.
     - open: as C1; the partition's own skew 1.019 ns at slow (signoff/pending)
   * - C3
     - The root gates' enables launch from flops at the late end of the
       tree while the gate is clocked after the trunk and branch only, about
       4.5 ns of window less the launch derate.
     - serious
     - The enable is one OR of flop outputs (wake, busy, flush and reset)
       and nothing else, and the gate stands beside the partition pin.
       Its slack is read in every run.
     - sixth make signoff run: top sign-off slack on base-eco6, setup +0.129 ns over every endpoint, root gate enables included
   * - C4
     - No trial meets both the insertion and the partition's own gate
       enables: without padding the read gate misses by 0.93 ns.
     - serious
     - The padding stays, and the balancing pass moves gates only within
       their domains. An enable retimed one cycle ahead would change the
       RTL after freeze, so it is not done here.
     - sixth make signoff run: partition sign-off setup +0.105 ns, gate enables included
   * - C5
     - The top's registers are balanced against the partitions by a line of
       buf_2 at the tap, by mean and at slow only, so the balance drifts at
       fast.
     - moderate
     - The line is sized at slow, where the limits bind, and the skew is
       read at every corner.
     - planned: make check-clock on base-eco6 had not ended when recorded
   * - C6
     - The 5% derate on the long divergent paths between the top's
       registers and the partitions' costs about 0.4 ns of setup, which the
       budget does not count.
     - moderate
     - Sign-off and the flat check time with the derates and with
       reconvergence credit. The partition views now carry derated input
       checks, so the top sees the same cost.
     - sixth make signoff run: make check-flat on base-eco6, func setup +0.105 ns at slow; top sign-off +0.129 ns
   * - C7
     - Hold at fast across the partition boundary will need many buffers.
     - moderate
     - Hold is repaired at the top with 0.05 ns of margin, and hold buffers
       are held under 10% of cell area.
     - sixth make signoff run: hold +0.014 ns at the top and +0.031 ns in the partition; partition hold buffers 3.38% (make check-area)
   * - C8
     - One 1x root gate drives each partition in a budget of 0.20 ns.
     - moderate
     - The gate drives only the partition's entry buffer (17.7 fF at the
       pin), and the views take the slew it gives.
     - sixth make signoff run: top sign-off electrical, 19 of 19, base-eco6
   * - C9
     - Leaf gates are 1x cells in two levels, and the plan gives no slew or
       capacitance limit for the clock nets.
     - minor
     - Sign-off checks clock slew (150 ps at typical) and capacitance on
       every net, and the top's final ECO pass splits clock nets over
       0.15 ns of slew at slow.
     - sixth make signoff run: top sign-off electrical, 19 of 19 (clock slew and fanout), base-eco6
   * - C10
     - The test clock's path to the root mux and the mux select are not
       stated, and a select that changes with a running clock gives a runt
       pulse.
     - moderate
     - The select is ``scan_mode``, a static test-mode input, held by case
       analysis in each mode's constraints, so one clock is timed per mode.
       ``test_clk`` takes the same feed repeaters as ``clk``.
     - sixth make signoff run: top sign-off clocks 10 of 10 and slack in both modes, base-eco6
   * - C11
     - Shift mode inherits every designed skew on hold-critical scan paths.
     - moderate
     - Every gate's test enable is ``scan_en``, held at 1 in shift, and
       shift paths see hold repair.
     - sixth make signoff run: top sign-off hold in the shift mode at every corner, base-eco6
   * - C12
     - The synchronizer's lead widens the skew and costs removal margin,
       and a partition behind a closed gate could leave reset late.
     - moderate
     - The lead is 0.5 ns. The root gates' enables include reset, so every
       branch runs while reset is asserted.
     - sixth make signoff run: recovery and removal in the top sign-off slack, base-eco6; the reset simulation on base-eco6 had not ended when recorded
   * - C13
     - The SRAM lead moves cost to the SRAM inputs and to hold on read
       data.
     - minor
     - Each SRAM's clock is placed 0.25 ns ahead of the mean of its capture
       flops, inside the 0 to 0.5 ns range, and its input setup and read
       hold are timed by sign-off.
     - partly: SRAM input setup and read hold in the partition sign-off (sixth run); the lead itself by make check-clock had not ended when recorded
   * - C14
     - Trunk current, vias and coupling are stated as width and spacing
       only.
     - minor
     - The trunk nets keep a rule of double width and spacing through
       global and detailed routing. Electromigration is not analysed by the
       flow or by sign-off.
     - not covered
   * - C15
     - Long trunk segments are antenna candidates.
     - moderate
     - Trunk nets take part in the antenna repair like every other net, and
       the kit's antenna rules are run on the top's GDS.
     - sign-off antenna check passes on the eighth run's top; the strict deck on its GDS finds 110 items on 11 cells, none on the partition crossings' output nets (signoff/pending)
   * - C16
     - Port budgets meet registers clocked late.
     - moderate
     - Port budgets count from the mean clock arrival over the registers,
       which the SDC takes from the built tree (doc/interface.rst).
     - sixth make signoff run: top sign-off constrained 19 of 19 and sdc 21 of 21, base-eco6
   * - C17
     - In idle, the trunk, the tap line and the top's registers keep
       switching.
     - moderate
     - Only the four root gates close in idle. The idle ratio is read at
       every run.
     - sixth make signoff run: make power-ratio on base-eco6, idle 5.8% for the whole top and 0.1% for the partition alone
