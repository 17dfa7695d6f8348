# Chamoli-SPB

Chamoli-SPB is the stereo space-point builder of one sector of the muon
small-wheel trigger. It takes eight 32-bit plane streams (four horizontal,
two tilted by +1.5 degrees, two by -1.5 degrees), sorts hits by bunch crossing
into sixteen two-port 512x32 SRAMs, pairs every horizontal hit with U and V
hits inside a coincidence window, and sends up to 12 space points per crossing
to the track fitter on four 48-bit lanes. It runs at 120.24 MHz in IHP SG13G2,
as a top level (`chamoli_spb`) with four copies of one hardened partition
(`spb_partition`), one per radial zone.

![routed partition](runs/spb_partition_routed.png)

The routed partition (run route-6; its ECO runs route-6-eco and
route-6-eco2 resized up to 12 cells in place): SRAMs in the corners with
their pin edges facing the logic band, ports on the north edge, Metal5 and
the TopMetal1 supply pairs shown.

![routed top](runs/chamoli_spb_routed.png)

The routed top (top-route-5 after its four ECO passes, base-eco4, drawn by
`make top-routed-image TOP_VARIANT=base-eco4`): the four partitions as their
abstracts with the TopMetal1 supply pairs over them, the 500 um spine between
them filled with the top's routing.

## Status

The RTL is frozen at commit 9e57ad3 (see below). At 120.24 MHz both levels
are routed to GDS on the outline derived at freeze, and **both levels pass
their full sign-off runs (SIGNOFF PASS)**: the partition with 29 checks
passed, the top with 31. The block is not finished: the project's own checks
still fail five targets that sign-off does not measure across the levels
(flat setup, flat insertion delay and skew, the partition's quarter-load
power, strict antennas at the partitions' edges), and both levels are over
their planned size; each is listed in `signoff/pending`. The figures below
come from one `make signoff` run of the recipe of commit 94e74ff on this
machine's build (00:36 to 02:19, `runs/make_signoff.rst`), in which every
layout step and both sign-off runs passed and four own-check steps failed.

- Partition: route-6 routed it with no violation and its ECO (route-6-eco2,
  `make spb_partition-eco`, `flow/spb_partition/eco.tcl`) resized 12 cells
  on extracted parasitics. Its full sign-off run ends **SIGNOFF PASS**
  (`runs/spb_partition_signoff.rst`): setup +0.115 ns and hold +0.038 ns
  over both modes and every corner, 0 DRC markers (the kit's main rules;
  its extra rules are left out over 10,000 cells, as at a release), LVS,
  antennas, routing, equivalence, gate-level simulation, power 40.44 mW and
  IR 0.059%. `make signoff` rebuilt it from the committed files twice from
  an empty build folder and its ECO once more, with the same figures, and
  its sign-off passed in each of the four runs. Its own skew
  (1.02 ns at slow against 0.7) and quarter-load power ratio (41.9% against
  40%) stay open in `signoff/pending`.
- Top: top-route-5 (spine 500 um, die 4114.08 x 3209.22 um) routes to 0
  violations in 12 iterations; extracted, it reads setup -0.870 ns and hold
  -0.206 ns. Its scripted ECO stage (`make top-eco`,
  `flow/chamoli_spb/eco.tcl`) then runs four times on the routed database,
  each pass on the last one's extracted result: two repair passes
  (capacitance upsizing and sizing on the extracted wires, repair_design
  and repair_timing, earlier launch clocks, hold repair, an incremental
  route, antenna rounds and diodes at the pins left), then two final passes
  that add no fanout buffers: the same sizing, a buf_4 behind each weak
  driver of a long net (a nand4_1 or nand3_1, which the kit has in no larger
  size, on up to 107 fF of spine wire), a clock buffer at the far sinks of
  each clock leaf net over 0.15 ns of slew at slow, and hold repair; the
  second final pass repairs the hold that the first's clock splits moved.
  The final database, base-eco4, at sign-off (`runs/chamoli_spb_signoff.rst`):
  **SIGNOFF PASS**, 31 passed: setup +0.111 ns at slow, hold +0.032 ns at
  fast (both modes, every corner), clock slew 113.4 ps at typical (limit
  150), capacitance 290 fF worst (limit 300), routing 0 violations, opens
  or shorts, antenna 0 nets, DRC 0 markers, LVS clean (416,021 instances,
  33,873 nets, 483 ports), IR VDD 1.10% and VSS 1.07% (limit 1.3%), power
  216.0 mW, equivalence, gate-level simulation, mutants and the rest.
- Own checks on the final databases (route-6-eco2's rebuild and
  base-eco4, `runs/own_checks.rst`), as `make signoff` ran them: flat hold
  +0.032 ns at fast agrees with sign-off; flat setup -0.038 ns at slow on
  two paths from `u_timer.flush` into clock-gate enables of `u_part2`,
  which sign-off, with the partition as its timing view, times at +0.211 ns
  (the view's scalar setup constraint lies 0.25 ns below the flat path's
  need); flat insertion 6.59 ns and skew 1.50 ns at slow against 5.1 and
  0.7 ns (0.84 ns skew at typical); every SRAM 0.015 to 0.241 ns ahead of
  its capture flops; hold buffers 2.63% and 3.95%; channels 36.32 um; reset
  X and scan flush pass on both final netlists; flat power of the whole top 39.98% of full load at quarter load (79.58 of 199.05 mW) and 9.1% at idle, within their limits, while the partition alone reads 41.9% at quarter load; flat IR VDD 1.44% and VSS 1.40% (limit 2%);
  the strict antenna deck 640 markers on the top's GDS (Ant.b: Metal2 20, Metal3 20, 150 on each of Metal4 to TopMetal2; no diodes at the partitions' pins).
