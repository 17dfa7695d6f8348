Wire RC calibration of the top's global route
=============================================

On the fifth ``make signoff`` run the top read -0.208 ns of setup after the
repair at global route and -1.659 ns on the extracted routed database, so
the ECO needed several passes. The worst extracted path ends at
``u_merge.output_lane[3].word[17]`` and loses 3.06 ns in one cell, a
``sg13g2_nand4_1`` (``_28983_``) that drives a 738 um net along the spine to
a ``buf_8`` near the flop.

.. code-block:: text

   net _00089_ (_28983_/Y to place9607/A)   wire cap    nand4_1 slew   delay    slack
   global-route estimate, platform RC       0.082 pF    1.622 ns       1.367 ns  -0.006 ns
   extracted (6_final.spef, slow x1.12)     0.210 pF    3.845 ns       3.060 ns  -1.659 ns

The global router put the net on Metal5, for which the platform gives
0.086 fF/um. The platform values come from a correlation on small blocks,
where Metal5 is sparse. In the top's spine the nets on Metal5 sit between
neighbours on most tracks, and the extraction gives more than twice that.

Method
------

``flow/lib/rc_fit.py`` reads the routed DEF and the SPEF extracted from it
(nominal corner). For every signal net of at least 50 um it measures the
routed length on each layer and the vias on each cut layer, and fits one
capacitance per unit length for each layer against the SPEF's total net
capacitance (coupling included), and one resistance per unit length for
each layer and each via against the sum of the net's resistors. The fit is
a non-negative least-squares fit. The script fails when over 10% of the
nets are missed by more than half or when a layer gets no capacitance.
Fitting the top's DEF against the partition's SPEF fails that way.

``make rc-calibration TOP_VARIANT=base`` writes the table
``flow/chamoli_spb/rc_table.tcl``. The top's ``route.tcl`` applies it with
``flow/lib/rc_table.tcl`` after the platform values, at each corner, with
the capacitance scaled as sign-off extracts it (1.12 at slow, 0.88 at
fast). The partition keeps the platform values.

Fit on the fifth run's routed top (variant ``base``, commit dc78bfc's recipe),
12,598 nets, median capacitance error -5.3%, 90% of the nets within 25.3%:

.. code-block:: text

   layer       C platform   C fitted     R platform   R fitted
               fF/um        fF/um        ohm/um       ohm/um
   Metal2      0.169        0.167        2.535        0.437
   Metal3      0.183        0.187        1.543        0.440
   Metal4      0.166        0.184        0.631        0.434
   Metal5      0.086        0.188        0.684        0.440
   TopMetal1   (none)       0.400        (none)       0.095
   Via1..Via4  2.0 ohm      20.1 ohm
   TopVia1     0.4 ohm      3.5 ohm

Metal2 to Metal4 capacitances agree with the platform's within 11%. Metal5 is
2.2 times the platform's value. The extraction's wire resistance is a sixth
to a third of the platform's, and its vias ten times higher. Capacitance
dominates on the long spine nets, which are driven by small cells.

Result
------

With the table, the global-route estimate of the same routed top's worst
path reads 0.161 pF and -1.172 ns, against -1.659 ns extracted. The 0.49 ns
left on this path comes from the net's load (0.161 pF at global route,
0.210 pF extracted) and from a slew of 3 to 4 ns, where the cell's delay
grows fast with the load. The repair at global route now sees the
miss and fixes it, so the check that counts is the next run's global-route
slack against its extracted slack before the ECO.

.. code-block:: text

   run                               GRT setup (after repair)   extracted before the ECO     gap
   fifth make signoff, platform RC   -0.208 ns                  -1.659 ns, TNS -13.238 ns    1.451 ns
   sixth make signoff, fitted RC     +0.007 ns                  -0.423 ns, TNS -1.431 ns     0.430 ns

