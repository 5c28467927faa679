read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# flops of chain 30 from the stitch list
set chain {}
set current -1
set list [open $::env(CHECK_CHAINS)]
while {[gets $list line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == 30 && [string trim $line] ne ""} {
    lappend chain [string trim $line]
  }
}
close $list

set flop [$block findInst [lindex $chain 100]]
if {$flop == "NULL"} {
  error "chain 30 has no flop 101 in this database"
}

# scan enable tied low
# The scan enable tree is marked dont_touch, so the mark is lifted from this copy first.
[[$flop findITerm SE] getNet] setDoNotTouch 0
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

# D moved onto the scan input's net
# The flop then captures the scan data through D, so the chain still shifts unless the testbench
# drives D on its own.
set scan_input [[$flop findITerm SI] getNet]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $scan_input
puts "chain 30 flop 101 [$flop getName] captures D in shift"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