- Flat timing had read a hold miss of -0.050 ns on base-eco2 that the layout
  does not have: ORFS's `6_final.v` leaves out the antenna diodes, and
  OpenSTA dropped the extracted parasitics of every net that names one. The
  own checks now write each netlist from its database and fail when a
  loaded driver lacks parasitics.

| work | state |
|---|---|
| specification, interface, design review table | done, `doc/` |
| reference model and vectors | done, `model/`, `tests/cases/` |
| RTL, both levels, full size (W = 6) | done and frozen, `rtl/` |
| testbench, ten runs, mutants, coverage | done, `tb/`; mutants pass at both levels (partition 93.3% of all, 90.0% of control mutants in route-6-eco's full run), coverage 100% of lines and 99.4% of branches at the partition |
| constraints, func and shift, both levels | done, `constraints/` |
| partition: floorplan, scan, placement, tree, routing, ECO, GDS, views | done, `flow/spb_partition/`; route-6 on the outline at freeze, then the timing ECO route-6-eco2: SIGNOFF PASS in one full run; own checks: skew 1.02 ns at slow and quarter-load power open |
| top: floorplan, scan segments, placement, tree, global route | done, `flow/chamoli_spb/`; top-route-5 on route-6-eco2's views and the derived die with the 500 um spine |
| top: detailed routing, GDS, layout sign-off | done: top-route-5 routed to 0 violations; after its ECO passes (base-eco4) SIGNOFF PASS, 31 checks (`runs/chamoli_spb_signoff.rst`) |
| top: timing ECO on the routed database | done, `make top-eco` (`eco.tcl` with `eco_sizing.tcl`, `eco_diodes.tcl`, and in its final pass `eco_drivers.tcl` and `eco_clock.tcl`), two repair passes and two final passes in `make signoff`; each pass is kept while its inputs are unchanged in content |
| own checks: flat timing, clock tree, area, reset X, scan flush, power ratios, flat IR, strict antennas | written and each seen to fail on a bad input, `flow/checks/`, plus the grid check after the partition's grid (`flow/lib/grid_check.tcl`); run by `make signoff` on the final databases of both levels; flat setup, insertion and skew, the partition's quarter power and strict antennas fail (`runs/own_checks.rst`) |
| `make signoff` (both levels from a clean checkout, sign-off, own checks) | done; its final recipe (commit 94e74ff) ran end to end on this machine's build, redoing the stages whose inputs had changed: every layout step and both sign-off runs pass, four own-check steps fail (`runs/make_signoff.rst`); from an empty build folder it was last run on commit 0b0a906's recipe |
| RTL freeze, outline at freeze | freeze declared; both levels on the outline derived from the routed area: partition 2018.88 x 1353.24 um, die 4114.08 x 3209.22 um (13.20 mm2) with the spine at 500 um from top-route-5 on (3039.12 um high, 12.50 mm2, in top-route-4) |

## Targets and results

Figures come from the runs named, recorded in `runs/` (`runs/runs.csv` has
the table). The RTL of every layout figure is that of commit 9e57ad3 (the
partition's RTL is unchanged since b9c6b52). The partition's figures come
from route-6-eco2 (route-6 with the flow of commit 1d640b9, its ECO with the
flow of commit 04ee0cb), which `make signoff` rebuilt with the same figures.
The top's come from top-route-5 with its four ECO passes, base-eco4, as
`make signoff` built and judged it with the recipe of commit 94e74ff, and
with the pending rows of this commit. Figures of earlier
runs (top-route-4, route-6, route-5, top-route-3, place-12) name them. From
global routing on, both levels' flows see sign-off's wire capacitance at
each corner (1.12 times nominal at slow, 0.88 at fast).

| target | specification | measured | source |
|---|---|---|---|
| hits accepted per crossing | at least 24 | 24 | bench, workload run |
| space points per crossing | at least 12 | 12 | bench, workload run |
| release latency | at most 24 cycles | 22 cycles | bench, workload run |
| partition setup at slow, 8.3167 ns | no negative slack | +0.115 ns (routed, extracted; route-6: -0.568 ns at 10 endpoints) | partition sign-off, route-6-eco2 |
| partition hold | no negative slack | +0.038 ns, every mode and corner | partition sign-off, route-6-eco2 |
| partition slew, capacitance, antennas, routing, layout rules, LVS | none over, none left | none: 0 DRC markers, LVS clean, 0 antenna nets, 0 router violations, every pin within slew and capacitance | partition sign-off, route-6-eco2 |
| SRAM clock ahead of capture flops | 0 to 0.5 ns | 0.015 to 0.241 ns at slow in every partition, flat with the routed top; alone 0.015 to 0.241 ns at slow | `make check-clock`, `make check-clock-partition`, route-6-eco2 |
| partition outline | 1.5:1 at 52% | 2018.88 x 1353.24 um, derived at freeze, 52.5% | `flow/lib/outline.tcl`, `make check-area`, route-6-eco2 |
| die | from the outline | 4114.08 x 3209.22 um (13.20 mm2), spine 502.74 um; top-route-4 stood on 4114.08 x 3039.12 um (12.50 mm2) | `doc/physical.rst`, top-route-5 |
| top setup at slow | no negative slack | +0.111 ns (-0.870 ns extracted before the ECO); typical +2.692 ns | top sign-off, base-eco4 |
| top hold | no negative slack | +0.032 ns at fast, both modes | top sign-off, base-eco4 |
| top layout | no violation | 0 router violations, opens and shorts; 0 antenna nets; DRC 0 markers (main rules); LVS clean; capacitance 290 fF worst (limit 300); clock slew 113.4 ps at typical (limit 150) | top sign-off, base-eco4 |
| flat timing across both levels | no negative slack | setup -0.038 ns at slow at 2 endpoints (`u_timer.flush` into `u_part2` clock-gate enables; sign-off's view-based timing reads +0.211 ns on the path), hold +0.032 ns at fast; shift mode meets setup | `make check-flat`, route-6-eco2 and base-eco4 |
| channels between partitions | at most 40 um | 36.32 um | `make check-area`, base-eco4 |
| hold buffers | under 10% of cell area | partition 2.63%, top 3.95% | `make check-area`, route-6-eco2 and base-eco4 |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | flat across both levels: 6.59 ns and 1.50 ns at slow (from a top filter register to a partition register behind the partition's own tree), 4.10 ns and 0.84 ns at typical, 2.73 ns and 0.56 ns at fast; the partition alone 3.50 ns and 1.02 ns at slow (0.63 typical, 0.40 fast) | `make check-clock` (base-eco4), `make check-clock-partition` |
| static IR drop at 1.25 times full load | at most 2% | sign-off's ir: partition 0.059% (route-6-eco2, ideal supplies at its pins); top VDD 1.10%, VSS 1.07% against the limits' 1.3% (base-eco4, five taps per rail, the partitions as their views); flat with the partition grids at 1.25 times full load: VDD 1.44%, VSS 1.40% (route-6-eco2 in base-eco4), worst on the top's east and west edges in the spine | `make ir-flat`, sign-off ir |
| partition cells | 34,000 in the limits (17,000 planned) | 49,465 at synthesis with ABC buffers | synthesis |
| top cells | 20,000 in the limits (10,000 planned) | 26,572 at synthesis (top-route-5, sign-off's size check); 30,549 placed in place-12 | synthesis, place-12 |
| idle power | at most 15% of full load | 9.1% for the whole top, flat with four partitions (route-6-eco2 in base-eco4; 199.05 mW of cells at full load); 0.1% for the partition alone (route-6-eco2) | `make power-ratio` |
| quarter-load power | at most 40% of full load | 39.98% for the whole top (79.58 of 199.05 mW, route-6-eco2 in base-eco4); 41.9% for the partition alone (route-6-eco2: 14.77 of 35.28 mW) | `make power-ratio` |
| scan | full scan, 8 chains | partition 2 x 2,668 flops, top chains 3,248 flops (3,242 on chain 7), each flushed on the final netlists; no control output unknown after reset at either level | `flow/checks/sim/check.sh` (`make sim-checks`) |
| antennas at the partitions' edges | none | 640 markers of the strict deck on the top's GDS (Ant.b: Metal2 20, Metal3 20, 150 on each of Metal4 to TopMetal2; base-eco4, no diodes at the partitions' pins; 2,892 on top-route-4 before any antenna repair) | `make check-antenna-strict` |

Both levels are over their planned size. The window depth W, the one sizing
parameter, is at its smallest allowed value; the hit-count table, which W
does not move, is about 12,600 cells per partition
(`runs/spb_partition_first_synthesis.rst`). No function was cut to reach the
estimate.

## RTL freeze

The RTL is frozen at commit 9e57ad3, the last change being the top's output
path (a report-driven change: top place-10 and place-11 missed setup in the
lane merge and the dedupe). Later RTL changes need a reason from a report, a
review or a failing test, and are recorded in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical design, verification plan, design review table, integration notes |
| `rtl/` | Verilog, one module per file; SRAM, clock gate, clock mux and reset synchronizer behind wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the cycle-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated vectors (`tests/cases/`), the CI script and the coverage script |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl library, per-level flow scripts, target check, power estimate and the project's own checks (`flow/checks/`) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`). Sign-off is the installed `signoff` command,
configured by `signoff/chamoli_spb.toml` and `signoff/spb_partition.toml`;
only its SIGNOFF PASS signs the design off.

## Use

    make ci                      # the test command, as .ci/run calls it
    make signoff                 # both levels to GDS, sign-off and the own checks (SIGNOFF_CORES threads, 8 by default)
    make spb_partition-final     # partition through routing and GDS
    make spb_partition-eco       # timing ECO on the routed partition (variant base-eco), then its final report and GDS
    make spb_partition-final-views SPB_PARTITION_VARIANT=base-eco   # its abstract and one timing view per corner
    make top-route               # the top through detailed routing (TOP_VARIANT selects the flow variant)
    make top-eco                 # timing ECO and antenna rounds on a copy of the routed top (variant <variant>-eco, or TOP_ECO_VARIANT), then final report and GDS; kept while its inputs are unchanged in content (top-eco-run forces it)
    make top-eco TOP_VARIANT=base-eco TOP_ECO_VARIANT=base-eco2   # its second pass, on the first's extracted result
    make top-eco TOP_VARIANT=base-eco2 TOP_ECO_VARIANT=base-eco3 TOP_ECO_PASS=final   # the final pass (run twice: then base-eco3 to base-eco4)
    make top-routed-image TOP_VARIANT=base-eco4   # runs/chamoli_spb_routed.png
    make top-antenna             # antenna repair on a copy of the routed top, round by round, then fill, final report and GDS
    make check-flat check-clock check-area sim-checks power-ratio ir-flat
    make check-antenna-strict    # the strict antenna deck on the top's GDS (check-antenna-strict-fault: its fault case)

`make ci` runs the model's unit checks, checks that the committed vectors
equal a fresh generation, runs `signoff --only lock,design,bench,mutants` at
the top, the coverage script, `lock,design,bench` at the partition, takes the
partition through placement with its constraint, target and early sign-off
checks, and runs the early sign-off check of the top on its synthesized
netlist. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.
