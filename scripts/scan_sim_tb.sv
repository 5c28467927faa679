`timescale 1ns/1ps

module scan_sim_tb;

  localparam CHAINS = 48;
  localparam MAX_LENGTH = 400;
  localparam EXTRA = 200;
  localparam CYCLES = MAX_LENGTH + EXTRA;
  localparam real SCAN_PERIOD = 10.0;

  reg              scan_clk = 1'b0;
  reg              core_pll = 1'b0;
  reg              pclk = 1'b0;
  reg              ring_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  furling_lwc dut (
    .core_pll(core_pll),
    .core_rst_n(1'b1),
    .pclk(pclk),
    .pclk_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_clk(scan_clk),
    .pipe_rx_data('0),
    .pipe_rx_valid('0),
    .pipe_rx_status('0),
    .pipe_rx_elec_idle('0),
    .bus_ready(1'b0),
    .sts_txq_depth('0),
    .ring_in('0),
    .ring_in_valid(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks, stopped unless +clocks=running
  string clocks = "stopped";
  bit running;

  // first stages unknown unless +first=random
  string first = "x";

  // counts from the netlist
  integer netlist_flops = 0;
  integer netlist_stages = 0;

  initial begin
    void'($value$plusargs("clocks=%s", clocks));
    void'($value$plusargs("first=%s", first));
    running = clocks == "running";
    if (first != "x" && first != "random")
      $fatal(1, "+first=%s: neither x nor random", first);
    if (!$value$plusargs("scan_flops=%d", netlist_flops) || !$value$plusargs("first_stages=%d", netlist_stages))
      $fatal(1, "the netlist's counts of scan flops and first stages are not given");
  end

  always #(0.6667 / 2.0) if (running) core_pll = ~core_pll;
  always #(1.0 / 2.0) if (running) pclk = ~pclk;
  always #(4.0 / 2.0) if (running) ring_clk = ~ring_clk;

  // chain table: index, length, inversions
  integer length [CHAINS];
  integer inversions [CHAINS];
  integer listed = 0;

  initial begin
    string path;
    integer file;
    integer index;
    integer chain_length;
    integer chain_inversions;
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inversions) == 3) begin
      if (index < 0 || index >= CHAINS || length[index] != 0 || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "bad chain table row: %0d %0d %0d", index, chain_length, chain_inversions);
      length[index] = chain_length;
      inversions[index] = chain_inversions;
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS)
      $fatal(1, "chain table lists %0d chains, not %0d", listed, CHAINS);
  end

  // hashed bit for a stream at a shift cycle
  function automatic bit scramble(int stream, int cycle);
    bit [31:0] value;
    value = cycle * 32'h9E3779B1 ^ (stream + 1) * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  function automatic bit pattern(int chain, int cycle);
    return scramble(chain, cycle);
  endfunction

  // every scan flop's D and every first stage's output, wired to these in the netlist copy
  `include "scan_inputs.svh"

  task automatic new_inputs(int cycle);
    for (int flop = 0; flop < SCAN_FLOPS; flop++)
      scan_d[flop] = scramble(CHAINS + flop, cycle);
    for (int stage = 0; stage < FIRST_STAGES; stage++)
      first_q[stage] = first == "random" ? scramble(CHAINS + SCAN_FLOPS + stage, cycle) : 1'bx;
  endtask

  // shift, inputs stepped and scan_out sampled on the falling edge
  logic observed [CHAINS][CYCLES + 1];

  initial begin
    #1.0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      new_inputs(cycle);
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end
    check();
    $finish;
  end

  // each chain's stream against the pattern delayed by its length, inverted once per stage
  function automatic int mismatches(int chain, int delay, int parity);
    int count = 0;
    for (int cycle = delay; cycle <= CYCLES; cycle++)
      if (observed[chain][cycle] !== (pattern(chain, cycle - delay + 1) ^ parity[0]))
        count++;
    return count;
  endfunction

  function automatic int unknowns(int chain);
    int count = 0;
    for (int cycle = length[chain]; cycle <= CYCLES; cycle++)
      if ($isunknown(observed[chain][cycle]))
        count++;
    return count;
  endfunction

  task automatic check();
    int failed = 0;
    bit counted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      int found;
      count = unknowns(chain);
      if (count != 0) begin
        failed++;
        $error("chain %0d: %0d of %0d scan_out bits unknown after the flush", chain, count, CYCLES - length[chain] + 1);
        continue;
      end
      count = mismatches(chain, length[chain], inversions[chain] % 2);
      if (count == 0) begin
        $display("chain %2d: %0d flops shift intact", chain, length[chain]);
        continue;
      end
      failed++;
      found = 0;
      for (int delay = 1; delay <= MAX_LENGTH + EXTRA / 2 && found == 0; delay++)
        for (int parity = 0; parity < 2; parity++)
          if (found == 0 && mismatches(chain, delay, parity) == 0)
            found = parity ? -delay : delay;
      if (found == 0)
        $error("chain %0d: %0d of %0d bits wrong, no delay carries the pattern", chain, count, CYCLES - length[chain] + 1);
      else
        $error("chain %0d: listed %0d flops with %0d inversions, shifts as %0d stages with %s inversions",
               chain, length[chain], inversions[chain], found < 0 ? -found : found, found < 0 ? "odd" : "even");
    end
    $display("SCAN SIM: drives %0d scan flop D inputs and %0d first stage outputs, netlist holds %0d and %0d",
             SCAN_FLOPS, FIRST_STAGES, netlist_flops, netlist_stages);
    counted = SCAN_FLOPS > 0 && FIRST_STAGES > 0 && SCAN_FLOPS == netlist_flops && FIRST_STAGES == netlist_stages;
    if (!counted)
      $error("driven pins differ from the netlist's scan flops and first stages");
    $display("SCAN SIM: clocks %s, first stages %s, %0d of %0d chains intact", clocks, first, CHAINS - failed, CHAINS);
    if (failed == 0 && counted)
      $display("SCAN SIM PASS");
  endtask

endmodule
