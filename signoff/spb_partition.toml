include = "signoff/spb_partition.limits.toml"
design = "designs/spb_partition.json"

[vars]
partition_results = "build/spb_partition/results/ihp-sg13g2/spb_partition/base"

[files]
synth = "$partition_results/1_2_yosys.v"
odb = "$partition_results/6_final.odb"
gds = "$partition_results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spb_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_partition.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# PORT BUDGETS
# The partition's own budgets, derived in doc/physical.rst from the top's port registers
[[timing.port]]
name = "*"
input_ns = [-0.2, 1.0]
output_ns = [-0.3, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"
