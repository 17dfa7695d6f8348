# Chamoli-SPB

Chamoli-SPB is the stereo space-point builder of one sector of the muon
small-wheel trigger. It takes eight 32-bit plane streams (four horizontal,
two tilted by +1.5 degrees, two by -1.5 degrees), sorts hits by bunch crossing
into sixteen two-port 512x32 SRAMs, pairs every horizontal hit with U and V
hits inside a coincidence window, and sends up to 12 space points per crossing
to the track fitter on four 48-bit lanes. It runs at 120.24 MHz in IHP SG13G2,
as a top level (`chamoli_spb`) with four copies of one hardened partition
(`spb_partition`), one per radial zone.

![routed top](runs/chamoli_spb_routed.png)

The routed top, variant base-eco5 (`make top-routed-image
TOP_VARIANT=base-eco5`): the four partitions as their abstracts with the
TopMetal1 supply pairs over them, and the 500 um spine between them filled
with the top's routing. Its clock tree, drawn by `make clock-image` over the
outline of an earlier run, is in `runs/chamoli_spb_clock.png`: the trunk on
the spine centre line from the clk port to the two branch ends between the
partition clock pins, and the tap tree of the top's registers.

## Targets and results

**The block is not signed off.** Both levels give SIGNOFF PASS on the
final databases (the top after `signoff run --record`, see below), but the
project's own checks still miss targets on them: the quarter-load power
ratio (partition 46.6%, whole block 41.7%), the flat clock insertion and
skew at slow (5.792 and 1.030 ns), the partition's own clock skew
(0.739 ns at slow), the SRAM clock windows at fast, and the partition's
timing views against flat timing (0.027 ns optimistic at slow, against
20 ps). Each stands in `signoff/pending` with its figure and cause. The
strict antenna count on the top's GDS (8 items on one top flop at 200.4
against 200) is under Known issues.

The final databases are the partition `base-eco` and the top `base-eco5`.
The figures come from the tenth `make signoff` run, on the recipe of commit
49c805b, from 22:14 to 23:49 (`runs/make_signoff.rst`). That run kept
every stage of the ninth run, which built both levels from an empty build
folder on commit 5070706, and added the top's clock pin pass
(`flow/chamoli_spb/eco_clock_pins.tcl`). Later commits change records,
documents and comments only.

| target (specification) | measured | run |
|---|---|---|
| partition sign-off: SIGNOFF PASS | **SIGNOFF PASS**, 30 passed: setup +0.061 ns at slow, hold +0.035 ns at fast, 48.87 mW, cell area 905,080 um2 | tenth run, partition base-eco |
| top sign-off: SIGNOFF PASS | **SIGNOFF PASS**, 30 passed with `--record`; a plain run with that record committed: **SIGNOFF PASS**, 31 passed, the record check included. Setup +0.068 ns at slow, hold +0.031 ns at fast, clock slew 106.0 ps at typical, IR 1.04%, 244.54 mW, cell area 625,186 um2, wire 4,039,514 um. The run's own top sign-off failed only its record check (excepted endpoints 9,852 against 9,850 recorded) | tenth run, top base-eco5 |
| clk 120.24 MHz at slow, hold at fast, both modes | sign-off above; flat setup +0.054 ns (func) at slow, hold +0.031 ns (func and shift) at fast; shift setup +25.685 ns at slow; partition views against flat: **0.027 ns optimistic at slow** (`u_part2/cfg_flush`, an input), 0.020 ns at fast (limit 20 ps) | `make check-flat`, tenth run |
| full scan, shift at 25 MHz | sign-off shift mode passes; flat shift setup +25.685 ns; chain flush in simulation passes at both levels (8 top chains of 3,242 to 3,248, 2 partition chains of 2,668) | tenth run |
| input delay 3.7 ns, output delay 3.3 ns | met in sign-off (port budgets from the mean clock arrival) | sign-off, tenth run |
| insertion at most 5.1 ns, skew at most 0.7 ns | **5.792 ns and 1.030 ns at slow**; typical 3.691 and 0.687 ns; fast 2.547 and 0.518 ns, with the SRAM clocks of `u_sram_h01` and `u_sram_h23` in each partition 14 to 49 ps behind their capture registers; partition alone 3.807 ns and **0.739 ns** at slow | `make check-clock`, tenth run; `make check-clock-partition`, ninth run |
| hold buffers under 10% of cell area | 3.34% in the partition, 1.25% at the top | `make check-area`, tenth run |
| partition outline 1.5:1 at 52%, channels at most 40 um | partition utilization 55.5% (target 52 +- 5); channels 36.32 um | `make check-area`, tenth run |
| latency at most 24 cycles | 22 cycles | sign-off bench, both levels |
| size: about 78,000 placed instances (estimate) | 250,375 standard cells placed (4 x 53,736 in the partitions, 35,431 at the top, diodes included), fill left out; the estimate is not reached at the smallest window depth, see `doc/physical.rst` | tenth run |
| static IR at most 2% per rail at 1.25 x full load | flat, partition grids inside the top's: VDD 1.36%, VSS 1.37%; sign-off IR passes at both levels | `make ir-flat`, tenth run |
| idle at most 15%, quarter load at most 40% | partition alone: idle 0.1%, **quarter 46.6%** (20.62 of 44.22 mW); whole block flat: idle 5.6%, **quarter 41.7%** (95.57 of 229.36 mW) | `make power-ratio`, tenth run |
| kit antenna rules on the top's GDS (no waiver) | sign-off antenna check passes; **8 items** on 1 top cell by the stricter deck (Ant.b, Metal4 to TopMetal2: one flop at 200.4 against 200), none on a partition cell or on a net with a partition pin | `make check-antenna-strict`, tenth run |
| kit DRC on the top's GDS, the recommended TM2.bR included | sign-off DRC passes; TM2.bR: 0 markers | `make check-drc-topmetal2`, tenth run |
| global route against extraction within about 0.15 ns | 0.078 ns (GRT +0.067 ns, extracted -0.011 ns before the ECO) | ninth run, top base |

