Strict antenna items by cell
============================

``make check-antenna-strict`` on the seventh ``make signoff`` run's top GDS
(``base-eco4``, commit 06df724) reported 560 items: Ant.b on Metal2 14,
Metal3 82, and 116 on each of Metal4, Metal5, TopMetal1 and TopMetal2. The
rule is cumulative, so a gate that breaks it on one metal is reported again
on every metal above. ``make antenna-strict-cells`` (flow/checks/antenna/
cells.sh) takes each item's gate shape to the cell that holds it, at the top
or, for a point inside a partition, in the partition's own database, and
lists the driver of each of the cell's input nets and the diodes on it.
Table written by that command on the seventh run's databases:

.. code-block:: text

   560 items, 116 gate shapes, 47 cells
     16 top cells whose input nets are all driven by partition outputs
     18 top cells with one input on a partition output's net (flop D pins
        on sp_word, gates on stat_*), the other inputs on top nets
      5 top cells on top nets only (ratios 200.4 to 546.3)
      6 partition cells: hold buffers (dlygate4sd3_1) on input ports, each
        port with its pin diode; flagged from Metal2 (ratios 210 to 550)
      2 partition fill cells (sg13g2_fill_2) beside an SRAM's tie cells,
        ratio 200.7, not explained

   worst cells (cumulative ratio, limit 200)
     place11449   buf_2   1097.9   A = stat_band[12], from u_part3
     place11435   buf_2    860.5   A = stat_row[12], from u_part3
     place11443   buf_2    831.7   A = stat_flush[20], from u_part3
     u_dedupe...word[8] sdfrbpq_1 808.3   D = sp_word[200], from u_part2
     place11445   buf_2    800.6   A = stat_flush[18], from u_part3
     place11487   buf_2    784.2   A = sp_word[241], from u_part2
     place11433   buf_2    768.4   A = stat_row[14], from u_part3
     place11465   buf_2    651.5   A = sp_word[271], from u_part2
     place11463   buf_2    585.4   A = sp_word[273], from u_part2
     u_part0/hold19463 dlygate4sd3_1 549.7   A = rel_half_width[4] (port)

Cause
-----

The nine worst cells, and 34 of the 47, take an input from a partition
output. A partition drives its output pin through its own wiring, which
reaches the pin on the pin's metal, so while the top's lower metals are made
the top gates on that net see no diffusion. The partition's abstract gives the
pin its driver's diffusion area (flow/lib/abstract_antenna.tcl), and the
top's ``check_antennas`` reported none of these nets (0 nets after the
global-route repair and after the last ECO pass, base-eco4), so the top's
repair placed no diode on them. The kit's deck, read layer by layer as the
strict copy reads it, counts no diffusion on them below the pin's metal.

The six partition hold buffers sit on input nets that carry a pin diode, but
the strict count flags them from Metal2: the hold buffer's Metal2 wire to the
pin is not joined to the diode on that layer. The partition's own router and
check count the diode on the whole net.

Change for the eighth run
-------------------------

flow/chamoli_spb/gate_diodes.tcl places an ``sg13g2_antennanp`` beside every
top cell input on a net that a partition output drives, unless a diode on the
same net stands within 30 um, before the top's global route (route.tcl) and
again after the repair that follows it (route_repair.tcl), whose new buffers
on these nets have none. Only the new diodes move in legalization.

On the seventh run's top clock-tree database, with the recipe of commit
c98f29f and the seventh run's partition views (trial folder, 4 threads): 456
diodes on 452 nets before the global route (average displacement 2.6 um, at
most 19.7 um), 37 more after the repair; global route setup +0.040 ns, hold
+0.050 ns, TNS 0, and 0 antenna nets left by the router's check. The same
global route without the diodes, with the 40% slew margin, read +0.062 ns
(runs/rc_calibration.rst), so the diodes' load costs about 22 ps there.

Not covered by the change: the top cells on top nets (5), the partition hold
buffers on input ports (6) and the two fill cells. Buffers that the top's ECO
passes add on a partition output's net get no diode either.

Result on the eighth run
------------------------

``make check-antenna-strict`` on the eighth ``make signoff`` run's top
(``base-eco4``): 110 items (Ant.b: Metal2 14, Metal3 16, 20 on each of
Metal4 to TopMetal2), against 560. ``make antenna-strict-cells``:

