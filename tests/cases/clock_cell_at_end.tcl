# one leaf clock buffer moved to the west end of a row segment that starts beside an SRAM column,
# where the first stripes stand about 5 um inside the segment, as release 1.8's first layout left
# 161 clock cells
set block [ord::get_db_block]
set core_west [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax] \
        && [$row_box xMin] > $core_west + 10000} {
      $inst setLocation [$row_box xMin] [$box yMin]
      puts "case: [$inst getName] moved to x [expr {[$row_box xMin] / 1000.0}] um, the west end of its row segment"
      return
    }
  }
}
puts "case: no leaf clock buffer in a row segment beside an SRAM column"
exit 1
