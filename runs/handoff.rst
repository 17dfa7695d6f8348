Hand-off views
==============

Tenth make signoff run
----------------------

``make views`` was run on the tenth run's databases (recipe of commit
49c805b, top ``base-eco5``, partition ``base-eco``). Its log carries no
timestamps. The outputs are dated 22:26 (the partition's func SDC) to 22:33
(the top's manifest), and the log was last written at 22:43, when the last
Liberty check ended. All 19 checks pass:

.. code-block:: text

   lef       both levels: size, layers, ports (481 and 435), pins with labels
   sdc       func and shift at slow and fast, flow against standalone within 0.0001 ns
             (top setup +0.0675 ns, hold +0.0307 ns, input setup 1.4764 ns, output setup 3.1438 ns;
             partition setup +0.061 ns, hold +0.0347 ns)
   liberty   top views against the block's own timing: worst optimism 0.0069 ns (slow),
             0.0054 ns (typical), 0.0043 ns (fast), each at point_word[130] (setup), limit 0.020 ns;
             clock-tree path arcs equal the block's own insertion at every corner

   CHECK PASS liberty/slow: chamoli_spb_slow.lib at slow: worst optimism 0.0069 ns (setup at point_word[130]) against 0.020, 4 port groups, 0 ports timed on one side only

The arcs of ``clk``, rise, min to max (fall at slow: top 4.651 to 5.944 ns,
partition 3.045 to 4.032 ns):

.. code-block:: text

   view                 slow              typical           fast
   chamoli_spb          4.539 to 5.587    2.882 to 3.583    1.965 to 2.490
   spb_partition        2.993 to 3.731    1.921 to 2.390    1.333 to 1.682

The top's Liberty views take derated setup on 265 pins, hold on 264 and
clock-to-output on 192 with an early copy each. ``rst_n`` keeps the model's
own check. The top's GDS is 151.0 MB, and its ``spb_partition`` cell holds
471,948 shapes. The partition's GDS is 82.2 MB. The top's netlist with
supply pins carries 389,350 physical cells.

The partition's manifest names the commit as ``49c805b`` and the top's as
``49c805b-dirty``. After the run, the only tracked file that differs from
the commit is the layout picture ``runs/chamoli_spb_routed.png``, dated
22:25:22. The partition's views were not compared with its own timing, as
before.

Seventh make signoff run
------------------------

``make views`` builds the hand-off views of both levels from their final
databases and checks each against its source. We ran it twice after the
seventh ``make signoff`` run, the second time with the clock-tree path arcs
of commit 4e185c9 (below), on the recipe of commit 06df724 with the top at
``base-eco4`` and the partition at ``base-eco``, the top's timing read with
the partition views in ``build/spb_partition/views``. The partition is built
first, since its LEF gives the antenna areas of its pins to the top's. Each
level lands in ``build/handoff/<design>/`` with a ``manifest.csv`` that lists
every file with its size, the commit and the database it came from. The run
took about 15 minutes at two threads per session (the second from 01:49 to
02:04), and the manifests of the second run name the commit as ``4e185c9``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - How it is made
   * - GDS
     - ``chamoli_spb.gds`` (149.5 MB), ``spb_partition.gds`` (82.0 MB)
     - the flow's ``6_final.gds``; the top's already holds ``spb_partition``
       with its 470,318 shapes, so it is copied and not merged
   * - LEF
     - ``chamoli_spb.lef``, ``spb_partition.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with
       ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin (481 at
       the top, 435 at the partition), summed over the input, driver and
       diode pins that the port's net reaches, from the kit's cell and SRAM
       LEFs and the partition's own LEF
   * - Liberty
     - ``<design>_{slow,typ,fast}.lib``
     - one session per corner with the flow's corner SPEF, from the
       standalone func SDC without its driving cell; see below
   * - netlist
     - ``<design>.pg.v``, ``<design>.v``
     - written from the database, with supply pins and fill, decap and
       antenna cells (392,913 physical cells at the top), and without them
   * - SPEF
     - ``<design>.{slow,typ,fast}.spef``
     - the flow's ``6_final.<corner>.spef``, capacitance scaled to the corner
       as sign-off extracts it
   * - SDC
     - ``<design>.func.sdc``, ``<design>.shift.sdc``
     - the flow's constraints with every port delay against the mean clock
       arrival written as a number; see below

Standalone SDC
--------------

The flow's SDCs take their port budgets from the clock's mean arrival
through a reference pin, so they need the sign-off command's
``at_mean_arrival`` and a timed database. ``sdc_record.tcl`` reads each SDC as sign-off does at slow and at
fast and records every constraint with its queries and the late and early
clock arrival at the reference pin. ``sdc_write.tcl`` then writes each delay
against the ideal clock edge, the late arrival at slow for ``-max`` and the
early arrival at fast for ``-min``, with a comment that gives the budget, the
arrival and the register. For example, at the top:

.. code-block:: text

   set_input_delay -clock clk -max 9.0115 [get_ports {plane_valid[*] plane_word[*]}] ;# 3.7 + 5.3115, the late clock arrival at u_input.accepted_valid[0]$_DFF_PN0_/CLK at slow

OpenSTA gives no reconvergence credit against a reference pin, so the numbers
reproduce the flow's slack exactly at the corner they were taken from. At
typical they are pessimistic.

Timing views
------------

``write_timing_model`` sets the SDC's derates aside. Its setup and hold
constraints and its clock-to-output therefore leave out the 5% on-chip
variation that sign-off applies inside the block, and it writes only the
latest clock-to-output, which the chip's hold check would then read. Checked
against the top's own timing at slow on the database of commit 94e74ff, the
plain model was optimistic by up to 0.346 ns (hold at ``plane_word[187]``)
and 0.327 ns (setup at ``point_word[125]``). The plain model was not
measured on this run. ``liberty.tcl`` therefore measures every port with the
derates, from zero port delays at the ideal clock edge, and writes those
figures into the model: the setup and hold constraints are replaced, each
clock-to-output table is moved to the latest derated path, and a copy moved
to the earliest path is added with ``min_delay_flag``. OpenSTA keeps only one
of two arcs that differ in that flag alone, so the copy also carries
``sdf_cond : "early"``.

Because the views carry the block's own derates, the chip must not derate the
``chamoli_spb`` instance again. ``rst_n`` is bounded by a path delay in the
flow's SDC and keeps the model's own check against the clock. The eight scan
outputs are false paths in func and keep the model's arc.

Checks
------

.. code-block:: text

   CHECK PASS lef/chamoli_spb/size: LEF 4114.08 x 3209.22 um, die 4114.08 x 3209.22 um, GDS chamoli_spb box (-0.24,0;4114.32,3209.22), overhang 0.240 um
   CHECK PASS lef/chamoli_spb/layers: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; not in the kit: none
   CHECK PASS lef/chamoli_spb/ports: 481 netlist ports, 483 LEF pins, missing none
   CHECK PASS lef/chamoli_spb/pins: 481 pin rectangles with their label, 0 with a pin shape only, 0 without either []
   CHECK PASS sdc/chamoli_spb/func/slow: flow / standalone setup 0.129 / 0.129, input_setup 1.3021 / 1.3021, output_setup 3.3586 / 3.3586 ns, largest difference 0.0000 ns (limit 0.001)
   CHECK PASS sdc/chamoli_spb/func/fast: flow / standalone hold 0.0145 / 0.0145, input_hold 0.079 / 0.079, output_hold 0.176 / 0.176 ns, largest difference 0.0000 ns (limit 0.001)
   CHECK PASS sdc/chamoli_spb/shift/slow: flow / standalone setup 25.9722 / 25.9722, input_setup 25.9722 / 25.9722, output_setup 27.8533 / 27.8533 ns, largest difference 0.0000 ns (limit 0.001)
   CHECK PASS sdc/chamoli_spb/shift/fast: flow / standalone hold 0.0144 / 0.0144, input_hold 0.3273 / 0.3273, output_hold 0.2936 / 0.2936 ns, largest difference 0.0000 ns (limit 0.001)
   CHECK PASS liberty/slow: chamoli_spb_slow.lib at slow: worst optimism 0.0074 ns (setup at point_word[22]) against 0.020, 4 port groups, 0 ports timed on one side only
   CHECK PASS liberty/typ: chamoli_spb_typ.lib at typ: worst optimism 0.0058 ns (setup at point_word[186]) against 0.020, 4 port groups, 0 ports timed on one side only
   CHECK PASS liberty/fast: chamoli_spb_fast.lib at fast: worst optimism 0.0046 ns (setup at point_word[22]) against 0.020, 4 port groups, 0 ports timed on one side only

The partition's LEF and SDC checks pass the same way (setup +0.1045 ns and
hold +0.0306 ns under both SDCs). The Liberty check compares, for each port
and transition, the slack of the view as one instance in a module with the
block's ports against the block's own slack on the routed database with its
SPEF, both under the standalone func SDC without its driving cell. The
inputs agree to 0.1 ps. The outputs show up to 7 ps, which we have not traced
further.

Clock-tree path arcs
--------------------

``write_timing_model`` gave the top's views a ``max_clock_tree_path`` far
below the minimum (at slow 1.692 against 4.444 ns), because it does not
follow the partitions' own trees. Since commit 4e185c9 ``liberty.tcl``
writes both arcs of ``clk`` from the sinks' measured arrivals, without the
derates as the model is timed: every register and macro clock pin, and at a
partition pin the arrival plus the partition view's own arcs. The Liberty
check compares the arcs with the same figures taken from the block's own
session and fails above 20 ps. It failed on the views of the first
``make views`` of this build and passes on the second:

.. code-block:: text

   clock insertion, view / own: min_rise 4.444 / 4.444, max_rise 1.692 / 5.605, min_fall 4.659 / 4.659, max_fall 1.742 / 5.955 ns
   CHECK FAIL liberty/slow: clock-tree path arcs differ from the block's own insertion by 4.2127 ns (limit 0.020)

   clock insertion, view / own: min_rise 4.444 / 4.444, max_rise 5.605 / 5.605, min_fall 4.659 / 4.659, max_fall 5.955 / 5.955 ns

The arcs of the second run, rise, min to max:

.. code-block:: text

   view                 slow              typical           fast
   chamoli_spb          4.444 to 5.605    2.807 to 3.605    1.925 to 2.518
   spb_partition        2.997 to 3.827    1.925 to 2.467    1.322 to 1.746

These are without the 5% derates; ``make check-clock`` reads the flat
insertion with them (5.824 ns at slow).

Each check was seen to fail on a bad input when the checks were written, on
the databases of commit 94e74ff. These faults were not repeated on this
run, so the figures below are that build's:

* LEF: ``hit_word[0]`` moved by 5 um in a copy of the partition's LEF gave
  ``CHECK FAIL lef/spb_partition/pins: ... 1 without either ['hit_word[0] on Metal2']``.
* SDC: the top's plane stream ``-max`` lowered by 5 ps gave
  ``CHECK FAIL sdc/chamoli_spb/func/slow: ... input_setup 1.6218 / 1.6268 ... largest difference 0.0050 ns``.
* Liberty: the plain ``write_timing_model`` view at slow gave
  ``CHECK FAIL liberty/slow: ... worst optimism 0.3456 ns (hold at plane_word[187])``.

Not checked
-----------

* The partition's timing views in the hand-off folder are built the same way
  but not compared with its own timing. Only the top's are checked.
* Paths from an input straight to an output and the reset's recovery and
  removal are left as modelled.
* The GDS holds filler cells and no metal density fill.
* The views are in func mode only. The shift mode is handed over as its SDC.

Eighth make signoff run
-----------------------

``make views`` on the eighth run's databases (recipe of commit b0e8594, top
``base-eco4``, partition ``base-eco``), from 06:51 to 07:05 with the scripts
of commit 9bad468, whose ``build.sh`` writes a missing corner SPEF itself
(the first start of this ``make views`` stopped on ``6_final.fast.spef``,
which only the own checks had written so far). All 19 checks pass:

.. code-block:: text

   lef       both levels: size, layers, ports (481 and 435), pins with labels
   sdc       func and shift at slow and fast, flow against standalone within 0.0001 ns
             (top setup +0.0985 ns, hold +0.0205 ns; partition setup +0.1045 ns, hold +0.0306 ns)
   liberty   top views against the block's own timing: worst optimism 0.0076 ns (slow),
             0.0056 ns (typical), 0.0045 ns (fast), limit 0.020 ns; clock-tree path arcs equal
             the block's own insertion at every corner

   view                 slow              typical           fast
   chamoli_spb          4.414 to 5.586    2.786 to 3.599    1.903 to 2.513
   spb_partition        2.997 to 3.827    1.925 to 2.467    1.322 to 1.746

The top's GDS is 149.8 MB. The partition's Liberty and LEF are byte for
byte those of the release, since its databases are the same.