.. code-block:: text

   110 items, 20 gate shapes, 11 cells
     0 cells on a net that a partition output drives (34 before)
     6 partition hold buffers on input ports, each port with its pin diode:
       u_part2 hold19485 402.9, hold20470 301.2, hold19612 290.6, hold20963 242.1;
       u_part0 hold19612 248.5, hold21316 212.8 (flagged from Metal2)
     3 top cells on top nets: place13531 (buf_1, release_tolerance[5]) 234.2,
       u_filter1 and u_filter3 filter_plane[2].word[30] flops 200.3
     2 partition fill cells beside u_sram_u's tie cells, 200.7

The diodes removed every item on the partitions' output nets. What is left
is not reached by this change. A fix of the hold buffers has to be made in
the partition (a diode beside each gate on an input port's net after the
hold repair), so that the diode joins the buffer's own Metal2 wire; it would
change the partition's layout, so it waits for the next partition build.
The three top cells sit on nets that the top's ``check_antennas`` passes
after the ECO's antenna rounds; two of them exceed the limit by 0.15%, the
third by 17%. The fill cells' item is not understood.

Change for the ninth run
------------------------

Two faults were found on the eighth run's top GDS by the same strict count:
six nets over the limit (hold buffers on the input ports of ``u_part0`` and
``u_part2`` at 243 to 404 from Metal2, and the top buffer ``place13531`` at
235 on ``release_tolerance[5]``, a net into the partitions), and TM2.bR on
the edge straps. For the antennas, flow/lib/gate_diodes.tcl now serves both
levels:

* In the partition, every gate on an input port's net and every SRAM input
  other than its clocks and the tie cells' constants gets a diode of its own
  (the net's property ``gate_diode_pins`` names the pins that have one),
  before the global route, after its repair and in the ECO for the cells it
  adds. The pin diode below each input pin stays.
* At the top, on every net with a partition pin (not only those that a
  partition output drives), each partition input pin gets a diode of its own
  just outside the partition, and each top cell input a diode beside its
  cell unless one on the net stands within 30 um; again after the repair
  that follows the global route, and in each ECO pass for the cells it adds.

Placed on the ninth run (``gate_diodes`` lines of the logs): in the
partition 529 diodes on 510 nets before the global route (216 at SRAM pins)
and 227 after its repair (158 at SRAM pins, on the nets that the repair's
new buffers split off), 3 in the ECO; 1,263 diodes in the routed partition
with the pin diodes. At the top 2,890 before the global route (1,264 at
partition input pins) and 55 after its repair.

The diodes are legalized with every other cell fixed, and near the
partition's input pins the rows are full: in the partition's final database
each of the 300 gates on input port nets has its own diode, but the nearest
diode on its net lies at a median of 22.8 um from the gate's origin and at
most 95.5 um (90% within 66.0 um). The legalization of the new diodes
moved one by up to 86.9 and 87.5 um in the partition (before the global
route, after its repair) and 94.7 and 111.0 um at the top. A diode that far
off is joined by whatever metal the router chooses.

Result on the ninth run
-----------------------

``make check-antenna-strict`` on the ninth ``make signoff`` run's top
(``base-eco4``): 8 items (Ant.b, 2 on each of Metal4, Metal5, TopMetal1 and
TopMetal2), against 110. ``make antenna-strict-cells``:

.. code-block:: text

   8 items, 2 gate shapes, 1 cell
     0 strict antenna points inside partitions
     top  u_filter3.filter_plane[7].word[6] (sdfrbpq_1)  ratio 200.4
          inputs: CLK, RESET_B, D, SCE on top nets without a diode;
          SCD = hit_word[997], 2 diodes on the net

The six nets of the eighth run are clear: no hold buffer on a partition
input port and no top cell on a net with a partition pin carries an item,
and no partition cell does. The one cell left is a top flop on top nets,
over the limit by 0.2% from Metal4. The pre-ECO database of the same run
(``base``, before the ECO's antenna rounds) read 1,907 items on 190 cells,
189 of them top cells on top nets, which the ECO's rounds then repaired on
the router's own count.
