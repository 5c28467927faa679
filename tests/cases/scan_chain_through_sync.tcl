read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# flops of chain 20 from the stitch list
set chain {}
set current -1
set list [open $::env(CHECK_CHAINS)]
while {[gets $list line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == 20 && [string trim $line] ne ""} {
    lappend chain [string trim $line]
  }
}
close $list

# first synchronizer first stage by name
set stages {}
foreach inst [$block getInsts] {
  if {[string match {DFFASRHQN*} [[$inst getMaster] getName]] && [string match {*_sync.stage1*} [$inst getName]]} {
    lappend stages [$inst getName]
  }
}
if {[llength $stages] == 0} {
  error "no synchronizer first stage in this database"
}
set stage [$block findInst [lindex [lsort $stages] 0]]

# the 51st flop takes its scan input from that stage's output
set flop [$block findInst [lindex $chain 50]]
if {$flop == "NULL"} {
  error "chain 20 has no flop 51 in this database"
}
set stage_output [[$stage findITerm QN] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $stage_output
puts "chain 20 flop 51 [$flop getName] takes SI from [$stage getName]"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
