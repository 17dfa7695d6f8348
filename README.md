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

The routed partition (run route-3): SRAMs in the corners with their pin edges
facing the logic band, ports on the north edge, Metal5 and TopMetal1 shown.

## Status

The RTL is frozen at commit 9e57ad3 (see below). Both levels are placed and
have their clock trees at 120.24 MHz. The design is **not signed off**.

- Partition: routed to GDS in run route-3 and signed off in full on it, which
  ends SIGNOFF FAIL on setup (-0.90 ns), hold (-0.095 ns) and slew, listed in
  `signoff/pending` (`runs/spb_partition_signoff.rst`). The cause of the setup
  miss was found: sign-off times the slow corner with 12% more wire
  capacitance than the flow's nominal estimates and SPEF
  (`runs/spb_partition_eco.rst`). A timing ECO on the routed database closed
  it before routing (+0.105 ns setup, +0.050 ns hold with margins) but its
  incremental detailed route failed, so the fix went into the flow instead:
  per-corner wire capacitance from global routing on, rebuffer chains taken
  out, SRAM clock leads reset and a second repair (run route-4, this commit's
  flow). Route-4's detailed route reached 0 violations; the flow's antenna rounds (14 diodes, then one a round, up to its limit of five) and its finish step were still running when this pass ended, so route-4 has no GDS or sign-off figures yet (`runs/spb_partition_eco.rst`).
- Top: global route without overflow (top-grt-4). Its detailed route reached
  0 violations after 32 iterations (3 h 50 min); the flow's antenna repair
  then inserted 489 diodes and its second route began at 21,810 violations,
  and was stopped, so the top has no routed database, no GDS and no layout
  sign-off (`runs/chamoli_spb_route.rst`). The top's sign-off checks that
  need no layout were run: lock, design, bench, coverage and mutants pass.

| work | state |
|---|---|
| specification, interface, design review table | done, `doc/` |
| reference model and vectors | done, `model/`, `tests/cases/` |
| RTL, both levels, full size (W = 6) | done and frozen, `rtl/` |
| testbench, ten runs, mutants, coverage | done, `tb/`; mutants pass at both levels (top 2 of 2 items, partition 2 of 2), coverage 98.9% of lines and 99.3% of branches |
| constraints, func and shift, both levels | done, `constraints/` |
| partition: floorplan, scan, placement, tree, routing, GDS, views | done, `flow/spb_partition/`; route-3 signed off with setup, hold and slew misses; route-4 (flow of this commit) through detailed routing in its antenna rounds, no GDS or sign-off figures yet |
| top: floorplan, scan segments, placement, tree, global route | done, `flow/chamoli_spb/`; placed -0.02 ns, -0.147 ns at global route (nominal parasitics) |
| top: detailed routing, GDS, views, layout sign-off | open: the second route after the antenna repair was stopped within this pass |
| own checks: flat timing, clock tree, area, reset X, scan flush, power ratios, flat IR | written and each seen to fail on a bad input, `flow/checks/`; results in `runs/own_checks.rst` for the partition; the top's need its final database |
| `make signoff` (both levels from a clean checkout, sign-off, own checks) | written; not yet run end to end |
| RTL freeze, outline at freeze | freeze declared; the outline derived from the routed area differs from the built one (open) |

## Targets and results

Figures come from the runs named, recorded in `runs/` (`runs/runs.csv` has
the table). The RTL of every layout figure is that of commit 9e57ad3 (the
partition's RTL is unchanged since b9c6b52). The partition's routed figures
(route-3) come from the flow scripts of commit 02d5774; route-4, with the
per-corner wire capacitance of commit c1e069b, has figures only from its
global route so far. The top's figures come from its placement (place-12),
tree (top-cts-3) and global route (top-grt-4), made with the hooks of commit
8f9074b. Setup and hold from the flow before route-4 are on nominal
parasitics, against which sign-off's slow corner adds 12% of wire
capacitance.

| target | specification | measured | source |
|---|---|---|---|
| hits accepted per crossing | at least 24 | 24 | bench, workload run |
| space points per crossing | at least 12 | 12 | bench, workload run |
| release latency | at most 24 cycles | 22 cycles | bench, workload run |
| partition setup at slow, 8.3167 ns | no negative slack | -0.90 ns, 50 endpoints (routed, sign-off) | partition sign-off, route-3 |
| partition hold | no negative slack | -0.095 ns at fast, 11 endpoints (routed, sign-off) | partition sign-off, route-3 |
| SRAM clock ahead of capture flops | 0 to 0.5 ns | route-3 routed, slow: -0.051 to +0.135 ns (two SRAMs behind); route-4 at global route: 0.22 to 0.31 ns after three moves | `make check-clock-partition` (scaled SPEF), route-4-grt |
| partition outline | 1.5:1 at 52% | built 2048.64 x 1364.58 um (50.9%); derived at freeze 2018.88 x 1353.24 um | route-3, `flow/lib/outline.tcl` |
| die | from the outline | 4173.60 x 3061.80 um (12.78 mm2) built; 4114.08 x 3039.12 um (12.50 mm2) from the outline derived at freeze | `doc/physical.rst` |
| top setup at slow | no negative slack | -0.02 ns placed; -0.059 ns after the tree; -0.147 ns at global route | top place-12, top-cts-3, top-grt-4 |
| channels between partitions | at most 40 um | 36.32 um | `make check-area` |
| hold buffers | under 10% of cell area | partition 1.8%, top 4.3% (after the tree) | `make check-area` |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | partition 3.49 ns, 0.93 ns at slow (0.59 typ, 0.39 fast); top registers about 6.5 ns | `make check-clock-partition`, top-cts-3 |
| static IR drop at 1.25 times full load | at most 2% | VDD 1.03%, VSS 1.86% (partition routed, top placed; two solutions added) | `make ir-flat` |
| partition cells | 34,000 in the limits (17,000 planned) | 49,465 at synthesis with ABC buffers | synthesis |
| top cells | 20,000 in the limits (10,000 planned) | 26,576 at synthesis, 30,549 placed | top place-12 |
| idle power | at most 15% of full load | 0.1% (partition, routed, with SPEF) | `make power-ratio` |
| quarter-load power | at most 40% of full load | 42.0% (partition, routed, with SPEF) | `make power-ratio` |
| scan | full scan, 8 chains | partition 2 x 2,668 flops (routed); top chains 3,231 to 3,233 flops (placed), each flushed | `make sim-checks` |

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
    make signoff                 # both levels to GDS, sign-off and the own checks
    make spb_partition-final     # partition through routing and GDS
    make spb_partition-final-views   # its abstract and one timing view per corner
    make top-final               # the top through routing and GDS
    make check-flat check-clock check-area sim-checks power-ratio ir-flat

`make ci` runs the model's unit checks, checks that the committed vectors
equal a fresh generation, runs `signoff --only lock,design,bench,mutants` at
the top, the coverage script, `lock,design,bench` at the partition, takes the
partition through placement with its constraint, target and early sign-off
checks, and runs the early sign-off check of the top on its synthesized
netlist. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.
