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

The routed top (top-route-5 as rebuilt by `make signoff`, before its ECO):
the four partitions as their abstracts with the TopMetal1 supply pairs over
them, the 500 um spine between them filled with the top's routing.

## Status

The RTL is frozen at commit 9e57ad3 (see below). At 120.24 MHz both levels
are routed to GDS on the outline derived at freeze. The design is **not
signed off**: the partition's full sign-off run passes (SIGNOFF PASS), the top's
runs fail on a dirty first layout.

- Partition: route-6 (flow of commit 1d640b9) routed it with no violation;
  its sign-off missed setup by 0.568 ns at 10 hit-count clock-gate enables.
  A scripted ECO stage on the routed database (`make spb_partition-eco`,
  `flow/spb_partition/eco.tcl`) times the extracted parasitics at each
  corner with the SDC read again on the routed clock, upsizes cells only,
  moves only the resized cells and routes their nets again. Its first run
  (route-6-eco, 7 cells) left one endpoint at -0.012 ns at sign-off
  (SIGNOFF OPEN, everything else passing); the second, with the SDC read on
  the routed clock and a 0.1 ns margin (route-6-eco2, 12 cells, flow of
  commit 04ee0cb), routed to 0 violations and 0 antenna nets with an
  abstract identical to route-6's. Its full sign-off run, every check of
  `signoff/spb_partition.toml` in one run (`runs/spb_partition_signoff.rst`),
  ends **SIGNOFF PASS**: setup +0.115 ns and hold +0.038 ns over both modes
  and every corner, 0 DRC markers (the kit's main rules; its extra rules
  are left out over 10,000 cells, as at a release), LVS, antennas, routing,
  equivalence, gate-level simulation, power 40.44 mW and IR 0.059%.
  Its own skew (1.02 ns at slow against 0.7) and quarter-load power ratio
  stay open in `signoff/pending`.
- Top: top-route-4 (flow of commit 7eacf15 to global route) was routed on
  route-6's abstract with its detailed route capped at nine iterations
  (`DETAILED_ROUTE_END_ITERATION=8` on make's command line), so that the top
  has a GDS and a sign-off run in this pass: 455 violations are left in the
  spine (340 shorts, 115 spacing, mostly Metal2, at x = 2000 to 2900 um);
  the router's check found 212 antenna nets, and the antenna round started
  on them was stopped (its route stood at 4,661 violations in its first
  iteration). The top was filled, extracted and streamed with
  route-6-eco2's views and GDS (`runs/chamoli_spb_route.rst`). Its
  sign-off ran in groups (`runs/chamoli_spb_signoff.rst`): design, size,
  grid, placement, equiv, parasitics, corners, macros, coverage, power,
  bench, exceptions, constrained, sdc, rtl, gatesim and mutants pass; routing (the
  455 violations), antenna (212 nets), slack (setup -1.463 ns at 129
  endpoints, hold -0.007 ns at 2), electrical (18 slew and 35 capacitance
  pins at slow), clocks (port skew 0.539 ns, clock slew at typical), ir (VDD
  1.33% against 1.3%) fail; structure and crossings failed on two
  configuration gaps (constant lane bits, scan inputs in func mode), now
  listed in `signoff/chamoli_spb.toml` with their reasons, and pass. The decks fail on the same route: drc 76 spacing and width
  markers in the spine and 32 TopMetal2 tap pin edges off the 5 nm grid
  (the tap placement now snaps them, for the next floorplan), lvs 34
  shorts; lock, levels (the partition passed its own whole run on this
  GDS), bench and goals pass.
- Own checks on the final databases (route-6-eco2, top-route-4): flat
  setup -1.463 ns and hold -0.072 ns (top registers); flat insertion
  6.77 ns and skew 2.60 ns at slow (limits 5.1 and 0.7 ns); every SRAM 0.015
  to 0.241 ns ahead of its capture flops; hold buffers 2.63% and 5.30%, channels
  36.32 um; reset X and scan flush pass on both final netlists; flat IR VDD 1.85%
  and VSS 1.69% (limit 2%); the strict antenna deck finds 2,892 markers
  on the top's GDS (no antenna repair, no diodes at the partitions' pins).
  The flat power run of the whole top on the same databases reads 39.3% of
  full load at quarter load and 8.4% at idle (both pass); `make
  power-ratio` still fails on the partition judged alone (41.9%).
