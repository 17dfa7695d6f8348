include = "signoff/chamoli_spb.limits.toml"
design = "design.json"
# Sign-off reads the top flat with its four partitions: each tool gets three times its usual time.
patience = 3

[vars]
top_results = "build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base"
partition_results = "build/spb_partition/results/ihp-sg13g2/spb_partition/base"
partition_views = "build/spb_partition/views"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chamoli_spb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chamoli_spb.shift.sdc"]

# DECKS
# Over 10,000 cells the kit's extra rules are left out, as a release leaves them out (on the partition, two of them
# had not ended after 180 minutes). The main rules (front end, back end, wells) run in full.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "spb_partition"
lef = "$partition_views/spb_partition.lef"
gds = "$partition_results/6_final.gds"
lib = { slow = "$partition_views/spb_partition_slow.lib", typical = "$partition_views/spb_partition_typ.lib", fast = "$partition_views/spb_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own scan segments behind each partition's chains after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["point_word[6]", "point_word[54]", "point_word[102]", "point_word[150]"]
reason = "bit 6 of each 48-bit lane is the top bit of a quality of at most 45, so it is 0 in every lane (sp_word[6] and sp_word[54] at the partition)"

# SCAN INPUTS IN FUNCTIONAL MODE
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func"]
reason = "functional mode holds scan_en at 0, so no flop takes its data from a scan input; the func SDC sets the scan ports as false paths for that reason, and shift mode times them"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode takes rst_n straight to the flops, and the tester holds it high while shifting"

# PORT DRIVERS
# Ports that the locked limits do not name (clocks, rst_n, scan_mode, scan_en) take the same driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# POWER
# The chip's five TopMetal2 taps per rail on the north and south edges, x = (i + 0.5) x width / 5, on the centres of
# the edge straps (30 and 65 um in from each edge), for the die of 4114.08 x 3209.22 um (the outline at freeze with the 500 um spine)
[power]
sources.VDD = [["TopMetal2", 411.41, 3179.22], ["TopMetal2", 2057.04, 3179.22], ["TopMetal2", 3702.67, 3179.22], ["TopMetal2", 1234.22, 65.00], ["TopMetal2", 2879.86, 65.00]]
sources.VSS = [["TopMetal2", 1234.22, 3144.22], ["TopMetal2", 2879.86, 3144.22], ["TopMetal2", 411.41, 30.00], ["TopMetal2", 2057.04, 30.00], ["TopMetal2", 3702.67, 30.00]]
