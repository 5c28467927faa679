# every driven signal net of the start database with its driver
set lines {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend lines [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
write_list $::env(ECO_OUTPUT) $lines
