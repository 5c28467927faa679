read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# flops of chain 7 from the stitch list
set chain {}
set current -1
set list [open $::env(CHECK_CHAINS)]
while {[gets $list line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == 7 && [string trim $line] ne ""} {
    lappend chain [string trim $line]
  }
}
close $list

# the 101st flop is bypassed: the next one takes its scan input from the flop before
set skipped [$block findInst [lindex $chain 100]]
set next [$block findInst [lindex $chain 101]]
if {$skipped == "NULL" || $next == "NULL"} {
  error "chain 7 has no flops 101 and 102 in this database"
}
set bypass [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $bypass
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
