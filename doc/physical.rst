Physical design
===============

Chamoli-SPB is laid out in two levels. The partition ``spb_partition`` is
hardened once and placed four times, and the top ``chamoli_spb`` holds the
spine, the clock root and the four copies. Both are built with
OpenROAD-flow-scripts on the IHP SG13G2 kit, driven by the project's
``Makefile``, with our own floorplan, pin, grid, scan and clock hooks. The
clock is 120.24 MHz (8.3167 ns) at the slow corner (1.08 V, 125 C).

Clock plan
----------

``clk`` enters on the west edge in the spine, and every register and SRAM
clock pin of the flat design must see its rising edge within 5.1 ns of the
port, with at most 0.7 ns between the earliest and the latest, at the slow
corner. We aim at 4.6 ns and 0.6 ns to keep margin. The SRAM pins count with
their designed lead of 0 to 0.5 ns ahead of their capture flops, and so do
the other useful-skew moves (late clock gates and the reset synchronizer's
lead).

The tree is built in two halves that meet at each partition's ``clk`` pin:

* at the top, a trunk laid by our own script from the port to the root mux
  at the spine centre, two equal branches to the partitions' root gates, and
  a tap at the mux for the top's own registers;
* in the partition, an entry buffer at the ``clk`` pin, the tree builder's
  tree to the clock gates and registers, and a balancing pass that moves
  each gate's clock within its own domain.

The budget at the slow corner, segment by segment:

=====================================  ===================================  =========
segment                                drivers and layers                   budget ns
=====================================  ===================================  =========
port to the spine centre, 2.19 mm      five buf_16, one every 400 um,       0.90
                                       double width and spacing
root mux                               sg13g2_mux2_2 (clk or test_clk)      0.25
branch to a pair of clock pins,        buf_16 at the mux, two repeaters,    0.50
1.03 mm                                double width and spacing
root gate and partition pin            sg13g2_slgcp_1 beside the pin,       0.20
                                       about 15 fF (entry buffer and wire)
partition entry and trunk              buf_16 at the pin, builder's tree    1.25
                                       with a buf_16 root and repeaters
                                       every 200 um
gates and leaf trees                   two levels of sg13g2_slgcp_1,        1.50
                                       clusters of 8 (the Liberty fanout
                                       limit), buf_4 to buf_16
**insertion**                                                               **4.60**
=====================================  ===================================  =========

The top's registers hang on the tap, ahead of the partitions' root gates and
trees, so the tap gets a line of sg13g2_buf_2 that brings their mean arrival
to the partition pins' arrival plus the middle of the partition view's
clock tree paths. The root gates see their enables from the wake flops and
the partitions' busy outputs, which launch at the late end of the tree while
the gate's clock has passed only the trunk and branch, so each enable path
has the period less the partition's insertion. This is the known risk of the
plan, and its slack is read on every run.

Why the stock trees missed: both levels were built by the tree builder from
the sinks' centre with clusters of 8 and buffers every 100 um. The root mux
stood at the west edge beside the port, 3 mm of buffered wire from the east
partitions' pins, and each partition pin was driven by the top's root gate,
a 1x cell, through 124 fF of wire to the partition's own root buffer (0.64 ns
and 0.78 ns of slew at slow). Inside the partition the builder padded every
branch against its estimate of the gated subtrees' latency, which still left
the lanes 0.75 ns ahead of the hit counts. Flat insertion was 6.59 ns and
skew 1.50 ns.

Trials of the partition's tree on the signed-off placement, at the clock
tree stage with placement parasitics (slow corner, partition alone, times
from its ``clk`` pin):

=================================================  ===========  ==========
tree                                               sinks ns     spread ns
=================================================  ===========  ==========
stock (buffers every 100 um, buf_2 to buf_8)       2.76 - 3.61  0.85
buf_16 root, repeaters every 200 um                2.49 - 3.24  0.75
same, gates balanced in their domains              2.64 - 3.52  0.88
same with the entry buffer at the pin              3.40 - 3.86  0.46
builder without padding (-no_insertion_delay)      1.19 - 4.26  3.07
=================================================  ===========  ==========

The balancing pass needs nets of the right arrival near each gate; in the
third trial the SRAM address gates had all moved to one net 1.4 mm from two
of them, which the pass now avoids by weighing distance against arrival.
Without the builder's padding the registers' mean fell from 3.7 to 2.4 ns,
but the root gates then clocked 1.3 ns earlier against the registers that
launch their enables, and the read gate's enable missed by 0.93 ns; moving
that gate late took the SRAM capture flops to 4.7 ns. We keep the padding for
now, so the partition's 3.4 to 3.9 ns is 0.65 to 1.1 ns over its budget, and the flat
insertion is expected near 5.5 ns at slow. The measured figures of the
routed design are in ``runs/clock.rst``.

