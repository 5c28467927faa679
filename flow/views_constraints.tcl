source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(FLOW_VIEWS) furling_lwc_$corner.spef]
}

# Port budgets are written against the register nearest the mean clock arrival of the
# routed tree.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
set file [file join $::env(FLOW_VIEWS) furling_lwc_$::env(FLOW_MODE).sdc]
write_sdc $file

# library cells by name alone
# The writer names the first corner's library in each driving cell and library cell. A
# session of another corner lacks that library, stops at the first driving cell and drops
# the case analysis and derates after it, so the library is left for the reader to find.
set stream [open $file]
set text [read $stream]
close $stream
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set stream [open $file w]
puts -nonewline $stream $text
close $stream
