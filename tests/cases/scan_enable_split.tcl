set layout $::env(SCAN_ENABLE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(SCAN_ENABLE_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

# the split that placement repair left in the 625 ps builds
# A second buffer on the port net takes the 24 loads of the first leaf buffer, and one load of
# the second leaf moves onto the port net itself.
set port_net [[$block findBTerm scan_en] getNet]
set split [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_R] case_split]
set split_net [odb::dbNet_create $block case_split_net]
[$split findITerm A] connect $port_net
[$split findITerm Y] connect $split_net

set first [[[$block findInst scan_en_buffer_0_0] findITerm Y] getNet]
set moved 0
foreach iterm [$first getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $split_net
    incr moved
  }
}
set second [[[$block findInst scan_en_buffer_0_1] findITerm Y] getNet]
foreach iterm [$second getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
    set moved_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    break
  }
}
$split setLocation {*}[[$block findInst scan_en_buffer_0_0] getLocation]
$split setPlacementStatus PLACED
write_db $::env(SCAN_ENABLE_CASE)
puts "scan enable case: case_split on the port net with $moved loads, $moved_name on the port net"
