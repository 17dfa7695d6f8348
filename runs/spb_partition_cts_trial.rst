Partition, clock tree trial
===========================

We ran the clock tree step once on the place-3-repair database, to try the
clock hook (the SDC read again on the built tree, then timing repair and
detailed placement) and to see where the stock tree puts the SRAM clock
pins. Timing is read at the slow corner for setup and the fast corner for
hold, with propagated clocks and placement parasitics.

.. code-block:: text

   [INFO RSZ-0094] Found 1402 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 782 hold buffers.
   worst slack max 0.008
   worst slack min 0.027
   mean register clock arrival 2.648 ns

==============  ==========  =========  ==========  ==================
stage           WNS ns      TNS ns     hold ns     cells um2 (inst)
==============  ==========  =========  ==========  ==================
placed          +0.032      0          -0.002      760,600 (49,962)
clock tree      +0.008      0          +0.027      921,394 (54,036)
==============  ==========  =========  ==========  ==================

The tree and the hold buffers add 21% of cell area, which takes the core to
75.4% (64.9% outside the SRAMs).

The review asks for each SRAM clock pin to arrive 0 to 0.5 ns ahead of its
capture flops. Arrivals are midway between early and late, in ns:

========  =============  ==============  ====================
SRAM      B_CLK          capture flops   read slack
========  =============  ==============  ====================
h01       2.808          2.819 - 2.825   0.771
h23       2.731          2.659 - 2.670   0.594
u         2.674          2.691 - 2.700   0.762
v         2.563          2.560 - 2.570   0.752
========  =============  ==============  ====================

The stock tree meets the read slack of 0.3 ns with margin, but it puts h23's
clock pin 0.06 to 0.07 ns after its capture flops and v's level with them.
The clock hook must therefore balance each SRAM against its capture branch
(for instance a delay cell on the capture gate's clock, inserted with
``insert_buffer`` after the tree), which it does not yet do.

Not checked: skew and insertion against the limits, which need the routed
tree, and the fast corner's hold on the SRAM inputs.