Size
----

The requirements estimate about 78,000 placed instances: 17,000 in each
partition and 10,000 at the top. The measured size is the planned size from
here on. With the window depth W at 6, its smallest value, the counts are:

==============================  ===========  ==========================
level                           estimate     measured (tenth run)
==============================  ===========  ==========================
partition, synthesized          17,000       49,461 (38,583 without ABC
                                             buffers, first synthesis)
partition, placed and routed    17,000       53,736 standard cells
                                             (1,263 of them diodes)
top, synthesized                10,000       26,572
top, placed and routed          10,000       35,431 standard cells
                                             (3,460 of them diodes)
block, placed and routed        78,000       250,375 standard cells
==============================  ===========  ==========================

Fill and decap cells are not counted, and each partition counts four times.
The cause is the hit-count table, about 12,600 cells of the partition in a
hierarchical synthesis at W = 8 (``runs/spb_partition_first_synthesis.rst``),
which does not depend on W: no allowed W reaches 17,000. Scan, the clock
trees, hold buffers and the diodes add the rest after synthesis.
No function is cut to meet the estimate.

Partition
---------

Outline
~~~~~~~

The partition is a 1.5:1 rectangle with its ports on one long edge. The plan
sized it from an estimate of 0.45 mm2 of cells after scan, tree and repair
and the four SRAMs (4 x 685.49 x 219.77 um = 0.603 mm2) at 52% utilization,
which gave 1741.92 x 1160.46 um. The partition came out 2.3 times the planned
size, and that outline held it at 65% after placement, so we derived the
outline again from measured area (run place-4 and the clock tree trial, in
runs/spb_partition_placement.rst):

* 0.704 mm2 of cells after placement and repair, plus 21% for the tree and
  its repair, gives 0.852 mm2;
* (0.852 + 0.603) mm2 / 0.52 = 2.798 mm2, so 2048.7 x 1365.8 um at 1.5:1;
* on whole sites (0.48 um) and rows (3.78 um), 4268 sites by 361 rows, or
  2048.64 x 1364.58 um (2.796 mm2, ratio 1.501) for the die;
* the core leaves out the first and last row (359 rows, y = 3.78 to
  1360.80 um), so that the outer rails stay inside the die and the ports have
  a free row beneath them. The SRAMs stand flush with the die edges.

The partition of this pass is built on that outline. At RTL freeze the
outline was derived again from the routed partition (route-3,
``flow/lib/outline.tcl``):

* 0.808 mm2 of standard cells (fill left out) and 0.603 mm2 of SRAMs give
  2.713 mm2 of core at 52%;
* at 1.5:1 on whole sites and rows that is 4206 sites by 356 rows, a core of
  2018.88 x 1345.68 um, and with the free row below and above, a die of
  2018.88 x 1353.24 um (2.732 mm2);
* the top's die follows from it by the rules below: 2 x 2018.88 + 36 + 2 x 20
  rounded up to sites gives 4114.08 um, and 2 x 1353.24 + 330 rounded up to
  rows gave 3039.12 um, or 12.50 mm2; with the spine at 500 um from
  top-route-5 on (Spine height, below) the die is 4114.08 x 3209.22 um, or
  13.20 mm2.

