lassign $argv optimism pessimism report
set pairs [lrange $argv 3 end]
set failures {}
set lines {}

proc fail {text} {
  global failures
  lappend failures "FAIL $text"
}

# ports by group
# Clocks and the test controls are held or timed inside the block and form no group. The
# resets and scan ports have bounds that ignore clock latency, which the models fold in, so
# they are held to the optimism bound alone.
set latency_free {resets scan}
proc group {port} {
  if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $port -> name bit]} { return "" }
  switch -glob -- $name {
    core_pll - pclk - ring_clk - scan_clk - test_mode - scan_en { return skip }
    pipe_rx_data { return [format "pipe lane %02d" [expr {$bit / 64}]] }
    pipe_rx_status { return [format "pipe lane %02d" [expr {$bit / 3}]] }
    pipe_power_down { return [format "pipe lane %02d" [expr {$bit / 2}]] }
    pipe_rx_valid - pipe_rx_elec_idle - pipe_rx_standby { return [format "pipe lane %02d" $bit] }
    pipe_rate { return "pipe_rate" }
    bus_data { return [format "bus_data slot %02d" [expr {($bit / 8) % 16}]] }
    bus_valid - bus_ready { return "bus_valid, bus_ready" }
    sts_* { return "sts" }
    ring_in* - ring_out* { return "ring" }
    *_rst_n { return "resets" }
    scan_in - scan_out { return "scan" }
  }
  return ""
}

proc slacks {file} {
  set found {}
  if {![file exists $file]} {
    fail "missing $file"
    return $found
  }
  set stream [open $file]
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set row 0
  while {[gets $stream line] >= 0} {
    incr row
    if {![regexp "^(\\S+) (-|$number) (-|$number)\$" $line -> port setup hold]} {
      fail "[file tail $file] line $row unparsed: $line"
      continue
    }
    dict set found $port [list $setup $hold]
  }
  close $stream
  if {![dict size $found]} { fail "[file tail $file] holds no port" }
  return $found
}

foreach {pair flat_file model_file flat_log model_log} $pairs {
  foreach log [list $flat_log $model_log] {
    if {![file exists $log]} {
      fail "$pair: no log $log"
      continue
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set errors [regexp -all -inline -line {^.*\[ERROR.*$} $text]
    if {[llength $errors]} { fail "$pair: timer error in [file tail $log]: [lindex $errors 0]" }
  }
  set flat [slacks $flat_file]
  set model [slacks $model_file]
  if {![dict size $flat] || ![dict size $model]} continue

  # differences per port, model minus flat
  set worst {}
  set unmatched {}
  set ungrouped {}
  dict for {port values} $flat {
    set name [group $port]
    if {$name eq "skip"} continue
    if {$name eq ""} {
      lappend ungrouped $port
      continue
    }
    if {![dict exists $model $port]} {
      lappend unmatched $port
      continue
    }
    dict set worst $name ports [expr {[dict exists $worst $name ports] ? [dict get $worst $name ports] + 1 : 1}]
    foreach side {setup hold} flat_slack $values model_slack [dict get $model $port] {
      if {$flat_slack eq "-" && $model_slack eq "-"} continue
      if {$flat_slack eq "-" || $model_slack eq "-"} {
        fail "$pair $name: $side path on one side only at $port (flat $flat_slack, model $model_slack)"
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      foreach {key better} {high > low <} {
        if {![dict exists $worst $name $side $key] || [expr "$difference $better [lindex [dict get $worst $name $side $key] 0]"]} {
          dict set worst $name $side $key [list $difference $port $flat_slack $model_slack]
        }
      }
    }
  }
  dict for {port values} $model {
    if {![dict exists $flat $port]} { lappend unmatched $port }
  }
  if {[llength $ungrouped]} {
    fail "$pair: [llength $ungrouped] ports in no group ([lrange [lsort $ungrouped] 0 4] ...)"
  }
  if {[llength $unmatched]} {
    fail "$pair: [llength $unmatched] ports on one side only ([lrange [lsort $unmatched] 0 4] ...)"
  }

  lappend lines "" "$pair: slack difference, model minus flat (ps); positive is optimistic"
  lappend lines [format "%-22s %5s  %8s %8s  %8s %8s  %s" group ports "setup hi" "setup lo" "hold hi" "hold lo" "worst port"]
  foreach name [lsort [dict keys $worst]] {
    set row [list $name [dict get $worst $name ports]]
    set sides [expr {$name in $latency_free ? {setup} : {setup hold}}]
    set extreme {0 -}
    foreach side {setup hold} {
      foreach key {high low} {
        if {![dict exists $worst $name $side $key]} {
          lappend row -
          continue
        }
        lassign [dict get $worst $name $side $key] difference port
        lappend row [format %.2f $difference]
        if {abs($difference) > abs([lindex $extreme 0])} { set extreme [list $difference "$port $side"] }
        if {$difference > $optimism} {
          fail "$pair $name: $side [format %.2f $difference] ps optimistic at $port, bound $optimism"
        } elseif {$name ni $latency_free && -$difference > $pessimism} {
          fail "$pair $name: $side [format %.2f $difference] ps pessimistic at $port, bound $pessimism"
        }
      }
    }
    foreach side $sides {
      if {![dict exists $worst $name $side]} { fail "$pair $name: no $side path" }
    }
    lappend row [lindex $extreme 1]
    lappend lines [format "%-22s %5s  %8s %8s  %8s %8s  %s" {*}$row]
  }
}

set stream [open $report w]
puts $stream "bounds: $optimism ps optimistic on every group, $pessimism ps pessimistic on the clocked groups"
foreach line $lines { puts $stream $line }
puts $stream ""
foreach line $failures { puts $stream $line }
puts $stream [expr {[llength $failures] ? "views compare: [llength $failures] failures" : "views compare: passed"}]
close $stream

foreach line $lines { puts $line }
foreach line $failures { puts $line }
if {[llength $failures]} {
  puts "views compare: [llength $failures] failures, report in $report"
  exit 1
}
puts "views compare: passed, report in $report"
