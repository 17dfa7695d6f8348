Chamoli-SPB integration notes
=============================

Chamoli-SPB is handed over as one hard block, ``chamoli_spb``, of 4114.08 x
3209.22 um (13.20 mm2). It holds its four partitions (``u_part0`` to
``u_part3``) and their sixteen SRAMs. Hits enter on the west edge, space
points leave on the east edge, and the chip grid feeds the block at five
TopMetal2 taps per rail on the north and south edges. What the ports do is
given in the specification and in the interface note. These notes add what
the chip needs to place, clock, power and test the block.

Every figure below was read on the final databases of the tenth ``make
signoff`` run (recipe of commit 49c805b), the top ``base-eco5`` with the
partition ``base-eco`` inside it. Both levels end SIGNOFF PASS on them,
the top once the run's figures were recorded in ``runs/signoff.csv``
(``runs/make_signoff.rst``, tenth run). The block is still short of some
targets that sign-off does not judge, and these are listed under Open
items.

Figures marked *measured* were read for these notes by ``make
integration-figures`` (``flow/handoff/integration/``). It reads the final
database in OpenROAD, with two threads, for the pins, taps and port antenna
state. It then runs one OpenSTA session per mode and corner on the same
database with its extracted SPEF of that corner, the partition's timing
view and the committed SDC. Each session fails if a loaded driver has no
parasitics. Its mean clock arrivals and port slacks equal those that the
sign-off run reports, to the picosecond.

Views
-----

``make views`` builds the hand-off views of both levels from their final
databases into ``build/handoff/``: GDS, LEF, Liberty and SPEF per corner,
netlists, and SDC per mode. The table gives the corner or mode that each
view serves.

===================  ===================================  ================================
view                 corner or mode                       used for
===================  ===================================  ================================
Liberty, slow        slow_1p08V_125C (SRAMs the same)     setup, and the insertion figures
Liberty, typical     typ_1p20V_25C                        power, clock slew
Liberty, fast        fast_1p32V_m40C (SRAMs               hold
                     fast_1p32V_m55C)
SPEF, per corner     wire capacitance 1.12 (slow), 1.00   the same corner's timing
                     (typical) and 0.88 (fast) times
                     nominal, as sign-off extracts it
LEF                  every corner                         placement and chip routing
GDS                  every corner                         the chip's stream-out, DRC, LVS
netlist              every corner                         chip LVS and gate-level simulation
SDC                  func (clk) and shift (test_clk)      both modes, see Port timing
===================  ===================================  ================================

The SRAM kit has no -40 C view, so its -55 C view is used at the fast corner
with the cells' -40 C view.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` in
the top's Liberty views give the earliest and latest rising clock arrival at
the block's sinks. They read 4.539 and 5.587 ns at slow, 2.882 and 3.583 ns
at typical, and 1.965 and 2.490 ns at fast (``runs/handoff.rst``). The views
are written without the SDC's driving cell on ``clk``, and at a partition
pin they add the partition view's own arcs. The flat arrivals under Clocks
are taken with the driving cell and read 0.21 to 0.22 ns later at slow.

Pins
----

All 481 signal pins stand on the west and east edges, within the height of
the spine between the partition rows, because the partitions block every
signal layer beside it. Every pin is 0.72 x 0.20 um on Metal3 or Metal5 at
the die edge. Within a plane or lane group the pins are 0.84 um apart, and
two groups on different layers can share one range of y. The north and
south edges carry only the supply taps (see Power).

The table is *measured* from the database (``pins.tcl``). Positions are the
pin centres in y, from the die's south-west corner.

=================================  ====  =====  ======  ====  =======================
port or bus                        dir   edge   layer   pins  y range (um)
=================================  ====  =====  ======  ====  =======================
``scan_in[7:0]``                   in    west   Metal3  8     1359.54 to 1849.26
``rst_n``                          in    west   Metal3  1     1514.10
``scan_mode``                      in    west   Metal3  1     1514.94
plane 1                            in    west   Metal5  33    1515.78 to 1542.66
plane 2                            in    west   Metal3  33    1515.78 to 1542.66
plane 0                            in    west   Metal3  33    1543.50 to 1570.38
plane 3                            in    west   Metal5  33    1543.50 to 1570.38
plane 4                            in    west   Metal3  33    1571.22 to 1598.10
plane 6                            in    west   Metal3  33    1598.94 to 1625.82
``clk``                            in    west   Metal3  1     1626.66
``test_clk``                       in    west   Metal3  1     1627.50
plane 7                            in    west   Metal5  33    1626.66 to 1653.54
plane 5                            in    west   Metal5  33    1654.38 to 1681.26
``scan_en``                        in    west   Metal3  1     1845.90
``scan_out[7:0]``                  out   east   Metal3  8     1359.54 to 1849.26
lane 0                             out   east   Metal3  49    1609.86 to 1650.18
lane 1                             out   east   Metal5  49    1609.86 to 1650.18
lane 2                             out   east   Metal3  49    1651.02 to 1691.34
lane 3                             out   east   Metal5  49    1651.02 to 1691.34
=================================  ====  =====  ======  ====  =======================