The partition moved to the derived outline in route-6 (``DIE_AREA`` in
``flow/spb_partition/config.mk``; core y = 3.78 to 1349.46 um, 356 rows).
Routes 1 to 5 were built on 2048.64 x 1364.58 um, where the routed cells of
route-3 stood at 50.8%. The top follows the partition's abstract, so its
die was 4114.08 x 3039.12 um in top-route-4 (on route-6's views) and is
4114.08 x 3209.22 um from top-route-5 on;
top-route-3, built on route-5's views, stands on 4173.60 x 3061.80 um
(12.78 mm2).

SRAMs
~~~~~

One ``RM_IHPSG13_2P_512x32_c2_bm_bist`` per plane pair sits in each corner.
Its signal pins lie along the whole 685 um south edge (in R0) on Metal2, and
it blocks Metal1 to Metal4, so every pin edge faces the central logic band.

==============  ======  ===========  =================
instance        corner  orientation  origin (um)
==============  ======  ===========  =================
u_sram_h01      NW      R0           0, 1133.47
u_sram_h23      NE      MY           1333.39, 1133.47
u_sram_u        SW      MX           0, 0
u_sram_v        SE      R180         1333.39, 0
==============  ======  ===========  =================

The main sizes follow from the outline:

* logic band: 1353.24 - 2 x 219.77 = 913.70 um high, across the full width;
* port gap between the north SRAMs, and the like gap in the south:
  2018.88 - 2 x 685.49 = 647.90 um wide, 219.77 um high.

(Routes 1 to 5, on 2048.64 x 1364.58 um: east SRAMs at x = 1363.15 um, north
ones at y = 1144.81 um, logic band 925.04 um, port gap 677.66 um.)

A 10 um placement blockage runs along the two open sides of each SRAM, so that
its pin edge stays reachable on Metal2 and Metal3. The keep-outs take
4 x (695.49 x 229.77 - 685.49 x 219.77) = 36,600 um2. Of the core's
2.717 mm2, the SRAMs cover 0.592 mm2, which leaves 2.125 mm2 for standard
cells (route-6's outline; 2.780 and 2.152 mm2 before).

The horizontal pairs (h01, h23), whose read data feed the two pairing lanes,
take the north corners beside the ports. The tilted pairs (u, v), which fill
the candidate banks, take the south corners.

Pins
~~~~

All 435 pins, ``clk`` included, lie on the north edge in R0, which faces the
spine at the top, in the port gap less 10 um at each end (x = 695.49 to
1323.39 um from route-6 on). The mean pitch is 627.90 / 434 = 1.45 um
(1.52 um on the earlier outline). Neighbouring pins
alternate between Metal2 and Metal4 and are snapped to the 0.48 um track
grid, so pins on one layer stand at least two tracks apart.

The order follows the data flow from west to east, as the top's spine runs:

=====  ===============================================  =====
group  ports                                            pins
=====  ===============================================  =====
1      per plane p: hit_valid[p], hit_band[p],          272
       hit_word[32p+31:32p]
2      rel_*                                            38
3      cfg_flush                                        1
4      clk, rst_n                                       2
5      per lane l: sp_valid[l], sp_word[48l+47:48l]     98
6      busy, stat_*                                     19
7      scan_en, scan_in[1:0], scan_out[1:0]             5
=====  ===============================================  =====

Power grid
~~~~~~~~~~

===================  =========  ========  ========  ===================
shape                layer      width um  pitch um  role
===================  =========  ========  ========  ===================
rails                Metal1     0.44      3.78      standard cells
straps, VDD and VSS  TopMetal1  16.0      60.0      supply pins
SRAM straps          Metal5     4.0       20.0      over each SRAM only
===================  =========  ========  ========  ===================

From route-6 on, VSS straps are centred at x = 39.45 + 60k um and VDD
straps 20 um east of them (4 um apart), so that each 60 um pitch leaves a
24 um gap, and both SRAM edges that run north-south (x = 685.49 and
1333.39 um) fall at least 5.9 um inside a gap. A strap across an SRAM edge
gets TopVia1 arrays from both grids side by side: pdngen stretches the SRAM
grid's Metal5 straps under it, next to the core grid's via stacks, and the
arrays merge into TopVia1 width and space faults (route-5, on VSS and VDD
at 14 um spacing: 103 items in one column). ``flow/lib/grid_check.tcl``
stops the flow after the grid if any Metal5-to-TopMetal1 array stands across
an SRAM edge or within 2 um outside it (22 arrays on route-5's grid, 0 on
route-6's). The SRAM grid is no longer drawn over the macros' boundary.

Signals use Metal1 to Metal5, and the supply pins are the TopMetal1 straps
alone. pdngen also makes pins where rails and SRAM straps meet the die edge,
and the flow removes those.

Metal1 rails reach TopMetal1 through via stacks of at most four cuts across,
so Metal2 and Metal4 keep most of their tracks under each strap. The logic
band carries no Metal5 straps, because a horizontal strap there blocks the
stacks of the rails beneath it (pdngen leaves those rails unconnected). Over
each SRAM, Metal5 straps cross the macro's ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, which run upright on Metal4, and join TopMetal1 above.

The partition's share of the IR budget is 0.3% (3.6 mV at full load). Sign-off
feeds the partition over its TopMetal1 pins, so its own drop is the rails and
the stacks:

* A rail serves two rows, and a cell is at most 30 um from a stack of its net.
  At 100 mW of cell power spread over 376,000 um of rows, a rail carries
  0.44 uA/um, and 60 um of rail (0.135 ohm/sq, 0.31 ohm/um) drops
  j r L^2 / 8 = 0.06 mV.
* A stack of four cuts per via layer is about 21 ohm (20 ohm per Via1 to Via4
  cut, 4 ohm per TopVia1 cut) and carries 26 uA, which drops 0.55 mV.

So the partition drops about 0.6 mV against 3.6 mV. The 100 mW is an estimate
until the power runs.

The straps are sized for the top, not for the partition. The top's taps sit on
the north and south edges only, so current reaches the middle of the die
through the partitions' TopMetal1. Two partitions side by side give
2 x 29 x 16 = 928 um of TopMetal1 per rail across the die (0.021 ohm/sq, so
22.6 uohm per um of height). If 250 mA of block current were drawn evenly
over the 2650 um height and fed from one edge, the straps would drop
I r H / 2 = 7.5 mV, or 0.62% of the top's 1.3%. The straps cover 53% of
TopMetal1, inside its 25% to 70% density window, and each carries up to
240 mA at the layer's 15 mA/um.

Clock
~~~~~

``clk`` enters in the middle of the port segment, from the top's root gate
beside the pin. A buf_16 (``clock_entry``) stands in the row below the pin
and drives the tree, so the top sees 17.7 fF on the pin instead of the
124 fF of wire to a root buffer near the sinks' centre
(``flow/spb_partition/clock_entry.tcl``). The tree builder then works from
that buffer with a buf_16 root, repeaters every 200 um, clusters of 8 sinks
(the Liberty fanout limit of 8 binds the tree too) and buf_4 to buf_16 in
the leaves. Each SRAM clock pin must arrive 0 to 0.5 ns ahead of its capture
flops, and the read path keeps at least 0.3 ns of slack at the slow corner.
After the tree the SDC is read again, so that the port budgets count from a
register at the mean arrival.

The builder pads each branch ahead of the clock gates by its own estimate of
the gated subtrees. That left the lanes' registers 0.75 ns ahead of the hit
counts', every SRAM clock behind its capture flops, and the clock gates
early, so that their enables lost the tree's latency. The clock tree hook
therefore does four things before the final repair:

* the reset from ``rst_n`` is rebuilt as a tree of its own
  (``flow/lib/reset_tree.tcl``): the sinks are cut into groups of eight across
  their longer extent, each group gets a buffer at its centre, and the same is
  done again up to the port buffer. The strings that repair had built took
  4.9 ns from ``rst_n`` to the last flop;
* each clock gate whose registers lie more than 0.08 ns off the mean of all
  registers is moved to the net of its own domain that brings them nearest
  the mean, weighing distance against arrival, twice; a branch that no net
  can bring there gets a line of buf_4 at its clock input
  (``skew_balance`` in ``flow/lib/skew.tcl``);
* each clock gate that still misses its enable check after the first repair
  is moved to the net of its own clock domain whose arrival is later by the
  miss and 0.1 ns;
* each SRAM moves both clock pins to the ungated net whose arrival is 0.25 ns
  ahead of the mean of its capture flops (the registers that ``B_DOUT``
  reaches).

A domain is every net that the pin's present root reaches through buffers
alone, so no sink changes its gating (``flow/spb_partition/useful_skew.tcl``).
The routed partition has each SRAM clock 0.21 to 0.29 ns ahead of its capture
flops at the slow corner.

Scan
~~~~

Every flop becomes a scan flop after the floorplan and before the grid
(``scan_replace``). After global placement two chains are stitched by
location: chain 0 takes the west half of the flops and chain 1 the east half.
Each runs down the inner column of its half and back up the outer one, so both
ends stay near the ports. The RTL's clock gates take ``scan_en`` on their test
enable. The flow leaves ``scan_en`` free, timed as an input, so that shift
paths get hold repair. Sign-off holds it by case analysis in each mode.

Port budgets
~~~~~~~~~~~~

Every partition input comes straight from a top register beside the port
edge, and every output goes straight into one. A budget counts from the
partition's mean clock arrival, so it holds the top's launch or capture and
the offset between a top port register and that mean. Signoff keeps port
registers within 0.3 ns of their level's mean, which we take as that offset
(the top balances its tree to the latency of the partition's timing view).

=====================================  ==========  ==========
term (slow corner for max, fast for    max ns      min ns
min, 5% derate)
=====================================  ==========  ==========
offset of the top port register        0.30        -0.30
top register clock to Q (dfrbpq_1)     0.30        0.11
top buffer at the port (buf_4)         0.19        0.00
wire to the pin, under 100 um          0.05        0.00
**input delay (sum)**                  **0.84**    **-0.19**
**input delay (set)**                  **1.0**     **-0.2**
=====================================  ==========  ==========

For outputs, the top register's setup at the slow corner is 0.21 ns, 0.22 ns
with derate, so the output delay is 0.30 + 0.19 + 0.05 + 0.22 = 0.76 ns, set to
1.0 ns. For hold, the capture register can be 0.3 ns late and its hold time is
below zero, so the minimum output delay is -0.3 ns.

``rst_n`` comes from the reset synchronizer at the clock root, up to about
900 um along the spine, through the scan mux. Four buffer stages of 0.2 ns,
0.25 ns for the mux and the same 0.6 ns of register and offset make 1.65 ns,
and it gets 2.0 ns. ``scan_en`` takes the same budget in the flow.

In shift mode ``test_clk`` (40 ns) is created on the ``clk`` port. Each
``scan_in`` comes from a top port, whose budget is 10 ns, over up to 2.5 mm of
buffered spine (about ten buf_4 stages, 2 ns) with the 0.3 ns offset, which
makes 12.3 ns, and it gets 12.5 ns. Each ``scan_out`` feeds the first flop of a top chain segment
beside the port and keeps the functional 1.0 ns. The functional ports keep
their budgets in shift.

Every input, ``clk`` included, is driven by ``sg13g2_buf_4``, the top's port
buffer of the sums above. The load on every output is a top register's D pin
(2.3 fF) and 100 um of wire (0.17 fF/um), 20 fF in all.
The timing views are written without drivers, because the timing model would
add the driving cell into every arc, and without the 20 fF output load, which
the reduced output parasitics would otherwise keep beside the top's own load
(0.036 ns optimistic at fast on the seventh run). Each clock-to-output table is
timed again with the load at the pin, since several outputs reach their pins
through long wires (``runs/partition_view_fast.rst``).

SRAM read path
~~~~~~~~~~~~~~

B_CLK to B_DOUT is 6.56 to 6.64 ns at the slow corner for the loads seen here,
6.97 ns with the 5% derate. With the 0.25 ns uncertainty and a capture flop's
setup of about 0.2 ns, about 0.9 ns is left for the wire to the capture flop
and for the clock offset. The capture flops therefore sit right beside the
B_DOUT pins, and the SRAM clock pins must not arrive late.

Settings by stage
~~~~~~~~~~~~~~~~~

==========  ===================================================================
stage       settings
==========  ===================================================================
synthesis   ``ABC_AREA = 1`` (its script maps for delay), mapped against the
            slow Liberty, ABC buffers removed at the floorplan
floorplan   fixed outline, our tracks (0.48 um x, 0.42 um y on Metal1 to
            Metal5), scan flops, pins, SRAMs and keep-outs, grid
placement   density 0.60, timing and routability driven, chains stitched after
            global placement, supplies connected after each placement step,
            timing repair after detailed placement (half the failing endpoints)
clock tree  clusters of 8, buffers every 100 um, reset tree, repair, useful
            skew for clock gates and SRAMs, repair again, in our own hook
            after the SDC is read again
routing     Metal2 to Metal5, derates 0.65 (Metal2), 0.5 (Metal3) and 0.15
            above, filler cells only (no decap as fill); from global routing
            on, the layer and wire capacitance of each corner scaled as
            sign-off extracts it (1.12 slow, 0.88 fast); after the flow's
            repair, rebuffer chains of four or more taken out, SRAM clocks
            outside 0.1 to 0.4 ns of lead moved back to 0.25 ns, and setup
            and hold repaired again with 0.1 ns margins (route-4); one
            antenna round after the detailed route (route-5); a diode below
            each input pin, and one beside every gate on an input port's net
            and every SRAM input other than clocks and tie constants, before
            the global route and again after its repair
            (``flow/lib/gate_diodes.tcl``)
ECO         after the final report, on a copy of the routed database
            (``make spb_partition-eco``, ``flow/spb_partition/eco.tcl``):
            timed on the extracted SPEF scaled per corner, with the SDC read
            again on the routed clock; on that timing the clock gates whose
            registers lie over 0.2 ns off the mean moved within their
            domains, clock nets over a fanout of 8 split, and the SRAM
            clocks set again 0.25 ns ahead of their capture flops; setup
            repaired by upsizing only with a 0.1 ns margin, then hold with
            buffers and a 0.1 ns margin; the new cells on input port and
            SRAM nets get their diodes; only the new and resized cells move, their nets
            and the moved clock nets are routed again, then the flow's final
            report and GDS steps
views       one session per corner, the three side by side, the SPEF's
            capacitance scaled to the corner, written from the ECO's
            database; every setup and hold check timed again with the
            derates and written as a table over the input's transition
all         corners slow and fast with the SRAM's views; NUM_CORES set on
            make's command line (route-5: 12)
==========  ===================================================================

Top
---

Outline
~~~~~~~

The top is a horizontal spine between two rows of partitions. SW (u_part0,
zone 0) and SE (u_part1, zone 1) sit below the spine in R0 with their ports
facing north. NW (u_part2, zone 2) and NE (u_part3, zone 3) sit above it
mirrored in X, so every port segment faces the spine. The partitions stand
flush with the north and south die edges.

The flow derives the die from the partition's LEF size, so it follows the
partition when the outline changes at RTL freeze:

* width, on the outline at freeze (route-6, top-route-4): 2 x 2018.88 + 36
  (channel) + 2 x 20 (margins) = 4113.76 um, rounded up to whole 0.48 um
  sites, 4114.08 um. The rounding goes to the centre channel, which is
  36.32 um against the limit of 40 um.
* height: 2 x 1353.24 + 500 (spine) = 3206.48 um, rounded up to whole
  3.78 um rows, 3209.22 um (13.20 mm2). The spine is 502.74 um high.
  Up to top-route-4 the spine was 330 um (332.64 um after rounding, a die of
  4114.08 x 3039.12 um, 12.50 mm2); the next section gives the reason for
  the change.
* On the earlier outline of 2048.64 x 1364.58 um (routes 1 to 5, top runs
  up to top-route-3) the same rules gave 4173.60 x 3061.80 um (12.78 mm2).
* With the planned outline (1741.92 x 1160.46 um) the same rules gave
  3560.16 x 2653.56 um.
* The plan sized the spine for about 510 nets across its centre on Metal3
  and Metal5, which had 2 x 332.64 / 0.42 = 1584 tracks there.

Spine height
~~~~~~~~~~~~

At every placement of the top, 1,205 to 1,310 nets crossed the spine's
centre line, against the 510 that the plan counted
(runs/chamoli_spb_spine_congestion.rst). The boundary dedupe compares each
zone's points with its neighbour's, and zones 0 and 2 lie west of the centre
while 1 and 3 lie east, so its group bus and comparators span the centre
wherever it is placed. In the 332.64 um spine these nets took 83% of the
Metal3 and Metal5 tracks, and the detailed route needed 32 iterations
(about 4 hours) to reach zero violations; capped routes left hundreds of
violations in the spine (runs/chamoli_spb_route.rst).

We therefore set the spine from the measured count:

* 500 um (502.74 um on whole rows) gives 2 x 502.74 / 0.42 = 2394 tracks on
  Metal3 and Metal5, of which 1,310 nets take 55%;
* the supply rails' via stacks under the spine, channel and margin straps
  block one Metal3 and three Metal5 tracks in each 3.78 um row, which leaves
  about 1,874 tracks that can cross the whole spine, so the nets take 70%
  of those (105% of the 1,244 such tracks of the old spine);
* the global route keeps 15% of every layer above Metal2 back for the
  detailed router again (0 before, to avoid overflow);
* the die grows by 0.70 mm2 (5.6%), and the width is unchanged.

The planned share of 32% would have needed about 850 um. The change was
reviewed as the plan was (doc/design_review.rst, T1 to T3).

The partitions are placed by query from the die and the partition master
(``flow/chamoli_spb/floorplan.tcl``):

========  ====  ===========  ===================
instance  zone  orientation  origin (um)
========  ====  ===========  ===================
u_part0   0     R0           20, 0
u_part1   1     R0           2075.20, 0
u_part2   2     MX           20, 1855.98
u_part3   3     MX           2075.20, 1855.98
========  ====  ===========  ===================

Rows are kept only in the spine, at least 6 um clear of the partitions' port
edges (y = 1360.80 to 1848.42 um), so the top's cells cannot stand in the channels
or margins, which hold only supply straps.

Pins
~~~~

The partitions block every signal layer beside the spine, so the top's pins
share the spine's height on the west and east edges, on Metal3 and Metal5:

====  ==================================================  =====
edge  ports                                               pins
====  ==================================================  =====
west  clk, test_clk, rst_n, scan_mode, scan_en,           277
      scan_in[7:0], and per plane p: plane_valid[p] with
      plane_word[32p+31:32p] in order
east  per lane l: point_valid[l] with                     204
      point_word[48l+47:48l] in order, scan_out[7:0]
====  ==================================================  =====

Power grid
~~~~~~~~~~

TopMetal2 carries only the supply and runs east to west. TopMetal1 carries
the vertical straps and the top's own signals.

=====================  =========  ========  =============  ==========================
shape                  layer      width um  pitch um       place
=====================  =========  ========  =============  ==========================
rails                  Metal1     0.44      3.78           spine rows
spine straps           TopMetal1  2.2       75.6 a pair    spine only
channel straps         TopMetal1  12        one per rail   centre channel, full height
margin straps          TopMetal1  9         one rail each  VDD west, VSS east
horizontal straps      TopMetal2  10        60 a pair      whole die, over partitions
edge straps            TopMetal2  30        one per rail   north and south edges
=====================  =========  ========  =============  ==========================

A macro grid joins the partitions' TopMetal1 supply pins to every TopMetal2
strap that crosses them. pdngen places a strap centred on its offset and cuts
it where it passes within about 3 um of a partition, so the channel straps
keep 4 um of clearance. The edge straps stand 15 um in from the edge, VSS
outermost in the south and VDD outermost in the north. The two straps of an
edge are 5 um apart, and the inner one 5 um from the first horizontal strap:
the kit's recommended rule TM2.bR wants 5 um beside a TopMetal2 line wider
than 5 um over a run of more than 50 um (``make check-drc-topmetal2``).

The chip feeds each rail at five taps per edge, at x = (i + 0.5) x width / 5.
Each tap is a supply pin on its rail's edge strap, and these pins are the
only ones, so they are also the IR analysis's sources:

====  ========  ==========  ==========
i     x um      north edge  south edge
====  ========  ==========  ==========
0     411.41    VDD         VSS
1     1234.225  VSS         VDD
2     2057.04   VDD         VSS
3     2879.855  VSS         VDD
4     3702.67   VDD         VSS
====  ========  ==========  ==========

The x positions are snapped to the 5 nm grid. The strap centres, and so the
taps, are y = 3179.22 um (north VDD), 3144.22 um (north VSS), 30.00 um (south
VSS) and 65.00 um (south VDD). The north row moves with the north edge when
the die height changes (170.10 um up from top-route-4's die).

Scan
~~~~

Every top flop becomes a scan flop after the floorplan (``scan_replace``).
After global placement, top chain k leaves chain k mod 2 of partition k / 2
and runs through segment k of the top's flops to ``scan_out[k]``. The flops
are cut into eight slices from west to east. The west partitions' chains take
the four western slices, and the east partitions' chains the other four, so a
segment starts near its partition's port segment. No segment ends on the
reset synchronizer's first stage.

Constraints
~~~~~~~~~~~

``constraints/chamoli_spb.func.sdc`` and ``chamoli_spb.shift.sdc`` are
arranged by clock and interface. Budgets count from the mean clock arrival
(``at_mean_arrival``):

=====================  =======================  =======================
ports                  func (clk, 8.3167 ns)    shift (test_clk, 40 ns)
=====================  =======================  =======================
plane_*                3.7 max, 0 min           false path
point_*                3.3 max, 0 min           false path
scan_in*, scan_out*    false path               10 max, 0 min
rst_n                  max delay 8.3167         max delay 40
=====================  =======================  =======================

In each mode the ports of the other mode carry a zero delay and a false path,
because ``scan_en`` deselects every input they reach and nobody reads the
outputs. ``rst_n`` is asynchronous, so it is bounded by ``set_max_delay``
with no hold check. The flow reads the functional SDC with ``scan_en`` left
free (``flow/chamoli_spb/flow.sdc``), so that shift paths see hold repair.

Settings by stage
~~~~~~~~~~~~~~~~~

==========  ==================================================================
stage       settings
==========  ==================================================================
synthesis   ``ABC_AREA = 1``, slow Liberty, partition as its Liberty view (a
            black box from its RTL before the views exist)
floorplan   die from the partition LEF, our tracks, scan flops, partitions,
            rows in the spine only, grid and taps, pins by region
placement   density 0.60, timing and routability driven, scan segments after
            global placement, setup repair after detailed placement with
            rebuffer strings removed, resizing across footprints
clock tree  before the builder, the trunk of the clock plan
            (``clock_trunk.tcl``, a buf_16 every 400 um, double width and
            spacing); the builder then works only below the tap and the
            top's clock gates, with clusters of 8 and buffers every 100 um;
            in our own hook the tap gets a line of buf_2 so the top's
            registers sit at the partition pins' arrival plus the middle of
            the view's insertion, the gates are balanced in their domains,
            the reset synchronizer is clocked 0.5 ns ahead of the registers,
            the SDC is read again, and after a first repair each register
            whose output misses setup and whose input has the time is clocked
            earlier by the miss
routing     Metal2 to TopMetal1, Metal2 derated by 0.3 and the rest by 0.15
            (kept whole up to top-route-4, where at 0.15 the 330 um spine
            overflowed), global route stops after 10 extra
            iterations and leaves the rest to the detailed router; from global
            routing on, each corner's wire capacitance scaled as sign-off
            extracts it (1.12 slow, 0.88 fast), then setup and hold repaired
            again with 0.05 ns margins after slew and capacitance are
            repaired against limits 40% and 25% lower (eighth run on), and
            antennas repaired with a ratio
            margin of 30 (top-route-3); before the global route and after
            its repair, on every net with a partition pin, each partition
            input pin gets a diode of its own just outside the partition and
            each top cell input a diode beside its cell unless one on the net
            stands within 30 um, because the partition's wires and gates
            behind a pin join the top's metal only on the pin's layer
            (``flow/lib/gate_diodes.tcl``, ``runs/antenna_strict.rst``); the flow's antenna loop after the
            detailed route is off, and ``make top-antenna`` repairs what the
            router's check finds, round by round on a copy; top-route-4's
            detailed route was capped at nine iterations on make's command
            line (``DETAILED_ROUTE_END_ITERATION=8``) and its antenna round
            stopped, so that the pass ended with a GDS and a sign-off run;
            from top-route-5 on the detailed route runs to its end
ECO         ``make top-eco`` on the filled and extracted top, four times
            in ``make signoff``, each pass on the last one's extracted
            result. Two repair passes: drivers over their capacitance limit
            upsized and paths under 0.1 ns sized on the extracted SPEF of
            each corner, then the resizer's repair_design and repair_timing,
            earlier launch clocks and hold repair (0.03 ns). Two final
            passes (``TOP_ECO_PASS=final``), which add no fanout buffers:
            the same capacitance and sizing steps, a buf_4 behind each
            weak driver of a long net on paths under 0.1 ns, a clock buffer
            at the far sinks of each clock net over 0.15 ns of slew at slow,
            then hold repair; the second final pass sees the split clock
            nets' wires. In each pass only the changed cells are legalized
            and their nets routed again (the new cells on nets with a
            partition pin with their diodes), then antennas are repaired round by
            round and a diode put beside each gate pin that is left
all         corners slow and fast, 4 threads
==========  ==================================================================

Results
~~~~~~~

==========================  ===============  ==================================
quantity                    target           value (run)
==========================  ===============  ==================================
setup WNS, slow corner      -0.42 ns or      -0.02 ns placed (place-12),
                            better           -0.059 ns after the tree
                                             (top-cts-3), -0.147 ns at global
                                             route (top-grt-4, nominal RC);
                                             +0.058 ns at global route
                                             (top-route-3, sign-off's RC)
cells                       20,000 at most   26,576 at synthesis, 30,549 placed
global-route overflow       none             0 (top-grt-4, top-route-3)
centre channel              40 um at most    36.32 um
hold buffers                under 10%        4.3% of cell area after the tree
==========================  ===============  ==================================

The size is 2.7 times the plan at synthesis. Detailed routing of the top
(top-route-1) reached 0 violations after 32 iterations; the flow's antenna
repair then added 489 diodes, and the second route it started was stopped at
21,810 violations after its first iteration. Top-route-3 rebuilt the top
with sign-off's wire capacitance at each corner from global routing on:
+0.058 ns setup and +0.050 ns hold there, no overflow, no antenna violation.
Its detailed route had not converged when the pass ended (119 violations
after iteration 12). Top-route-4, on the die of the outline at freeze, was
routed with its detailed route capped at nine iterations: 455 violations
in the spine, 212 antenna nets, setup -1.463 ns at sign-off on the routed
top (``runs/chamoli_spb_route.rst``, ``runs/chamoli_spb_signoff.rst``).
Top-route-5, with the spine at 500 um, routed to 0 violations in 12
iterations (49 minutes at 10 threads); extracted, it read setup -0.870 ns
and hold -0.206 ns before any ECO, and its ECO's estimate was -0.039 ns and
+0.030 ns before its route. ``make signoff`` rebuilt it from the committed
files with the same figures. The ECO then runs five times on the routed top, each pass on the last
one's extracted result: two repair passes, two final passes and the clock
pin pass (``runs/chamoli_spb_signoff.rst``, ``runs/make_signoff.rst``). The
final passes buffer weak drivers of long spine nets (nand4_1 and nand3_1,
which the kit has in no larger size), upsize overloaded buffers and split
clock leaf nets whose far sinks break the slew limit. The clock pin pass
drives each partition's ``clk`` pin from an ``sg13g2_buf_2`` beside its
root gate, at the edge that the partition's views assume, cuts the
``buf_16`` stages of the top's tree ahead of its leaf gates that drive a
single buffer to ``buf_8``, and repairs the ``point_*`` ports' hold against
flat timing's reference. The final database, base-eco5, ends SIGNOFF PASS
with 30 checks passed under ``--record``: setup +0.068 ns at slow, hold
+0.031 ns at fast, clock slew 106.0 ps at typical, routing, antennas, DRC
and LVS clean, IR VDD 1.03% and VSS 1.04% against 1.3%, power 244.5 mW.

Partition results
-----------------

The runs are listed in ``runs/runs.csv``, with a record of each one that
decided something. The signed-off partition (route-6-eco2: route-6 on the
outline at freeze, RTL of 9e57ad3, window depth 6, flow of commit 1d640b9,
then the timing ECO of commit 04ee0cb) gives, at sign-off (SIGNOFF PASS):

=====================================  ====================================
figure                                 value
=====================================  ====================================
cells at synthesis (ABC buffers in)    49,465
placed instances                       52,195
standard cell area, routed             0.823 mm2 (hold buffers 2.6%)
utilization of the core                52.5%
scan flops                             5,336
scan chains                            2,668 flops each, both flushed
setup WNS at slow                      +0.115 ns (route-6: -0.568 ns)
hold WNS at fast                       +0.038 ns
insertion, skew at slow                3.50 ns, 1.02 ns (own check)
SRAM clock lead at slow                +0.015 to +0.241 ns
detailed route                         0 violations, 0 antenna nets
DRC, LVS                               0 markers (main rules), clean
power, IR                              40.44 mW, 0.059%
=====================================  ====================================

``make spb_partition-final-views`` writes the abstract and one timing view
per corner, each in its own session, from the routed database with its
extracted SPEF and propagated clocks.