The gap fell to 0.43 ns, and the ECO's first pass had a tenth of the
negative slack to repair. It is still over the 0.15 ns aimed at. The
misses left are of the same kind: small cells (``_29022_``, ``_26024_``,
``_25989_``) that drive long spine nets to a buffer near the flop, at 2.6 to
3.1 ns of slew against the limit of 2.51 ns, which the global route read
within the limit. The fit is an average over all nets of 50 um or more,
while the long nets in the middle of the spine see more coupling than that
average, and the slew of these drivers turns a small load error into a
large delay error. Over the whole top the global route's length is not the
cause: it reads 4,510,461 um against the detailed route's 3,856,897 um.
Two steps are left for the next top build: a fit per net class (long spine
nets apart), and a slew margin for the repair after global routing so that
these drivers are split there.

Trial: slew and capacitance margin at global route
--------------------------------------------------

The misses left after the fit are small drivers that the global route reads
inside the slew limit and extraction puts over it. On the seventh ``make
signoff`` run these drivers read 1.15 to 1.33 times slower extracted than at
global route (3.12 against 2.35 ns at worst), so a repair against a limit
about 25% lower would size or split them before the timing repair. The
top's ``route_repair.tcl`` runs only ``repair_timing``. We added, in a copy,
``repair_design -slew_margin M -cap_margin 25`` ahead of it (the capacitance
margin follows the fit's 90% band of 25.3%), and ran the top's global and
detailed route again from the seventh run's clock tree database
(``base/4_cts.odb``) at 3 threads, with the same partition views and GDS.
The routed result was extracted and timed at slow with the ECO's own
commands; on the run's own routed top these gave exactly its ``before the
ECO`` line. The baseline global route, run again at 3 threads, gave the
run's slacks (+0.007 and +0.051 ns).

.. code-block:: text

   case                       GRT setup / hold     extracted setup / TNS / hold    gap     route
   seventh run (no margin)    +0.007 / +0.051 ns   -0.423 / -1.431 / -0.001 ns     0.430   0 violations, 3,856,897 um
   slew 25%, capacitance 25%  +0.044 / +0.051 ns   -0.150 / -0.150 / -0.007 ns     0.194   0 violations, 3,856,739 um
   slew 40%, capacitance 25%  +0.062 / +0.051 ns   -0.072 / -0.123 / +0.010 ns     0.134   0 violations, 3,857,417 um

At 25% the repair found 13 slew and 22 capacitance violations (35 buffers
in 33 nets); at 40%, 99 and 10 (86 buffers in 81 nets, 26 cells resized).
Neither routed top has a driver over the slew limit or a pin over its
capacitance limit after extraction, where the run had 6 and 4.

The worst path left at 25% is of the same kind: ``_29347_`` (``nand3_1``)
drives a spine net to ``place9600``, 0.117 pF at global route and 0.148 pF
extracted, 1.58 against 2.00 ns of slew, 1.371 against 1.678 ns of delay,
into ``u_merge.output_lane[1].word[32]``. Its slew is inside the 25% limit,
so the margin cannot see it. At 40% the worst is ``u_dedupe.group_kept[22]``
(-0.072 ns, +0.213 ns at global route), behind ``_33510_`` (``nand3_1``,
0.076 against 0.092 pF). The global route still reads the long nets' load
about 20% low; the slew margin only catches the drivers that it pushes near
the limit.

Each setting was routed once, so some tens of picoseconds of the
differences may be routing noise. Neither trial went through the ECO,
sign-off or the own checks, and the recipe keeps no margin: the 40% setting
meets the 0.15 ns aim (0.134 ns) and goes into the next top build, together
with a fit of the long spine nets apart from the rest.

In the recipe: the eighth run
-----------------------------

The 40% slew and 25% capacitance margin went into the recipe
(``flow/chamoli_spb/route_repair.tcl``) with the top's gate diodes. On the
eighth ``make signoff`` run the global route read setup -0.020 ns (TNS
-0.020 ns) and the extraction of the routed top -0.138 ns (TNS -0.180 ns),
a gap of 0.118 ns, against 0.430 ns on the seventh run. In the trial on
the seventh run's clock tree database with the diodes and the seventh run's
views (no ECO), the same margins read +0.040 ns at global route and
-0.144 ns extracted (0.184 ns), where the margin trial without diodes read
0.134 ns, so the diodes' load costs part of what the margin gained. The
first ECO pass of the eighth run resized eight cells, and every later pass
started at +0.100 ns or better.
