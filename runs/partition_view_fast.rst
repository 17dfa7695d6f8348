Partition fast view against flat timing
=======================================

``make check-flat`` on the seventh ``make signoff`` run found the
partition's fast timing view optimistic against flat timing by up to
0.036 ns at its outputs (``busy``, ``scan_out``, ``sp_valid``, ``sp_word``,
``stat_*``), against 20 ps, in both modes. The table names ``u_part2``
because it is the worst instance; all four are within 1 ps of it. The slow
view passes (-0.007 ns). Flat hold itself passes (+0.014 ns).

Cause
-----

We timed the worst hold path through ``u_part2/busy`` at fast on the run's
top (``base-eco4``), once flat and once through the view, and compared them
line by line. Both sessions give the same common-path credit (-0.0727 ns),
the same scaled SPEF (``*C_UNIT 0.88 PF``) and the same 0.95 derate on the
view's arc, so derates, CRPR and SPEF scaling are not the cause.

.. code-block:: text

   flat   clk pin to hold19752/X (the busy driver)   2.3025 ns   slack 2.4672
   view   clk pin to busy (view arc, derated)        2.3411 ns   slack 2.5029 (+0.0357)

The view's arc is 38.6 ps late. The partition's SDC sets 20 fF on every
output for the partition's own build. ``views.tcl`` reads that SDC, whose
timing update reduces each output net's parasitics with the 20 fF included.
``write_timing_model`` sets the port loads aside but keeps the reduced
parasitics, so every clock-to-output arc still carries the 20 fF, and the top
adds its own load on top of it. For ``busy`` at 0.001 pF:

.. code-block:: text

   session                                                  busy arc at fast
   as in the recipe                                         2.40500 ns
   SDC without set_load                                     2.35980 ns
   SDC without set_load, then set_load 0.020 after it       2.35980 ns
   SDC as in the recipe, then set_load 0                    2.40500 ns (net still reads 0.0209 pF)

Every fast output arc is 31 to 48 ps late (95 ps at ``sp_word[55]``, on the
net shared with ``scan_out[1]``), and every slow one 75 to 122 ps, which is
pessimistic for setup and so hid the slow view's own errors. Two smaller
effects were found on the way. The clock slew that ``views.tcl`` assumes at
``clk`` is lower than the routed top's (0.079 against 0.04 to 0.06 ns at
fast, 0.19 against 0.12 to 0.16 ns at slow), which makes the fast view about
4 ps pessimistic. And some outputs reach their pins through long wires
(``scan_out[0]``: 0.085 pF, 0.43 kOhm at slow), behind which the top's load
costs more than a lumped table shows.

Fix, tried on the run's databases
---------------------------------

In a copy of ``flow/spb_partition/views.tcl``:

* after the SDC, ``set_load 0`` on every output and the scaled SPEF read
  again (or the placement estimate run again), so the parasitics lose the
  20 fF;
* each clock-to-output table timed again with the load at the pin, at the
  model's seven loads, without the derates, each table starting at the
  pin's own capacitance; the output that shares its net with an internal
  load keeps the model's table; the run stops if a new table differs from
  the model's at the pin capacitance by more than 10 ps (456 tables
  rewritten, none stopped).

The views written this way, checked by the project's ``view_timing.tcl``
against the run's flat tables on ``base-eco4``:

.. code-block:: text

   views                                    func fast   shift fast   func slow   shift slow
   as in the recipe (seventh run)           0.036 FAIL  0.036 FAIL   -0.007      -0.007
   fixed                                    0.007       0.007        0.015       0.015
   fixed, with the routed clock slews       0.008       0.008        0.022 FAIL  0.022 FAIL

With the routed clock slews the slow view becomes 22 ps optimistic at the
``cfg_flush`` and ``hit_band`` inputs, which the low slew had hidden; that is
not yet understood, so the fix keeps the present slews.

Not done
--------

The fix is not in the recipe. The views feed the top's flow and sign-off,
so it changes the top's build; it goes into the next full build with its
partition sign-off and the top's sign-off on the new views. The typical view
was not written or checked, and the hand-off Liberty of the top
(``flow/handoff/liberty.tcl``, which sets its loads after
``write_timing_model``) was not tested for the same fault.

Result on the eighth run
------------------------

The fix went into ``flow/spb_partition/views.tcl``. On the eighth ``make
signoff`` run each corner's view timed 456 clock-to-output tables again at
the pin, and ``make check-flat`` found the views at most 0.016 ns
optimistic at slow (``u_part3/busy``) and 0.006 ns at fast (0.005 ns in
shift), against 0.020 ns, in both modes. Flat hold is +0.021 ns (func) and
+0.020 ns (shift). The slow figure rose from -0.007 to 0.016 ns, as the
clock-slew probe had foreseen (0.015 ns on the seventh run's databases); the
clock slews at the partitions' clk pins are not yet taken from the routed
top.
