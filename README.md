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

The routed top of the sixth `make signoff` run (variant base-eco6, drawn by
`make top-routed-image TOP_VARIANT=base-eco6`): the four partitions as their
abstracts with the TopMetal1 supply pairs over them, and the 500 um spine
between them filled with the top's routing. Its clock tree, drawn by
`make clock-image` over the outline, is in `runs/chamoli_spb_clock.png`: the
trunk on the spine centre line from the clk port to the two branch ends
between the partition clock pins, and the tap tree of the top's registers.

## Targets and results

**The block is not signed off.** Both levels pass their full sign-off runs
(SIGNOFF PASS) on the current recipe, but the project's own checks still
miss three targets on the final top: the partition's quarter-load power
ratio (46.7%), the whole top's (41.9%) and the strict antenna count at the
partition crossings. The partition's fast timing view is also 0.036 ns
optimistic against flat timing at its outputs. The flat clock insertion and skew, missed on the
earlier recipe, had not been measured on this one when these figures were
written. The
figures come from the sixth `make signoff` run, recipe of commit 249295d
(`runs/make_signoff.rst`): the partition's layout, ECO and views kept from
the fifth run with their inputs unchanged, the top routed again on the
fitted wire RC, and its final ECO pass run again with the fanout split into
the variants base-eco5 and base-eco6, on which the top's sign-off and the
own checks ran. No run of this recipe has started from an empty build
folder.

| target (specification) | measured | run |
|---|---|---|
| partition sign-off: SIGNOFF PASS | **SIGNOFF PASS**, 30 passed: setup +0.105 ns at slow, hold +0.031 ns at fast, 48.885 mW | sixth run, partition base-eco |
| top sign-off: SIGNOFF PASS | **SIGNOFF PASS**, 30 passed: setup +0.129 ns at slow, hold +0.014 ns at fast, 243.88 mW, cell area 600,200 um2 | `signoff run signoff/chamoli_spb.toml --record` on base-eco6 |
| clk 120.24 MHz at slow, hold at fast, both modes | sign-off above; flat setup +0.105 ns at slow and hold +0.014 ns at fast in both modes; the partition's fast view is 0.036 ns optimistic at its outputs (limit 20 ps) | `make check-flat`, base-eco6 |
| full scan, shift at 25 MHz | sign-off shift mode passes; chain flush in simulation: see `runs/own_checks.rst` | sign-off, base-eco6 |
| input delay 3.7 ns, output delay 3.3 ns | met in sign-off (port budgets from the mean clock arrival) | sign-off, base-eco6 |
| insertion at most 5.1 ns, skew at most 0.7 ns | open: 6.591 ns and 1.496 ns at slow on the earlier recipe's final top; see `runs/own_checks.rst` for base-eco6 | `make check-clock` |
| hold buffers under 10% of cell area | 3.38% in the partition; top: see `runs/own_checks.rst` | `make check-area` |
| partition outline 1.5:1 at 52%, channels at most 40 um | partition utilization 55.3% (target 52 +- 5); channels 36.32 um | `make check-area` |
| latency at most 24 cycles | 22 cycles | sign-off bench, both levels |
| static IR at most 2% per rail at 1.25 x full load | flat, partition grids inside the top's: VDD 1.39%, VSS 1.32%; sign-off IR passes at both levels | `make ir-flat`, base-eco6 |
| idle at most 15%, quarter load at most 40% | partition alone: idle 0.1%, **quarter 46.7%**; whole top flat: idle 5.8%, **quarter 41.9%** | `make power-ratio`, base-eco6 |
| kit antenna rules on the top's GDS (no waiver) | sign-off antenna check passes; **560 items** by the stricter deck at the partition crossings | `make check-antenna-strict`, base-eco6 |
| global route against extraction within about 0.15 ns | 0.430 ns (was 1.451 ns) | `runs/rc_calibration.rst` |

## Status

Closed in this recipe: the top ECO's DRT-0206 stop (the clock trunk's nets
are routed again in every pass), the flat setup miss into the partition
clock gates (now +0.105 ns), the top's clock fanout over 8 (split in the
final ECO pass), and the power check's VCD read (the SRAM models' real
variables broke OpenSTA's `read_vcd`, see `runs/own_checks.rst`). The global
route's wire RC is fitted to extraction (`runs/rc_calibration.rst`).

Open, each in `signoff/pending` with its figure: the quarter-load power
ratios (the partition alone 46.7%, the whole top 41.9%; its clock tree is buf_16 throughout, and a
buf_4 tree cut the tree's power to 24.0 of 62.6 mW at the clock tree stage
but made the latest sink 0.59 ns later, `runs/partition_clock_power_trials.rst`),
the flat clock insertion and skew, the strict antenna check at the partition
pins, the remaining gap between global route and extraction, and one
`make signoff` of the final recipe from an empty build folder. No release
has been made. CI (`make ci`) passes, 10 of 10 steps.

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

`make ci` runs the model's unit checks, checks that the committed vectors
equal a fresh generation, runs `signoff --only lock,design,bench,mutants` at
the top, the coverage script, `lock,design,bench` at the partition, takes the
partition through placement with its constraint, target and early sign-off
checks, and runs the early sign-off check of the top on its synthesized
netlist. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.
