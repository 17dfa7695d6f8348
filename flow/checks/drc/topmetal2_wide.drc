# TM2.bR, the kit's recommended TopMetal2 spacing: 5 um beside a line wider than 5 um over a parallel run of more
# than 50 um (values read from the kit's sg13g2_tech_default.json). The kit's deck writes it as a two-layer sep()
# between TopMetal2 and its own wide part, which KLayout 0.30.8 answers with no marker where the two lines are both in
# both layers (two 30 um lines 4 um apart: bad_case.py). Here it is a one-layer space check with the run length as
# projection limit, kept where a marker touches a wide part. Run: klayout -b -r topmetal2_wide.drc -rd input=GDS
# -rd topcell=CELL -rd report=LYRDB -rd rules=JSON
require 'json'
source($input, $topcell)
report("TM2.bR, TopMetal2 beside wide lines", $report)
rules = JSON.parse(File.read($rules))
rules = rules['drc_rules'] || rules
space = rules['TM2_bR'].to_f
wide = rules['TM2_bR_w'].to_f
run = rules['TM2_bR_cr'].to_f
puts "TM2.bR: space #{space} um beside lines wider than #{wide} um over runs above #{run} um"
deep
tm2 = input(134, 0)
puts "TopMetal2 polygons: #{tm2.count}"
wide_part = tm2.sized(-(wide / 2).um).sized((wide / 2).um)
markers = tm2.space(space.um, projection_limits((run + 0.001).um, nil)).polygons.interacting(wide_part)
markers.output('TM2.bR', "Min. space beside a TopMetal2 line wider than #{wide} um, over a run of more than #{run} um, is #{space} um")
puts "TM2.bR markers: #{markers.count}"