- Top after top-route-4: the spine grew from 330 to 500 um (die 4114.08 x
  3209.22 um, 13.20 mm2; `doc/physical.rst`, Spine height), since about
  1,260 nets crossed a band of 1,584 tracks. Top-route-5 on that die routed
  to **0 violations** in 12 iterations (49 minutes at 10 threads; 1,079
  nets across 2,394 tracks). Extracted, it read setup -0.870 ns and hold
  -0.206 ns; the top's ECO stage (`make top-eco`, `flow/chamoli_spb/eco.tcl`:
  resizing on extracted parasitics, earlier launch clocks where the D side
  has slack, hold repair, incremental route, antenna rounds) estimated
  -0.039 ns and +0.030 ns before its route and routed to 0 violations after
  its first antenna round. The machine was shut down in its second antenna
  round, and every result of top-route-5 went with it: the figures above
  are those its logs printed, and no sign-off run or own check of
  top-route-5 exists. The top's sign-off figures below are still
  top-route-4's.
- `make signoff SIGNOFF_CORES=10`, started on commit 2d137a2 on an empty
  build folder, rebuilt both levels from the committed files and repeated
  every figure above: the partition and its ECO (SIGNOFF PASS again, same
  recorded figures), top-route-5 (0 violations in 12 iterations) and the
  top's ECO (5 antenna violations left by the router's check). The top's
  sign-off run and the own checks on it had not ended when this README was
  written, so the top has no verdict on top-route-5 (`runs/make_signoff.rst`).

