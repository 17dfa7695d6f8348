run,level,synth_cells,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances,utilization_pct,record
synth-1,spb_partition,95602,synthesis,,,,,,1088877,95602,,spb_partition_first_synthesis.rst
place-1,spb_partition,51941,detailed placement,-0.641,-126.375,-0.252,,,809433,52485,69.9,spb_partition_placement.rst
place-2,spb_partition,48667,detailed placement,-0.776,-16.085,,,,744361,48237,66.6,spb_partition_placement.rst
place-2-repair,spb_partition,48667,placement timing repair,-0.403,-3.852,-0.005,,,753036,48798,67.1,spb_partition_placement.rst
place-3,spb_partition,52655,detailed placement,0.047,0.000,-0.253,,,753925,49554,67.1,spb_partition_placement.rst
place-3-repair,spb_partition,52655,placement timing repair,0.032,0.000,-0.002,,,760600,49962,67.4,spb_partition_placement.rst
cts-trial,spb_partition,52655,clock tree (trial),0.008,0.000,0.027,,,921394,54036,75.4,spb_partition_cts_trial.rst
place-4,spb_partition,48521,detailed placement,0.044,0.000,-0.257,,,696902,46061,64.7,spb_partition_placement.rst
place-4-repair,spb_partition,48521,placement timing repair,0.019,0.000,-0.007,,,704187,46507,65.1,spb_partition_placement.rst
place-5-repair,spb_partition,48521,placement timing repair,0.191,0.000,0.003,,,705406,46649,47.0,spb_partition_placement.rst
top-place-1,chamoli_spb,26785,detailed placement,-2.90,-462.44,,,,568025,34341,49.8,chamoli_spb_placement.rst
top-place-2,chamoli_spb,26785,placement timing repair,-1.88,-201.74,,,,552316,31857,,chamoli_spb_placement.rst
top-place-4,chamoli_spb,,placement timing repair,-0.56,-49.31,,,,548495,31451,,chamoli_spb_placement.rst
top-place-5,chamoli_spb,25612,placement timing repair,-1.29,-87.85,,,,552677,32097,48.4,chamoli_spb_placement.rst
top-place-6,chamoli_spb,25612,placement timing repair,-1.17,-86.24,,,,554345,32092,,chamoli_spb_placement.rst
top-place-6-grt-derated,chamoli_spb,25612,global route on the placement,,,,67996,,554345,32092,,chamoli_spb_spine_congestion.rst
top-place-6-grt,chamoli_spb,25612,global route on the placement,,,,3064,,554345,32092,,chamoli_spb_spine_congestion.rst
top-place-7,chamoli_spb,25612,placement timing repair,-0.16,-1.14,,,,560336,32863,41.9,chamoli_spb_placement.rst
top-place-7-grt,chamoli_spb,25612,global route on the placement,,,,2291,,560336,32863,41.9,chamoli_spb_spine_congestion.rst
place-6-repair,spb_partition,49465,placement timing repair,0.103,0.000,0.004,,,713389,47122,47.3,spb_partition_placement.rst
top-place-8,chamoli_spb,,global placement (stopped RSZ-2008),,,,,,,,,chamoli_spb_spine_congestion.rst
top-place-9,chamoli_spb,,detailed placement (failed DPL-0036),,,,,,,,,chamoli_spb_spine_congestion.rst
top-place-10,chamoli_spb,25221,placement timing repair,-2.68,-563.04,0.14,,,557249,32144,,chamoli_spb_placement.rst
top-place-10-grt,chamoli_spb,25221,global route on the placement,,,,6525,,557249,32144,,chamoli_spb_spine_congestion.rst
place-7-repair,spb_partition,49465,placement timing repair,0.103,0.000,0.004,,,713389,47122,47.3,spb_partition_placement.rst
top-place-11,chamoli_spb,26375,placement timing repair,-1.24,-30.97,0.16,,,580091,35069,,chamoli_spb_placement.rst
top-place-12,chamoli_spb,26576,placement timing repair,-0.02,-0.02,0.25,,,532574,30549,,chamoli_spb_placement.rst
route-1,spb_partition,49465,detailed route (stock tree),-0.279,,-0.009,0,0,,,,spb_partition_route.rst
route-3-cts,spb_partition,49465,clock tree with reset tree and useful skew,0.002,,0.050,,,,,,spb_partition_route.rst
route-3-grt,spb_partition,49465,global route,-0.292,-0.3,-0.009,0,,,,,spb_partition_route.rst
route-3,spb_partition,49465,detailed route and sign-off timing,-0.899,-12.71,-0.095,0,0,812189,,50.9,spb_partition_route.rst
top-cts-1,chamoli_spb,26576,clock tree (stock balance),-4.078,,,,,,,,chamoli_spb_route.rst
top-cts-2,chamoli_spb,26576,clock tree (delay strings trimmed),-0.784,-2.3,0.050,,,,,,chamoli_spb_route.rst
top-cts-3,chamoli_spb,26576,clock tree (launch registers early),-0.059,-0.1,0.050,,,,,,chamoli_spb_route.rst
top-grt-3,chamoli_spb,26576,global route (floorplan derate 0.15),,,,8861,,,,,chamoli_spb_route.rst
top-grt-4,chamoli_spb,26576,global route (derate 0 set at global route),-0.147,-0.1,-0.002,0,,,,,chamoli_spb_route.rst
top-route-1,chamoli_spb,26576,detailed route (0 violations at iteration 32; stopped in the route after the antenna repair),,,,0,21810,,,,chamoli_spb_route.rst
route-4-grt,spb_partition,49465,global route with per-corner wire RC and second repair,0.005,0.0,0.086,0,,,,,spb_partition_eco.rst
route-4,spb_partition,49465,detailed route (0 violations; lost with its machine in the second antenna round),,,,,0,,,,spb_partition_eco.rst
top-route-2,chamoli_spb,26576,detailed route without the antenna loop (lost with its machine at iteration 4),,,,,3131,,,,chamoli_spb_route.rst
route-5-grt,spb_partition,49465,global route with per-corner wire RC and second repair (route-4's flow),0.005,0.0,0.086,0,,,,,spb_partition_eco.rst
route-5,spb_partition,49465,detailed route and sign-off timing,-0.602,-5.37,-0.006,0,0,818387,,51.1,spb_partition_signoff.rst
route-6-grt,spb_partition,49465,global route with per-corner wire RC and second repair (slew margins; hold keeps 0.2 ns of setup slack),0.099,0.0,0.098,0,,,,,spb_partition_eco.rst
route-6,spb_partition,49465,detailed route and sign-off timing (outline at freeze),-0.568,-1.83,0.037,0,0,823130,,52.5,spb_partition_signoff.rst
top-route-3-place,chamoli_spb,26617,placement timing repair,-0.04,-0.06,,,,,,,chamoli_spb_route.rst
top-route-3-grt,chamoli_spb,26617,global route with per-corner wire RC and second repair,0.058,0.0,0.050,0,,643452,,92.5,chamoli_spb_route.rst
top-route-3,chamoli_spb,26617,detailed route (119 violations after iteration 12 in its first run; run again from its global route: the same counts to 119 after iteration 12; then 118 after iteration 13; not finished within either pass),,,,,118,,,,chamoli_spb_route.rst
top-route-4-place,chamoli_spb,26576,placement timing repair (route-6 views; die 4114.08 x 3039.12 um),0.0,0.0,,,,,,,chamoli_spb_route.rst
top-route-4-grt,chamoli_spb,26576,global route with per-corner wire RC and second repair,0.022,0.0,-0.007,0,,,,,chamoli_spb_route.rst
route-6-eco,spb_partition,49465,timing ECO on route-6's routed database (7 cells upsized; SDC of the flow) and full sign-off (OPEN),-0.012,-0.012,0.038,0,0,823166,,52.5,spb_partition_signoff.rst
top-route-4,chamoli_spb,26576,detailed route capped at nine iterations (455 violations left); antenna round stopped (212 nets),,,,,455,,,,chamoli_spb_route.rst
route-6-eco2,spb_partition,49465,timing ECO on route-6 (12 cells upsized; SDC read on the routed clock) and full sign-off: SIGNOFF PASS,0.115,0.0,0.038,0,0,823184,52195,52.5,spb_partition_signoff.rst
top-route-4c,chamoli_spb,26576,detailed route resumed on top-route-4 (176 violations after nine more iterations; stopped at 80 min),,,,,176,,,,chamoli_spb_route.rst
top-route-5-grt,chamoli_spb,26576,global route with per-corner wire RC and second repair (spine 500 um; die 4114.08 x 3209.22 um),-0.188,-1.135,0.050,0,,,,,chamoli_spb_route.rst
top-route-5,chamoli_spb,26576,detailed route (0 violations after 12 iterations) and the final report on extracted parasitics,-0.870,-10.473,-0.206,0,0,,,,chamoli_spb_route.rst
top-route-5-eco,chamoli_spb,26576,timing ECO estimate before its route (lost with its machine in the second antenna round),-0.039,-0.075,0.030,,,,,,chamoli_spb_route.rst
top-route-5-eco-1,chamoli_spb,26572,timing ECO first pass on the routed top (eco.tcl of 0b0a906; 195 cells; six antenna rounds; 2 antenna nets left) at sign-off,-0.252,-0.906,0.025,,0,636181,,,chamoli_spb_signoff.rst
top-route-5-eco-2a,chamoli_spb,26572,ECO second pass on eco-1 (eco.tcl of 60e59ad: capacitance upsizing and pin diodes) at sign-off,-0.263,-0.623,0.030,,0,636809,,,chamoli_spb_signoff.rst
top-route-5-eco-2,chamoli_spb,26572,ECO second pass on eco-1 (eco.tcl of c3a120a: with sizing on the extracted wires; variant base-eco2) at sign-off: SIGNOFF OPEN,-0.217,-0.521,0.030,,0,636961,,,chamoli_spb_signoff.rst
top-route-5-eco-3t,chamoli_spb,26572,ECO final pass (trial eco3t on a copy of base-eco2; weak drivers buffered and clock nets split) at sign-off,0.096,0.000,-0.011,,0,637453,,,chamoli_spb_signoff.rst
top-route-5-eco-4t,chamoli_spb,26572,ECO final pass again on eco3t's extraction (trial eco4t) at sign-off,0.100,0.000,0.031,,0,637629,,,chamoli_spb_signoff.rst
top-route-5-eco-3,chamoli_spb,26572,ECO first final pass in make signoff (base-eco3; read by the next pass on its extraction),0.072,0.000,-0.004,,,,,,chamoli_spb_signoff.rst
top-route-5-eco-4,chamoli_spb,26572,ECO second final pass in make signoff (base-eco4) at sign-off: SIGNOFF PASS,0.111,0.000,0.032,,0,638400,33885,,chamoli_spb_signoff.rst
top-route-6-grt,chamoli_spb,26572,global route on the wire RC fitted to extraction (rc_table.tcl) and second repair (sixth make signoff run),0.007,0.000,0.051,0,,,,,rc_calibration.rst
top-route-6,chamoli_spb,26572,detailed route (0 violations after 13 iterations; 3856897 um) on extracted parasitics before the ECO,-0.423,-1.431,-0.001,,0,,,,make_signoff.rst
top-route-6-eco-4,chamoli_spb,26572,ECO passes 1 to 4 of make signoff (base-eco4) at sign-off: SIGNOFF FAIL on clock fanout and record,0.144,0.000,0.034,,0,598940,,,make_signoff.rst
top-route-6-eco-6,chamoli_spb,26572,final ECO pass run again twice with the clock fanout split (base-eco5 and base-eco6) at sign-off: SIGNOFF PASS,0.129,0.000,0.014,,0,600200,,,chamoli_spb_signoff.rst
spb_partition-make7,spb_partition,,seventh make signoff from an empty build folder (commit 06df724): partition ECO (base-eco) at sign-off: SIGNOFF PASS,0.105,0.000,0.031,,0,900986,,,make_signoff.rst
top-route-7-grt,chamoli_spb,26572,global route and repair (seventh make signoff from an empty build folder),0.007,0.000,0.051,0,,,,,make_signoff.rst
top-route-7,chamoli_spb,26572,detailed route (0 violations; 3856897 um) on extracted parasitics before the ECO,-0.423,-1.431,-0.001,,0,,,,make_signoff.rst
top-route-7-eco-4,chamoli_spb,26572,ECO passes 1 to 4 of make signoff (base-eco4) with the fanout split at sign-off: SIGNOFF PASS,0.129,0.000,0.014,,0,600200,,,make_signoff.rst
route-8-grt,spb_partition,49461,global route and repair (eighth make signoff from an empty build folder; as the seventh run),-0.003,,0.081,0,,,,,make_signoff.rst
route-8-eco,spb_partition,49461,partition ECO of make signoff (base-eco): SIGNOFF PASS,0.105,0.000,0.031,,0,900986,,,make_signoff.rst
top-route-8-grt,chamoli_spb,26572,global route and repair with gate diodes and 40%/25% slew and capacitance margins (eighth make signoff),-0.020,-0.020,0.050,0,,,,,make_signoff.rst
top-route-8,chamoli_spb,26572,detailed route (0 violations; 4021286 um) on extracted parasitics before the ECO,-0.138,-0.180,0.036,,0,,,,make_signoff.rst
top-route-8-eco-4,chamoli_spb,26572,ECO passes 1 to 4 of make signoff (base-eco4): SIGNOFF PASS with --record (record check failed on area and wire before it),0.099,0.000,0.020,,0,614144,,,make_signoff.rst
route-9-grt,spb_partition,49461,global route and repair with gate diodes at input port and SRAM nets (ninth make signoff),0.060,0.000,0.088,0,,,,,make_signoff.rst
route-9-eco,spb_partition,49461,partition ECO of make signoff (base-eco): SIGNOFF PASS,0.061,0.000,0.035,,0,905080,53736,55.5,make_signoff.rst
top-route-9-grt,chamoli_spb,26572,global route and repair with diodes on every net with a partition pin (ninth make signoff),0.067,0.000,0.050,0,,,,,make_signoff.rst
top-route-9,chamoli_spb,26572,detailed route (0 violations; 4020199 um) on extracted parasitics before the ECO,-0.011,-0.011,0.011,,0,,,,make_signoff.rst
top-route-9-eco-4,chamoli_spb,26572,ECO passes 1 to 4 of make signoff (base-eco4): SIGNOFF PASS with --record (record check failed on excepted endpoints before it),0.118,0.000,0.032,,0,626222,35335,,make_signoff.rst
top-route-9-eco-5,chamoli_spb,26572,clock pin pass of make signoff (base-eco5; tenth run): SIGNOFF PASS with --record (record check failed on excepted endpoints 9852 against 9850 before it),0.068,0.000,0.031,,0,625186,35431,,make_signoff.rst
