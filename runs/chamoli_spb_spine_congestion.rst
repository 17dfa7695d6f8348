Top, spine congestion at the first placement
============================================

The design review asked for the global route congestion of the spine at the
first placement (R9). ``make top-congestion`` routes the placed database
globally with ten rounds against overflow and counts the nets whose route
crosses the die's vertical centre line. We ran it on place-6 (32,092 cells,
spine 332.64 um high).

First route, with the partition's layer derating
------------------------------------------------

We had started from the partition's global-route adjustments (Metal2 0.65,
Metal3 0.5, above 0.15), which halve Metal3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          121444         86538           71.26%             1 /  3 / 4110
   Metal3          207473        227760          109.78%             6 /  1 / 52566
   Metal5          352052        282866           80.35%             5 /  1 / 9737
   Total          1024069        720107           70.32%            14 /  8 / 67996
   spine crossing: 1215 nets at the centre line, 1584 Metal3 and Metal5 tracks in 332.6 um

An earlier attempt on place-4, with fifty rounds allowed, had not ended after
30 minutes and was stopped.

Metal3 and Metal5 are the spine's only horizontal signal layers (TopMetal2
carries the supply), so the top now derates Metal2 by 0.3 and every other
layer by 0.15.

Second route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          247102        111909           45.29%             1 /  1 / 22
   Metal3          357506        272174           76.13%             4 /  0 / 1236
   Metal4          298224         39905           13.38%             1 /  1 /  3
   Metal5          352052        227551           64.64%             4 /  0 / 1803
   Total          1299760        651661           50.14%            10 /  2 / 3064
   [WARNING GRT-0115] Global routing finished with congestion.
   spine crossing: 1205 nets at the centre line, 1584 Metal3 and Metal5 tracks in 332.6 um

Overflow fell from 67,996 to 3,064, all of it horizontal. The 1,919 congested
tiles lie between x = 1000 and 2750 um over the whole height of the spine,
most of them (652) between 2250 and 2500 um, where the boundary dedupe and
the lane merge are placed.

On the new outline
------------------

Place-7 has the same spine height on a die 17% wider, with the same layer
derating:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          289002        111116           38.45%             1 /  3 / 34
   Metal3          418570        288078           68.82%             3 /  1 / 889
   Metal5          408663        229603           56.18%             5 /  0 / 1360
   Total          1518090        673137           44.34%            10 /  5 / 2291
   spine crossing: 1310 nets at the centre line, 1584 Metal3 and Metal5 tracks in 332.6 um

The 1,679 congested tiles lie between x = 1250 and 3000 um.

Diagnosis
---------

The plan sized the spine for about 510 nets across its centre beside 10,000
cells. At the first placements 1,205 to 1,310 nets cross it, 76 to 83% of
its horizontal tracks, beside 32,000 cells that fill 42 to 48% of its rows.
The spine does not route as it stands. The remedy is a smaller top (the
dedupe holds 2,433 of the 4,626 flops) or a taller spine, about
330 x 1310 / 510 = 850 um for the same share of tracks as planned. A taller spine moves the die and the tap
positions, so it must go through the design review.

Not checked: detailed routing.

Runs place-8 and place-9: the output units held east
----------------------------------------------------

Most of the nets at the centre line are the dedupe's own: the group bus of
24 points (1,152 bits) from ``u_dedupe`` to ``u_merge``, placed astride the
centre. We put the registers of ``u_dedupe``, ``u_merge`` and ``u_status``
(2,889 flops) into an inclusive region over the spine east of the centre
line, beside the point ports, so that only the broadcast bus, the west
partitions' lanes and the release and configuration nets would cross it.
Neither run reached a placement:

.. code-block:: text

   place-8, timing-driven global placement
   [CRITICAL RSZ-2008] buffering pin _29842_/Y: wire step options empty

   place-9, timing-driven global placement off
   Total Placement Failures:       1634
   Error: detail_place.tcl, 38 DPL-0036

The detailed placer keeps every cell that is not in the group out of an
inclusive region, so the other 22,000 cells of the top had only the west
half of the spine and could not be legalized. The region was taken out
again and the top rerun as before (place-10). The fix still needs a way to
hold the output units east without fencing the rest out, such as a soft
guide on the registers or placing them by script before global placement.
The spine congestion stays open.

On place-10, without the region, the global route gave:

.. code-block:: text

   Total          1518090        731937           48.21%            13 /  4 / 6525
   spine crossing: 1302 nets at the centre line, 1584 Metal3 and Metal5 tracks in 332.6 um
