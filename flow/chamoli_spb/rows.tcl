cut_rows -halo_width_x $::env(TOP_HALO) -halo_width_y $::env(TOP_HALO)

# KEEP-OUTS
# Rows are kept only in the spine, one halo clear of the port edges, so the
# top's cells stay there and the channels and margins hold only supply straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set height [[[$block findInst u_part0] getMaster] getHeight]
set halo [ord::microns_to_dbu $::env(TOP_HALO)]
set low [expr {[$die yMin] + $height + $halo}]
set high [expr {[$die yMax] - $height - $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high} {
    odb::dbRow_destroy $row
  }
}