Plane p is ``plane_valid[p]`` with ``plane_word[32p+31:32p]``, and lane l is
``point_valid[l]`` with ``point_word[48l+47:48l]``. The pin placer keeps
each group together and in bit order, but the groups are not in plane order
along the edge.

Every output is driven by a buffer (196 by ``sg13g2_buf_1``, 4 by
``sg13g2_buf_8``), except ``point_word[6]``, ``[54]``, ``[102]`` and
``[150]``. These four are tied low (``sg13g2_tielo``), because bit 6 of a
lane is the top bit of a quality that never exceeds 45.

Clocks
------

``clk`` runs at 120.24 MHz (8.3167 ns) and ``test_clk`` at 25 MHz (40 ns).
Both enter on the west edge and meet at the root mux
(``u_clock_root.u_root_mux``), which passes ``test_clk`` while
``scan_mode`` is 1. The top's tree feeds its own 4,634 registers and four
root gates (``sg13g2_slgcp_1``), one per partition. Each root gate drives an
``sg13g2_buf_2`` placed beside it, and that buffer alone drives the
partition's ``clk`` pin, so that the pin sees an edge close to the one that
the partition's timing views are written for (0.12 to 0.16 ns at slow).
Each partition has its own tree behind its ``clk`` pin. The uncertainty is
0.25 ns for setup and 0.05 ns for hold, with 5% derates on cells and wires
in both directions.

The arrival at a register is the mean of its early and late arrival from
the ``clk`` pin, which takes out the derates. The top's registers and the
partitions' ``clk`` pins are *measured* (``timing.tcl``, func mode). The
partitions' registers are read flat, with both levels' netlists and SPEFs,
by ``make check-clock`` in the same ``make signoff`` run.

==========================================  ==============  ==============  ==============
arrival from the ``clk`` pin (ns)           slow            typical         fast
==========================================  ==============  ==============  ==============
top registers, min / mean / max             4.763 / 5.117   3.004 / 3.215   2.029 / 2.166
                                            / 5.784         / 3.669         / 2.497
partition ``clk`` pins                      1.937 to 1.990  1.229 to 1.259  0.827 to 0.843
partition tree in its view (min to max)     3.060 to 3.818  1.956 to 2.441  1.348 to 1.707
partition registers, flat                   4.991 to 5.792  3.185 to 3.691  2.177 to 2.547
all sinks flat, min to max                  4.763 to 5.792  3.004 to 3.691  2.029 to 2.547
skew over all sinks, flat                   1.030           0.687           0.518
==========================================  ==============  ==============  ==============

The specification allows 5.1 ns of insertion delay and 0.7 ns of skew. At
slow the block reads 5.79 ns and 1.03 ns. Typical and fast pass both. At
slow the latest sink is a register of ``u_part1`` behind the partition's own
tree (``u_reader.release_delay[3]``), and the earliest a register of the
top (``u_filter0.filter_plane[0].word[9]``). The partition pins' arrival
plus the view's tree gives 4.996 to 5.807 ns at slow, 0.005 to 0.015 ns
above the flat figures, so a chip that times the block through the views
sees a little more insertion than the netlists have. In shift mode
every arrival from ``test_clk`` is about 0.18 ns later than from ``clk`` at
slow (top registers 4.947 to 5.968 ns).

At fast the SRAM clocks of ``u_sram_h01`` and ``u_sram_h23`` in every
partition arrive 0.014 to 0.049 ns after their capture registers, outside
the window of 0 to 0.5 ns ahead that the partition keeps for them. At slow
and typical all sixteen SRAM clocks are inside it.

The chip's registers that talk to the block must be clocked at about the
block's mean arrival, because the port budgets below count from it. At
slow that is 5.12 ns after the edge at our ``clk`` pin.

Port timing
-----------

