Floorplan and scan target checks
================================

``flow/check_targets.tcl`` reads a placed database and the ``vars.tcl`` that
ORFS writes for the same flow, and holds both to the floorplan and scan
targets of the level named in the database. It prints one line per item and
exits with 1 when any item fails or when it cannot read its inputs.

We ran it on good and bad inputs at both levels:

==============================  =========================================  =======================================
input                           change                                     result
==============================  =========================================  =======================================
top, place-5                    none                                       ``CHECK PASS``, 41 items
top, place-7                    none, new partition outline                ``CHECK PASS``, 41 items
top, first placement copy       u_part2 in R0, ``plane_word[5]`` moved to  ``FAIL orientation/u_part2``,
                                the east edge, one cell in the centre      ``FAIL pins/plane_word[5]``,
                                channel                                    ``FAIL keepout: 1 cells outside``
top, flow test netlist          no scan segments at the top                ``FAIL chains/0`` to ``chains/7``
                                                                           (0 top flops),
                                                                           ``FAIL chains/flops: 1014 off``
top, any                        ``CHECK_VARS`` naming no file              ``FAIL setup``
partition, placed database      none                                       ``FAIL utilization: 67.1% with SRAMs,
                                                                           target 52.0% +- 5.0``, all else pass
==============================  =========================================  =======================================

The bad top database was made by a scratch script under ``build/``. The
first placement copy also failed ``utilization`` (49.8% of the spine against
the density of 0.45 then set), which was a true miss at that time.

The first run on the partition failed ``chains/1`` on a good database:

.. code-block:: text

   FAIL  chains/1: scan_in[1] through 5 flops to 2 chain loads after 5 elements {u_output.sp_word\[41\]$_DFF_PN0_} {sp_word[35]}

The fifth flop's Q also drives the functional output ``sp_word[35]``, and the
check took every output port as a chain end. Only ``scan_out`` ports end a
chain now, and both partition chains trace (2,788 and 2,789 flops).

The partition's utilization miss is real: its cells have grown past the
planned outline, which is fixed at RTL freeze.
