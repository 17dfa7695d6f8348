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

The routed top of the eighth `make signoff` run (variant base-eco4, drawn by
`make top-routed-image TOP_VARIANT=base-eco4`): the four partitions as their
abstracts with the TopMetal1 supply pairs over them, and the 500 um spine
between them filled with the top's routing. Its clock tree, drawn by
`make clock-image` over the outline, is in `runs/chamoli_spb_clock.png`: the
trunk on the spine centre line from the clk port to the two branch ends
between the partition clock pins, and the tap tree of the top's registers.

## Targets and results

**The block is not signed off.** Both levels give SIGNOFF PASS on the
databases of one `make signoff` run from an empty build folder, but the
project's own checks still miss four targets on that build: the quarter-load
power ratio (partition 46.7%, whole top 41.9%), the flat clock insertion and
skew (5.801 and 1.181 ns at slow), the partition's own clock skew (0.830 ns
at slow) and the strict antenna count on the top's GDS (110 items, from 560).
Each stands in `signoff/pending` with its figure and cause.

The figures come from the eighth `make signoff` run, on the recipe of commit
b0e8594 from a clean clone and an empty build folder, started at 02:44 and
ended at 06:56 (`runs/make_signoff.rst`). That run's own top sign-off failed
only its record check, because the recipe moved the top's cell area and wire
length by more than 2%; `signoff run --record` on the same databases gave
SIGNOFF PASS and wrote `runs/signoff.csv`, and a plain `signoff run` after it
gave SIGNOFF PASS with all 31 checks, the record check included. The commits after b0e8594 change
records, documents, `runs/signoff.csv` and the hand-off view scripts
(`flow/handoff/`), none of which changes what `make signoff` builds.

| target (specification) | measured | run |
|---|---|---|
| partition sign-off: SIGNOFF PASS | **SIGNOFF PASS**, 30 passed: setup +0.105 ns at slow, hold +0.031 ns at fast, 48.885 mW, cell area 900,986 um2 | eighth run, partition base-eco |
| top sign-off: SIGNOFF PASS | **SIGNOFF PASS**, 31 passed (after `--record`; the run's own top sign-off failed only the record check): setup +0.099 ns at slow, hold +0.020 ns at fast, 245.16 mW, cell area 614,144 um2, wire 4,034,010 um | eighth run, top base-eco4 |
| clk 120.24 MHz at slow, hold at fast, both modes | sign-off above; flat setup +0.099 ns at slow and hold +0.021 ns (func) and +0.020 ns (shift) at fast; partition views against flat at most 0.016 ns optimistic at slow and 0.006 ns at fast (limit 20 ps) | `make check-flat`, eighth run |
| full scan, shift at 25 MHz | sign-off shift mode passes; flat shift setup +25.460 ns; chain flush in simulation passes at both levels (8 top chains of 3,242 to 3,248, 2 partition chains of 2,668) | eighth run |
| input delay 3.7 ns, output delay 3.3 ns | met in sign-off (port budgets from the mean clock arrival) | sign-off, eighth run |
| insertion at most 5.1 ns, skew at most 0.7 ns | **5.801 ns and 1.181 ns at slow**, skew **0.816 ns** at typical; fast 2.579 and 0.614 ns; partition alone 3.898 ns and **0.830 ns** at slow | `make check-clock`, `make check-clock-partition`, eighth run |
| hold buffers under 10% of cell area | 3.38% in the partition, 1.35% at the top | `make check-area`, eighth run |
| partition outline 1.5:1 at 52%, channels at most 40 um | partition utilization 55.3% (target 52 +- 5); channels 36.32 um | `make check-area`, eighth run |
| latency at most 24 cycles | 22 cycles | sign-off bench, both levels |
| size: about 78,000 placed instances (estimate) | 244,906 standard cells placed (4 x 53,009 in the partitions, 32,870 at the top), fill left out; the estimate is not reached at the smallest window depth, see `doc/physical.rst` | eighth run |
| static IR at most 2% per rail at 1.25 x full load | flat, partition grids inside the top's: VDD 1.39%, VSS 1.36%; sign-off IR passes at both levels | `make ir-flat`, eighth run |
| idle at most 15%, quarter load at most 40% | partition alone: idle 0.1%, **quarter 46.7%**; whole top flat: idle 5.9%, **quarter 41.9%** | `make power-ratio`, eighth run |
| kit antenna rules on the top's GDS (no waiver) | sign-off antenna check passes; **110 items** on 11 cells by the stricter deck (560 on the seventh run) | `make check-antenna-strict`, eighth run |
| global route against extraction within about 0.15 ns | 0.118 ns (GRT -0.020 ns, extracted -0.138 ns; 0.430 ns on the seventh run) | eighth run, `runs/rc_calibration.rst` |

## Status

Release 1.0 is the recipe of commit 06df724, built by the seventh
`make signoff` run, with its hand-off views, power and IR reports and
integration figures (`runs/release_1.0.rst`, `doc/integration.rst`,
`runs/handoff.rst`, `runs/power_ir.rst`). It is a release of a block that is
not signed off. The eighth run's recipe (b0e8594) is the current one; its
hand-off views are recorded in `runs/handoff.rst`, while the power and IR
maps of `runs/power_ir.rst` are still those of the seventh run.

Closed: one `make signoff` of the current recipe from an empty build folder
gives SIGNOFF PASS at both levels; the partition's timing views agree with
flat timing within 20 ps at every corner and mode (the fast view was
0.036 ns optimistic); the gap between the top's global route and extraction
is 0.118 ns (was 0.430 ns); the strict antenna items on the nets that
partition outputs drive (34 of 47 cells on the seventh run, none now).

Open, each in `signoff/pending` with its figure and cause:

- Quarter-load power. The partition's clock tree is buf_16 throughout and
  costs 5.79 mW ahead of the gates at every load. A buf_4 tree (t3), routed
  with a workaround for two faults inside the tool, reads 39.7% at quarter
  load before its ECO, with extracted setup 0.18 ns worse than the present
  tree's; its ECO, sign-off and the top on it are still to be run
  (`runs/partition_clock_power_trials.rst`).
- Flat clock insertion and skew, and at the fast corner three SRAM clocks in
  each partition 7 to 66 ps behind their capture registers.
- The partition's own clock skew, 0.830 ns at slow (`make check-clock-partition`).
- Strict antennas: 110 items on 11 cells, 6 of them hold buffers on
  partition input ports inside the partition (`runs/antenna_strict.rst`).

CI (`make ci`) passes, 10 of 10 steps.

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
    make rc-calibration TOP_VARIANT=base RC_LABEL=...   # fits flow/chamoli_spb/rc_table.tcl, the top's global-route wire RC, to a routed top's extraction
    make top-antenna             # antenna repair on a copy of the routed top, round by round, then fill, final report and GDS
    make check-flat check-clock check-area sim-checks power-ratio ir-flat
    make check-antenna-strict    # the strict antenna deck on the top's GDS (check-antenna-strict-fault: its fault case)
    make antenna-strict-cells    # the cell under each strict antenna item and the drivers of its nets

`make ci` runs the model's unit checks, checks that the committed vectors
equal a fresh generation, runs `signoff --only lock,design,bench,mutants` at
the top, the coverage script, `lock,design,bench` at the partition, takes the
partition through placement with its constraint, target and early sign-off
checks, and runs the early sign-off check of the top on its synthesized
netlist. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.
