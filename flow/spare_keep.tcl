# spares held after the tree
# The tree builder cannot connect a kept flop, so the spare flops take the mark only now, with the
# tree built and before any repair. Every spare cell is locked as well, because hold repair may
# place a crowded die again and kept cells move with the rest.
set kept 0
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
  $inst setPlacementStatus LOCKED
  incr locked
}
puts "spare cells: $kept spare flops kept from the repairs, $locked spare cells locked"