Every port budget counts from the mean clock arrival at the top's registers.
The SDC takes it as ``-reference_pin`` of the register nearest the mean at
every corner (``at_mean_arrival clk``). The budgets are those of the
specification's limits.

========================  =====  ======  ===========  ===========  ================
ports                     mode   kind    max (ns)     min (ns)     clock
========================  =====  ======  ===========  ===========  ================
``plane_*``               func   input   3.7          0            ``clk``
``point_*``               func   output  3.3          0            ``clk``
``scan_in*``              shift  input   10           0            ``test_clk``
``scan_out*``             shift  output  10           0            ``test_clk``
========================  =====  ======  ===========  ===========  ================

Each input is assumed to be driven by ``sg13g2_buf_4``, and each output to
see 20 fF. For an input the chip's path from its launching register to our
pin must take at most the maximum and at least the minimum. For an output
the chip's path from our pin to its capturing register, its setup
included, must fit in the maximum, and that path less its hold time must be
at least the minimum. The ports of the other mode are not timed (false
paths), and ``rst_n`` has a bound of its own (see Reset).

The reference, *measured* per corner:

=======  =========  ===========================================================
corner   mean (ns)  reference pin
=======  =========  ===========================================================
slow     5.117      ``u_dedupe.group_entry[15].word[46]$_DFF_PN0_/CLK``
typical  3.215      ``u_dedupe.group_entry[15].word[46]$_DFF_PN0_/CLK``
fast     2.166      ``u_filter3.filter_plane[5].word[13]$_DFF_PN0_/CLK``
=======  =========  ===========================================================

In shift mode the mean arrival of ``test_clk`` is 5.301, 3.353 and 2.262 ns.

The block meets every budget. The table gives the worst slack of each group
and, as seen from our clock pin, the window in which an input must be
stable around the edge that captures it, or in which an output changes
after the edge that launches it. The windows include the uncertainty and
the derates (*measured*, ``timing.tcl``).

=============  =======  ==========  =========  ==========================
ports          corner   setup (ns)  hold (ns)  window after the edge (ns)
=============  =======  ==========  =========  ==========================
``plane_*``    slow     1.476       0.311      stable 2.235 to 4.548
``plane_*``    typical  2.618       0.135      stable 1.380 to 2.916
``plane_*``    fast     3.257       0.041      stable 0.917 to 2.015
``point_*``    slow     3.144       0.515      changes 5.424 to 6.998
``point_*``    typical  3.785       0.290      changes 3.391 to 4.360
``point_*``    fast     4.146       0.165      changes 2.272 to 2.897
``scan_in*``   slow     25.891      1.123      stable 1.460 to 3.910
``scan_in*``   typical  27.200      0.588      stable 0.724 to 2.595
``scan_in*``   fast     27.970      0.315      stable 0.347 to 1.833
``scan_out*``  slow     27.661      0.980      changes 6.064 to 7.658
``scan_out*``  typical  28.487      0.554      changes 3.787 to 4.787
``scan_out*``  fast     28.955      0.328      changes 2.525 to 3.172
=============  =======  ==========  =========  ==========================

The top's sign-off reads the same figures (for example 3.1438 ns output
setup at slow, 0.16528 ns output hold at fast and 25.891 ns on
``scan_in[6]``).

Reset
-----

``rst_n`` is active low on the west edge. It is asserted asynchronously and
released through a two-flop synchronizer on the root clock
(``u_clock_root.u_reset_sync``). The internal reset ends just after the
second rising edge of ``clk`` at which ``rst_n`` is high, and the next cycle
is k0, the first in which a plane word can be accepted (specification,
Crossing timer). ``clk`` must run for the block to leave reset.

* The path from ``rst_n`` to the synchronizer is bounded by one period
  (8.3167 ns in func, 40 ns in shift) and has no hold check.
* Sign-off's recovery and removal checks on the synchronized reset pass,
  with 4.440 ns of recovery slack at slow and 0.295 ns of removal slack at
  fast.
* While ``rst_n`` is low, ``point_valid`` and ``point_word`` are 0 from the
  moment it falls, without waiting for an edge. ``scan_out`` holds the reset
  value of the last flop of its chain. The four-state simulation of the
  final netlists finds every output known, and the lanes idle, in 16 cycles
  of reset and the 200 cycles after it (``make sim-checks``).
* No plane word presented before k0 is accepted or counted.
* With ``scan_mode`` at 1 the synchronizer is bypassed and every flop takes
  its reset straight from ``rst_n``.