| work | state |
|---|---|
| specification, interface, design review table | done, `doc/` |
| reference model and vectors | done, `model/`, `tests/cases/` |
| RTL, both levels, full size (W = 6) | done and frozen, `rtl/` |
| testbench, ten runs, mutants, coverage | done, `tb/`; mutants pass at both levels (partition 93.3% of all, 90.0% of control mutants in route-6-eco's full run), coverage 100% of lines and 99.4% of branches at the partition |
| constraints, func and shift, both levels | done, `constraints/` |
| partition: floorplan, scan, placement, tree, routing, ECO, GDS, views | done, `flow/spb_partition/`; route-6 on the outline at freeze, then the timing ECO route-6-eco2: SIGNOFF PASS in one full run; own checks: skew 1.02 ns at slow and quarter-load power open |
| top: floorplan, scan segments, placement, tree, global route | done, `flow/chamoli_spb/`; top-route-4 on route-6's views and the derived die |
| top: detailed routing, GDS, layout sign-off | first pass done, dirty: top-route-4's detailed route capped at nine iterations (455 violations), antenna round stopped (212 nets), GDS with route-6-eco2's partition, sign-off in groups failing as listed above; top-route-5 (spine 500 um) routed clean, its results lost before its ECO ended and before any sign-off |
| top: timing ECO on the routed database | written, `make top-eco`; its one full run (on top-route-5) was lost in its second antenna round |
| own checks: flat timing, clock tree, area, reset X, scan flush, power ratios, flat IR, strict antennas | written and each seen to fail on a bad input, `flow/checks/`, plus the grid check after the partition's grid (`flow/lib/grid_check.tcl`); run on the final databases of both levels (`runs/own_checks.rst`) |
| `make signoff` (both levels from a clean checkout, sign-off, own checks) | written, with both levels' ECO stages; run once on commit 2d137a2: every layout step and the partition's sign-off passed, the top's sign-off and own checks not ended (`runs/make_signoff.rst`) |
| RTL freeze, outline at freeze | freeze declared; both levels on the outline derived from the routed area: partition 2018.88 x 1353.24 um, die 4114.08 x 3209.22 um (13.20 mm2) with the spine at 500 um from top-route-5 on (3039.12 um high, 12.50 mm2, in top-route-4) |

## Targets and results

Figures come from the runs named, recorded in `runs/` (`runs/runs.csv` has
the table). The RTL of every layout figure is that of commit 9e57ad3 (the
partition's RTL is unchanged since b9c6b52). The partition's figures come
from route-6-eco2 (route-6 with the flow of commit 1d640b9, its ECO with the
flow of commit 04ee0cb) and the top's from top-route-4 (flow of commit
7eacf15 to global route, 04ee0cb after it); top-route-5's few figures come
from the flow of commit 07535fd and its ECO's from the script committed in
2d137a2. Figures of earlier runs
(route-6, route-5, top-route-3, place-12) name them. From global routing on,
both levels' flows see sign-off's wire capacitance at each corner (1.12
times nominal at slow, 0.88 at fast).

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
| top setup at slow | no negative slack | -1.463 ns, 129 endpoints (routed with 455 violations left; +0.022 ns at global route) | top sign-off, top-route-4 |
| top hold | no negative slack | -0.007 ns, 2 endpoints | top sign-off, top-route-4 |
| top layout | no violation | top-route-5: 0 router violations (its GDS lost before sign-off); top-route-4: 455 router violations (340 shorts), 212 antenna nets; drc: 76 spacing and width markers, 32 off-grid tap pin edges; lvs: 34 shorts | top sign-off, top-route-4 |
| flat timing across both levels | no negative slack | setup -1.463 ns at slow, hold -0.072 ns at fast (between top registers); shift mode meets setup | `make check-flat`, route-6-eco2 and top-route-4 |
| channels between partitions | at most 40 um | 36.32 um | `make check-area`, top-route-4 |
| hold buffers | under 10% of cell area | partition 2.63%, top 5.30% | `make check-area`, route-6-eco2 and top-route-4 |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | flat across both levels: 6.77 ns and 2.60 ns at slow, 4.20 ns and 1.57 ns at typical; the partition alone 3.50 ns and 1.02 ns at slow (0.63 typical, 0.40 fast) | `make check-clock`, `make check-clock-partition` |
| static IR drop at 1.25 times full load | at most 2% | sign-off's ir: partition 0.059% (route-6-eco2, ideal supplies at its pins); top VDD 1.328%, VSS within 1.3% (top-route-4, five taps per rail, the partitions as their views); flat with the partition grids at 1.25 times full load (296 mW): VDD 1.85%, VSS 1.69% (route-6-eco2 in top-route-4's routed top), worst on the top's east and west edges in the spine | `make ir-flat`, sign-off ir |
| partition cells | 34,000 in the limits (17,000 planned) | 49,465 at synthesis with ABC buffers | synthesis |
| top cells | 20,000 in the limits (10,000 planned) | 26,572 at synthesis (top-route-4); 30,549 placed in place-12 | synthesis, place-12 |
| idle power | at most 15% of full load | 8.4% for the whole top, flat with four partitions (route-6-eco2 in top-route-4; 204.48 mW of cells at full load); 0.1% for the partition alone (route-6-eco2) | `make power-ratio` |
| quarter-load power | at most 40% of full load | 39.3% for the whole top (route-6-eco2 in top-route-4); 41.9% for the partition alone (route-6-eco2: 14.77 of 35.28 mW) | `make power-ratio` |
| scan | full scan, 8 chains | partition 2 x 2,668 flops, top chains 3,248 flops (3,242 on chain 7), each flushed on the final netlists; no control output unknown after reset at either level | `flow/checks/sim/check.sh` (`make sim-checks`) |
| antennas at the partitions' edges | none | 2,892 markers of the strict deck on the top's GDS (Ant.b: Metal2 24, Metal3 420, 612 on each of Metal4 to TopMetal2), streamed without antenna repair and without diodes at the partitions' pins | `make check-antenna-strict` |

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
    make top-eco                 # timing ECO and antenna rounds on a copy of the routed top (variant <variant>-eco), then final report and GDS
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
