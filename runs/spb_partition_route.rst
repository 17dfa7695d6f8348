Partition, clock tree and routing
=================================

All runs start from the placement of place-7 (RTL of b9c6b52, 49,465 cells at
synthesis) and go through the flow's clock tree, global route, detailed route
and finish stages. Timing in the flow is read with the slow and fast corners
loaded, placement or global-route parasitics, 5% derates and 0.25 ns of setup
uncertainty.

Run route-1: the stock tree
---------------------------

The first pass used the tree as the flow builds it and our repair after it.

.. code-block:: text

   after the tree and repair    setup -0.254 ns   5 endpoints   u_reader.g_sram[2].u_address_gate.u_cell/GATE
   global route                 overflow 0, setup -0.279 ns, hold -0.009 ns after repair
   detailed route               0 violations after 9 iterations and the antenna round

It reached GDS, and a sign-off run on it (stopped before drc and the project
checks) passed lock, design, size, equiv, grid, placement, crossings, antenna,
bench, coverage, power, lvs, routing, parasitics, corners, ir, macros,
exceptions, constrained and sdc, and failed these:

.. code-block:: text

   structure   4 constant outputs and 16 unread inputs not listed under [[allow]]
   electrical  slew: 21 pins over, worst u_reader.g_sram[2].u_address_gate.u_cell/GATE 3.009 ns (at most 2.507)
   slack       recovery -0.276 ns, rst_n to u_reader.g_sram[2].address[6]/RESET_B
               setup -1.140 ns, u_reader.port_crossing[6] to u_reader.g_sram[2].u_address_gate.u_cell/GATE
               hold -0.187 ns, g_queue[2].u_queue.write_data[0] to u_sram_u.u_macro/A_DIN[0]
   clocks      port_skew 0.523 ns (at most 0.5)

The flat clock check (``make check-clock-partition``) showed the cause of most
of these. The tree builder balanced the SRAM clock pins and the clock gates
against the gated register branches with strings of up to 22 delay buffers,
which put every SRAM clock 0.3 to 0.4 ns after its capture flops at the slow
corner (the plan wants 0 to 0.5 ns ahead) and the clock gates early, so that
their enables lose the tree's latency. The reset from ``rst_n`` ran through
strings of ``sg13g2_buf_1`` and a hold buffer, 4.9 ns to the last flop, which
the partition met only on its own budget and which gave the top -4.08 ns at
the partitions' ``rst_n`` pins.

The structure items are real and need no change: bit 47 and bit 6 of each
lane are always 0 (the point kind 01 and a quality of at most 45), and bits
31:30 of each plane word are the kind, which the top's filters have already
settled. Both are now listed under ``[[allow]]`` with that reason.

Run route-2: useful skew
------------------------

``flow/spb_partition/useful_skew.tcl`` runs after the first repair in the
clock tree hook. Each clock gate that still misses its enable check moves to
the net of its own domain whose arrival is later by the miss and 0.1 ns, and
each SRAM moves both clock pins to the ungated net whose arrival is 0.25 ns
ahead of the mean of its capture flops. A domain is every net that the pin's
present root reaches through buffers alone, so no sink changes its gating.
The run was stopped in detailed routing when the reset problem above was
found, and route-3 replaced it.

Run route-3: reset tree and useful skew (the signed-off partition)
------------------------------------------------------------------

The clock tree hook now first rebuilds the reset with
``flow/lib/reset_tree.tcl`` (the same tree as at the top), then repairs, moves
clocks and repairs again.

.. code-block:: text

   reset tree on net1325: 5769 sinks, 827 buffers in 4 levels (939 placement buffers removed)
   u_reader.g_sram[0].u_address_gate.u_cell: enable slack -0.186 ns, clock 2.589 ns moved to ... at 2.871 ns
   u_reader.g_sram[2].u_address_gate.u_cell: enable slack -0.288 ns, clock 2.547 ns moved to ... at 2.943 ns
   u_sram_h23.u_macro: clock 3.432 ns, capture flops 3.069 ns, moved to delaynet_37_clk at 2.834 ns
   u_sram_u.u_macro: clock 3.443 ns, capture flops 3.137 ns, moved to delaynet_258_clk at 2.934 ns
   u_sram_v.u_macro: clock 3.417 ns, capture flops 3.130 ns, moved to delaynet_97_clk at 2.990 ns
   clock buffers left without loads and removed: 27
   after the second repair      setup +0.002 ns, hold +0.050 ns (810 hold buffers, most on the faster reset)
   global route                 overflow 0, setup -0.292 ns (2 endpoints), hold -0.009 ns
   detailed route               0 violations after 8 iterations and the antenna round (1 h 24 min at 8 threads)

The partition's view now gives ``rst_n`` a setup arc of 2.57 ns at the slow
corner, against 5.43 ns with the placement's strings.

=====================  ==========  =============  ==========
stage                  route-1     route-3        unit
=====================  ==========  =============  ==========
setup after the tree   -0.254      +0.002         ns
setup, global route    -0.279      -0.292         ns
hold, global route     -0.009      -0.009         ns
SRAM clock lead        -0.3..-0.4  +0.21..+0.29   ns
rst_n setup arc        5.43        2.57           ns
DRC after routing      0           0
=====================  ==========  =============  ==========

Route-3 is the partition of this submission. Its full sign-off run is in
``spb_partition_signoff.rst``.

Outline at RTL freeze
---------------------

``flow/lib/outline.tcl`` on the routed database of route-3:

.. code-block:: text

   cells 808411 um2, macros 602601 um2, core at 52% 2713484 um2
   derived core 4206 sites x 356 rows, die 2018.88 x 1353.24 um
   present die 2048.64 x 1364.58 um, utilization of its core 50.8%

The outline derived at freeze is 1.5% narrower and three rows lower than the
one the partition was built on. Moving both levels to it needs the whole
partition and top flow again, which did not fit this pass, so it stays open
(``signoff/pending``, ``partition_outline``).

Not run
-------

A timing ECO on the routed database. A first script (repair against
extracted parasitics, then incremental global and detailed routing) stopped
in the incremental global route with congestion, and was taken out.