* ``rst_n`` must stay low for at least one ``clk`` period.

Scan
----

The block has eight chains, shifted on ``test_clk`` at 25 MHz. Chain k
enters at ``scan_in[k]``, runs through chain k mod 2 of partition k / 2
(2,668 flops), then through segment k of the top's flops, and leaves at
``scan_out[k]``. The final netlists give chains of 3,248 flops (chain 7:
3,242), each flushed in simulation (``make sim-checks``).

=====  ===========  ===============  ==============  =====
chain  partition    partition chain  top segment     flops
=====  ===========  ===============  ==============  =====
0, 1   ``u_part0``  0, 1             k, 580 flops    3,248
2, 3   ``u_part1``  0, 1             k, 580 flops    3,248
4, 5   ``u_part2``  0, 1             k, 580 flops    3,248
6      ``u_part3``  0                6, 580 flops    3,248
7      ``u_part3``  1                7, 574 flops    3,242
=====  ===========  ===============  ==============  =====

The test sequence is:

* hold ``rst_n`` high through shift and capture, because with ``scan_mode``
  at 1 it resets every flop directly;
* set ``scan_mode`` to 1, which selects ``test_clk`` at the root mux;
* set ``scan_en`` to 1, which shifts the chains and forces every clock gate
  on, and shift 3,248 cycles of ``test_clk``;
* set ``scan_en`` to 0 for the capture cycles, then to 1 for the unload.

In operation ``scan_mode`` and ``scan_en`` must be tied to 0. The scan inputs
are then ignored and the scan outputs carry functional data that nothing
should use. We sign off two modes, func and shift. A capture cycle under
``test_clk`` with ``scan_en`` at 0 is not a mode of its own in our sign-off.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V, timed from 1.08 V to
1.32 V. The chip feeds each rail at five TopMetal2 taps at x = (i + 0.5) x
width / 5, snapped to the 5 nm grid. Each tap is a 30 x 30 um pin on the
rail's edge strap, a 30 um TopMetal2 strap along the whole edge
(``flow/chamoli_spb/pdn.tcl`` and ``taps.tcl``). The tap centres are
*measured* from the database:

====  ==========  =======================  =======================
i     x (um)      north edge               south edge
====  ==========  =======================  =======================
0     411.41      VDD, y = 3179.22         VSS, y = 30.00
1     1234.225    VSS, y = 3144.22         VDD, y = 65.00
2     2057.04     VDD, y = 3179.22         VSS, y = 30.00
3     2879.855    VSS, y = 3144.22         VDD, y = 65.00
4     3702.67     VDD, y = 3179.22         VSS, y = 30.00
====  ==========  =======================  =======================

VDD's edge strap is the outer one in the north (y = 3164.22 to
3194.22 um) and VSS's in the south (y = 15 to 45 um). The inner straps lie
5 um inside them, VSS in the north (y = 3129.22 to 3159.22 um) and VDD in
the south (y = 50 to 80 um). Each strap runs unbroken across the whole
width, so a chip strap on TopMetal2 reaches only the outer rail's taps from
outside the block. The inner taps lie behind the other rail's strap on the
same layer, and the chip plan must say how they are fed. Until then, note
that our IR figures assume all ten taps.

The top keeps TopMetal2 for its grid. Besides the edge straps, 10 um straps
of both rails run east to west over the whole die at 60 um a pair and join
the partitions' TopMetal1 supply pins. TopMetal2 shapes cover 17.4% of the
die for each rail, from x = 0 to 4114.08 um (*measured*). Signals of the top
use Metal2 to TopMetal1 and the partitions use Metal1 to Metal5, so the chip
can route nothing across the block on any layer.

Inside the block, standard-cell rows exist only in the spine (y = 1360.80 to
1848.42 um). The 20 um margins on the west and east edges and the 36.32 um
centre channel hold only supply straps. The partitions stand flush with the
north and south die edges, with SRAMs in their outer corners, so block
content reaches every edge of the die. The block's DRC was run on the block
alone, and no spacing to chip content outside it has been checked.

IR drop is judged from the ten taps as ideal sources, so the chip grid's own
drop up to the taps adds to ours. Sign-off's ir check times the top with the
partitions as their views at the workload's 244.5 mW (typical), against the
top's share of the budget. The flat check (``make ir-flat``) adds each
partition's own worst drop, with the partition fed at its TopMetal1 pins, to
the top's drop at that partition's pins. It runs at 1.25 times full load
(331.3 mW) against the whole 2%.