## Status

The final databases carry the antenna repair (diodes beside every gate on
the nets that cross a partition's edge or enter an SRAM), the 5 um gap
between the TopMetal2 edge straps, and the clock pin pass. Their hand-off
views (`make views`), power and IR reports per workload (`make
power-reports`) and integration figures (`make integration-figures`) were
built on them in the tenth run (`runs/handoff.rst`, `runs/power_ir.rst`,
`doc/integration.rst`). Release 1.0 (`runs/release_1.0.rst`) is the
seventh run's layout, which lacks all three.

Open, each in `signoff/pending` with its figure and cause:

- Quarter-load power. The clock ahead of the partition's gates runs at full
  rate at every load, 5.75 mW a partition, most of it in the delay strings
  that the tree builder's latency balancing inserted. Cutting their inner
  stages to buf_8 read 39.9% for the whole block in a flat what-if session;
  it changes the partition's views, so the top must be built again on them.
- Flat clock insertion and skew at slow. The partition's clock path holds a
  string of 31 buf_16 delay stages (3.0 ns at slow) from the same
  balancing. At fast the SRAM clocks of `u_sram_h01` and `u_sram_h23` in
  each partition are 14 to 49 ps behind their capture registers.
- The partition's own clock skew, 0.739 ns at slow.
- The partition's timing views against flat timing: with each pin now
  driven at the views' edge, the inputs read 0.008 to 0.027 ns optimistic
  at slow and the outputs up to 0.025 ns pessimistic. The views tabulate
  each input check at only four input transitions, and the straight line
  between the first two (0.019 and 0.516 ns) lies up to 0.022 ns under the
  check at the 0.2 to 0.3 ns edges that the top drives. Tabulating at the
  kit's seven points changes the views, so the top must be built again.

## Known issues

Faults against the kit's rules that sign-off does not show, found by the
layout checks on the GDS. Each is named as the layout check names it.

- `chamoli_spb:antenna`: 1 gate over the limit by `make
  check-antenna-strict` on the top base-eco5, the flop
  `u_filter3.filter_plane[7].word[6]` (sg13g2_sdfrbpq_1), a top cell on top
  nets: ratio 200.4 against 200, from Metal4 (Ant.b, 2 items on each of
  Metal4, Metal5, TopMetal1 and TopMetal2; `runs/antenna_strict.rst`). The
  router's check_antennas and sign-off's antenna check pass its nets.

CI (`make ci`) passes, 11 of 11 steps.

## Scripts outside the build

These scripts served single runs and are not called by `make signoff` or
CI. Each runs on the tree of the commit named.

| file | what it does | commit |
|---|---|---|
| `flow/chamoli_spb/route_resume.tcl` | resumes a stopped detailed route of the top from its wires (`runs/chamoli_spb_route.rst`) | 2d137a2 |
| `flow/spb_partition/clock_trial_report.tcl` | reads a clock tree trial's stage database (`runs/partition_clock_power_trials.rst`) | e81a4a1 |
| `runs/partition_t3_route_repair.patch` | the buf_4 tree trial's route repair and tree setting, applied with `patch -p1` | b0e8594 |
| `flow/lib/outline.tcl` | derives the partition outline from a routed database (`doc/physical.rst`) | 8f9074b |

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
    make top-eco TOP_VARIANT=base-eco4 TOP_ECO_VARIANT=base-eco5 TOP_ECO_PASS=clock_pins   # the clock pin pass, the top's final database
    make top-routed-image TOP_VARIANT=base-eco5   # runs/chamoli_spb_routed.png
    make rc-calibration TOP_VARIANT=base RC_LABEL=...   # fits flow/chamoli_spb/rc_table.tcl, the top's global-route wire RC, to a routed top's extraction
    make top-antenna             # antenna repair on a copy of the routed top, round by round, then fill, final report and GDS
    make check-flat check-clock check-area sim-checks power-ratio ir-flat
    make check-antenna-strict    # the strict antenna deck on the top's GDS (check-antenna-strict-fault: its fault case)
    make check-drc-topmetal2     # TM2.bR on the top's GDS (check-drc-topmetal2-fault: its fault case)
    make antenna-strict-cells    # the cell under each strict antenna item and the drivers of its nets
    make views                   # hand-off views of both levels from their final databases (build/handoff/)
    make power-reports           # power by group and static IR for each workload (build/power_reports/)
    make integration-figures     # pins, taps, clock arrivals and port slacks of the final top (build/integration/)

`make ci` runs the model's unit checks, checks that the committed vectors
equal a fresh generation, runs `signoff --only lock,design,bench,mutants` at
the top, the coverage script, `lock,design,bench` at the partition, takes the
partition through placement with its constraint, target and early sign-off
checks, and runs the early sign-off check of the top on its synthesized
netlist, and the fault case of the TM2.bR check. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.
