Partition, first synthesis
==========================

We synthesized the full partition (four SRAMs, all units, W = 8) as soon as
its RTL was in place, with Yosys through the flow at 8.3167 ns against the
slow Liberty and ``ABC_AREA = 1``. The count sets the window depth W.

.. code-block:: text

   95602 1.69E+06 cells
       4 6.03E+05   RM_IHPSG13_2P_512x32_c2_bm_bist
   40742 2.96E+05   sg13g2_buf_1
    6412 3.14E+05   sg13g2_dfrbpq_1
     113 3.49E+03   sg13g2_slgcp_1

Of the 95,602 cells, 49,393 were ABC buffers, which the flow removes at the
floorplan, so the netlist held 46,209 cells, 6,412 of them flops. That is 2.7
times the plan's 17,000 and above the 34,000 of the limits. The RTL
was still moving, and later syntheses of it gave these counts:

=========  ============  ============  ==========  ==============
synthesis  cells         ABC buffers   flops       cells at floor
=========  ============  ============  ==========  ==============
1          95,602        49,393        6,412       not floorplanned
2          91,751        47,311        6,069       45,465
3          51,941        10,659        6,069       41,282
4          48,667        not counted   5,577       48,237 placed
5          52,655        not counted   5,752       49,554 placed
6 (W = 6)  48,521        not counted   5,330       46,061 placed
=========  ============  ============  ==========  ==============

At synthesis 6, with W = 6, the netlist holds 38,583 cells without its
9,936 ABC buffers and 2 ties, and the placed partition 46,061 instances and
0.697 mm2 of cells, against 17,000 and 0.45 mm2 in the plan. That is above the
34,000 of the limits, though inside the 1.5 times (51,000) that the size check
allows a synthesized netlist, and W is already at its smallest.

Setting W
---------

W steers the size through the pairing lanes only. A hierarchical synthesis of
the same RTL with Yosys alone (slow Liberty, SRAMs as black boxes) gave these
counts, from which W was set to 6, the even value nearest 17,000 placed
instances:

=====  ===========  ===============================================
W      cells        largest units
=====  ===========  ===============================================
8      33,371       hit counts 12,625, each pairing lane 5,503,
                    merge 3,262, each write queue 877
6      29,485       the lanes shrink, the rest is unchanged
=====  ===========  ===============================================

The hit counts (128 rows of own and band counts for each of four pairs, with
three lookups each) do not depend on W, so no allowed W reaches the plan's
17,000. We record the miss and do not cut function to meet it. W = 6 still
holds the full-load spread, because every zone then sees exactly three
tilted hits of each family from its own and the previous crossing.

The flow's flat synthesis does not split the count by unit.