==============================  =========  =========  ===========
analysis                        VDD        VSS        limit
==============================  =========  =========  ===========
sign-off ir                     1.03%      1.04%      1.3%
flat (``make ir-flat``)         1.36%      1.37%      2%
==============================  =========  =========  ===========

The worst points lie at the ends of the spine, farthest from the taps, near
the east end for VDD and near the west end for VSS. At 244.5 mW the block
draws about 204 mA per rail, and at 331.3 mW about 276 mA. The split between
the taps is not reported.

The power reports (``make power-reports``) give each workload's power at
the typical corner and its IR drop in one flat network, the top's grid with
the partitions' grids and cells inside it, fed only at the ten taps. Every
cell draws its own power from the flat power session of its workload. The
ratios count standard cells only, against 40% at quarter load and 15% at
idle. At full load the block draws 221.34 mW at the slow corner.

=======================  =========  ===============  ==========  ========  ========
workload                 block, mW  standard cells,  of full     VDD drop  VSS drop
                                    mW               load
=======================  =========  ===============  ==========  ========  ========
full load                267.32     229.61           100%        1.09%     1.11%
quarter load             98.59      95.65            41.66%      0.48%     0.46%
idle                     12.85      12.85            5.60%       0.24%     0.25%
1.25 x full load         334.15                                  1.36%     1.38%
=======================  =========  ===============  ==========  ========  ========

Antennas
--------

Sign-off's antenna check passes on the top with 0 nets over a rule. It sees
the gates behind the partitions' input pins through the antenna areas on
the partition's abstract, where each of the 316 input pins of a partition
carries the diffusion area of a diode on its net inside the partition. At
the top, 1,260 of the 1,264 partition input nets have a diode as well
(*measured*). The kit's strict antenna deck, run on the top's GDS with the
partitions merged (``make check-antenna-strict``), finds 8 items (Ant.b, 2
on each of Metal4 to TopMetal2). All of them lie on one top flop,
``u_filter3.filter_plane[7].word[6]`` (``sg13g2_sdfrbpq_1``), at a ratio of
200.4.

At the block's own pins the state is *measured* from the database:

* 45 of the 277 input ports have a diode on their net inside the block
  (``scan_mode``, ``scan_in[5]`` and 43 bits of ``plane_word``);
* the other 232 drive a gate with no diode on the net, 215 of them a hold
  delay cell (``sg13g2_dlygate4sd3_1``) and the rest buffers
  (``sg13g2_buf_1`` 9, ``buf_2`` 2, ``buf_8`` 4, ``buf_16`` 1, and one port
  both a ``buf_16`` and a ``buf_2``);
* the outputs are driven by buffers or tie cells, whose drains discharge
  the chip's wire.

The chip's antenna check must therefore count the gate behind each of our
input pins on the wire that the chip routes to it. Where the chip's wire
breaks a rule, it needs a diode on its own side of the pin.

Open items
----------

These miss a target on the final databases.

* Flat insertion delay (5.79 ns) and skew (1.03 ns) at slow against 5.1 and
  0.7 ns, and the eight SRAM clocks of ``u_sram_h01`` and ``u_sram_h23``
  0.014 to 0.049 ns behind their capture registers at fast.
* The partition's own skew, 0.739 ns at slow against 0.7 ns, from the clock
  of ``u_sram_h23`` (3.068 ns) to ``u_reader.release_delay[3]`` (3.807 ns).
  Typical (0.470 ns) and fast (0.350 ns) pass. These figures were read by
  ``make check-clock-partition`` on the same partition database, which the
  ninth ``make signoff`` run built and the tenth kept.
* The partition's timing views against flat timing at its pins. The slow
  view is 0.027 ns optimistic at ``u_part2/cfg_flush`` and the fast view
  0.020 ns at ``u_part0/stat_band``, which the check counts as over its
  0.020 ns limit. At slow the views' input checks are interpolated over too
  few input transitions, which reads them up to 0.022 ns low at the 0.2 to
  0.3 ns edges of the top's drivers. Flat timing itself passes (setup
  +0.054 ns at slow, hold +0.031 ns at fast).
* Strict antennas, 8 items on one top flop.
* Feeding the inner supply taps, as noted under Power.
* At quarter load the partition alone draws 46.6% of its full-load
  standard-cell power and the whole block 41.7% (``make power-ratio``),
  against 40%.
