Partition, CI checks on bad inputs
==================================

``make spb_partition-ci`` runs the partition through global placement and
then ``flow/lib/checks.tcl`` once per mode, with the committed SDC of that
mode. Each check was first run on a good database (the detailed placement of
place-1) and passed in both modes. Then each was given a bad input, made by a
scratch script under the build folder, and failed:

=============  ===================================  ==========================================================
check          bad input                            what it printed
=============  ===================================  ==========================================================
names          SDC with a false path from           ``CHECK names: FAIL 1 unmatched: get_ports no_such_port``
               ``no_such_port``
constrained    SDC without its output delays        ``CHECK constrained: FAIL in mode func``
macros         u_sram_h01 moved to x = 1000 um      ``CHECK macros: FAIL 4 macros u_sram_h01.u_macro overlaps
                                                    u_sram_h23.u_macro``
macros         u_sram_v moved to x = 1100 um        ``CHECK macros: FAIL 4 macros u_sram_v.u_macro leaves the
                                                    die``
placement      one NAND2 moved onto another         ``CHECK placement: FAIL DPL-0033``
supply_pins    VDD pin of one buffer disconnected   ``CHECK supply_pins: FAIL 1 unconnected fanout25510/VDD``
grid_VSS       every VSS special wire removed       ``CHECK grid_VSS: FAIL PSM-0069``
=============  ===================================  ==========================================================

The first run of the supply check on a global placement also failed, on 2,702
pins of port and repair buffers that the flow had not connected. The flow now
runs ``global_connect`` after global and after detailed placement.

A session that cannot load the database or the SDC fails as well. On a global
placement the check judges the grid with ``-floorplanning`` and leaves legal
placement to the detailed placement, since cells are not yet on rows.

Hold buffers on no supply
-------------------------

The first CI run on a clean checkout ran the checks on the database after
the placement's timing repair, where they had only been run on a global
placement before, and the supply check failed:

.. code-block:: text

   CHECK supply_pins: FAIL 774 unconnected hold19229/VDD hold19229/VSS hold19230/VDD ...

The repair after detailed placement adds hold buffers after our last
``global_connect``. The flow now runs the same hook after that repair
(``POST_REPAIR_TIMING_POST_PLACE_TCL``), and place-7, which is place-6 with
that fix, passes every check in both modes with the same timing.
