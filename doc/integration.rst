Chamoli-SPB integration notes
=============================

Chamoli-SPB is handed over as one hard block, ``chamoli_spb``, with its four
partitions (``spb_partition``) and their sixteen SRAMs placed inside it. Hits
enter on the west edge and space points leave on the east edge. The chip grid
feeds the block at taps on its north and south edges. What the ports do is
given in the specification and in the interface note, and these notes add what
the chip needs to place, clock, power, test and configure the block.

Views
-----

make builds every view from a clean checkout and the installed tools. The
target LEVEL-views writes the views of a level to build/LEVEL/views/. The
partition's views are inputs of the top run, so the chip needs only those of
``chamoli_spb``. The SDC files are kept in the repository under constraints/,
one per level and mode.

The Makefile has this target for the partition so far, where it writes the
LEF and Liberty of the placed partition for the top's placement. The top's
target, and the GDS, netlist and SPEF of both levels, follow routing and are
planned.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Contents
   * - GDS
     - chamoli_spb.gds
     - full layout, with the partitions and SRAMs merged in
   * - LEF
     - chamoli_spb.lef
     - abstract with signal pins, supply pins at the taps and obstructions
   * - Liberty
     - chamoli_spb_slow.lib, chamoli_spb_typ.lib, chamoli_spb_fast.lib
     - timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - netlist
     - chamoli_spb.v and spb_partition.v
     - final netlists with scan, the top instantiating the partition four
       times
   * - SPEF
     - chamoli_spb_CORNER.spef and spb_partition_CORNER.spef
     - extracted parasitics for each corner, the partition's to be read once
       for each instance in a flat run
   * - SDC
     - constraints/chamoli_spb.func.sdc and constraints/chamoli_spb.shift.sdc
     - the functional and the shift mode

Each corner's Liberty is written in a session with only that corner loaded.
With several corners loaded, every view gets the slow clock-to-output, which
hides hold problems at the chip. The Liberty views model only the paths from
and to the block's pins, and the paths inside are closed by our own flat
timing run.

Note that the SRAM's fast view is characterized at -55 C, and it is used with
the cells' -40 C view at the fast corner.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Requirement
   * - clk
     - 120.24 MHz (8.3167 ns), entering on the west edge. The insertion delay
       from the pin to every register and SRAM clock pin is at most 5.1 ns at
       every corner, to match the track fitter's clock arrival, and the skew
       over the same pins is at most 0.7 ns.
   * - test_clk
     - 25 MHz (40 ns) scan shift clock on the west edge. The chip must
       provide it for scan test, and it is ignored while ``scan_mode`` is 0.
   * - scan_mode
     - Tied to 0 in operation. At 1 it selects ``test_clk`` at the root mux
       and takes every flop's reset straight from ``rst_n``.
   * - scan_en
     - Tied to 0 in operation. At 1 it shifts the chains and forces every
       clock gate on.
   * - rst_n
     - Active low, asserted asynchronously. The block releases it through its
       own two-flop synchronizer on ``clk``, so the chip may drive it from any
       source, but ``clk`` must run for the block to leave reset. The path
       from the pin to the synchronizer is bounded to one period.

The first plane word that is accepted after reset, and the first release,
are given under Reset in the interface note.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal, and is timed
from 1.08 V to 1.32 V. The top keeps TopMetal2 for its grid and routes signals
up to TopMetal1, so no chip signal may cross the block.

The chip feeds each rail at five TopMetal2 taps. Each of the north and south
edges carries five taps at x = (i + 0.5) x W / 5, where W is the die width,
and the rails alternate along the edge. The north row stands at the north
edge, so it moves with the die height: on the 4114.08 x 3209.22 um die the
tap centres are y = 3179.22 um (VDD) and 3145.22 um (VSS) in the north and
y = 30.00 um (VSS) and 64.00 um (VDD) in the south, and each tap is 30 um
square (doc/physical.rst).

========  ===========  =========
edge      i            rail
========  ===========  =========
north     0, 2, 4      VDD
north     1, 3         VSS
south     0, 2, 4      VSS
south     1, 3         VDD
========  ===========  =========

These ten taps are the only sources in our IR analysis. The drop we report
counts from the taps, so the chip grid's own drop up to them comes on top of
it.

Pins
----

The signal pins sit within the spine's height on the west and east edges,
because the partitions block every signal layer beside the spine. They use
the horizontal layers Metal3 and Metal5.

========  ==================================================================
edge      pins
========  ==================================================================
west      ``plane_valid`` and ``plane_word`` grouped by plane in plane order,
          ``clk``, ``test_clk``, ``rst_n``, ``scan_mode``, ``scan_en``,
          ``scan_in``
east      ``point_valid`` and ``point_word`` grouped by lane in lane order,
          ``scan_out``
north     supply taps only
south     supply taps only
========  ==================================================================

Port budgets
------------

Each budget counts from the mean clock arrival at the block's port registers.
The chip's path from its launching register to our pin must fit in the input
delay, and its path from our pin to its capturing register must fit in the
output delay. The budgets assume an ``sg13g2_buf_4`` driving each input and
20 fF on each output.

==================  =====  ======  ==========  ==========
ports               mode   kind    max (ns)    min (ns)
==================  =====  ======  ==========  ==========
``plane_*``         func   input   3.7         0
``point_*``         func   output  3.3         0
``scan_in*``        shift  input   10          0
``scan_out*``       shift  output  10          0
==================  =====  ======  ==========  ==========

Scan
----

The block has eight scan chains, shifted at 25 MHz on ``test_clk`` with
``scan_mode`` and ``scan_en`` at 1. Chain k enters at ``scan_in[k]``, runs
through chain k mod 2 of partition floor(k/2), then through segment k of the
top's own flops, and leaves at ``scan_out[k]``.

=====  ===========  ===============
chain  partition    partition chain
=====  ===========  ===============
0, 1   ``u_part0``  0, 1
2, 3   ``u_part1``  0, 1
4, 5   ``u_part2``  0, 1
6, 7   ``u_part3``  0, 1
=====  ===========  ===============

Hold ``rst_n`` high during shift and capture, because with ``scan_mode`` at 1
it resets every flop directly. We time two modes, func and shift. A capture
cycle with ``scan_en`` at 0 under ``test_clk`` is not a mode of its own in our
sign-off. The chain lengths are recorded in runs/ once the chains are
stitched.

Configuration after reset
-------------------------

The registers come out of reset with the values listed in the specification,
and the block runs at those values without any write. The chip configures the
block through configuration words on any plane stream, and nothing can be read
back except the status counters.

* Send the sync that aligns the crossing counter to the links' crossing
  numbers. When ``release_delay`` must change too, write it in the same cycle
  on another plane, so that both start a single flush.
* Write ``half_width``, ``tolerance``, ``merge_radial`` and ``merge_x`` at any
  time. They need no flush and apply from the next release.
* Avoid a sync or a ``release_delay`` write during data taking. Each one
  starts a flush, even when the value is unchanged, and hits are dropped
  while it lasts.
* Send one status request at a time and wait for its word on the lanes
  before the next. A request sent while another is pending replaces it.

Status words share the point lanes and are told apart by their kind field,
so the track fitter must drop them or pass them on.

Figures still open
------------------

The die area, the measured insertion delay and skew, the release latency
measured by the bench, the power of each workload and the IR drop are not yet
known. They will be recorded in the README's table of targets against
measured results, and each run that produces one is recorded in runs/. The
block's outline follows the partition outline, which is fixed at RTL freeze,
and its derivation is in the physical design note (doc/physical.rst).
