# netlist copy with scan flop D inputs and first stage outputs driven from the testbench
# Forces or read-backs on 15,000 cell pins made the simulation 30 to 100 times slower and took 6 to 10
# GB, so the copy is rewired instead. The widths written to the include are the pins actually rewired.

BEGIN {
  if (include == "") {
    print "scan_sim_netlist: no include file named" > "/dev/stderr"
    exit 1
  }
  flop_count = 0
  stage_count = 0
}

$1 ~ /^SDFH/ {
  kind = "flop"
  name = $2
}

$1 ~ /^DFFASRHQN/ && $2 ~ /_sync\.stage1/ {
  kind = "stage"
  name = $2
}

kind == "flop" && sub(/\.D\([^)]*\)/, ".D(scan_sim_tb.scan_d[" flop_count "])") {
  flops[flop_count++] = name
}

kind == "stage" && match($0, /\.QN\([^)]*\)/) {
  nets[stage_count++] = substr($0, RSTART + 4, RLENGTH - 5)
  $0 = substr($0, 1, RSTART - 1) ".QN()" substr($0, RSTART + RLENGTH)
}

/^endmodule/ {
  for (stage = 0; stage < stage_count; stage++)
    printf " assign %s = scan_sim_tb.first_q[%d];\n", nets[stage], stage
}

{
  print
}

kind != "" && /\);$/ {
  kind = ""
}

END {
  if (flop_count == 0 || stage_count == 0) {
    print "scan_sim_netlist: " flop_count " scan flops and " stage_count " first stages found" > "/dev/stderr"
    exit 1
  }

  printf "localparam SCAN_FLOPS = %d;\n", flop_count > include
  printf "localparam FIRST_STAGES = %d;\n", stage_count > include
  print "bit [SCAN_FLOPS-1:0] scan_d;" > include
  print "logic [FIRST_STAGES-1:0] first_q;" > include
}
