`timescale 1ns/1ps

module xcheck_tb;

  localparam LANES = 16;
  localparam real CORE_PERIOD = 0.6667;
  localparam real PCLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real RUN_NS = 3000.0;

  reg core_pll = 1'b0;
  reg pclk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg pclk_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  // clocks
  always #(CORE_PERIOD / 2.0) core_pll = ~core_pll;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  wire [2*LANES-1:0] pipe_power_down;
  wire [LANES-1:0]   pipe_rx_standby;
  wire               pipe_rate;
  wire [1023:0]      bus_data;
  wire               bus_valid;
  wire               sts_link_up;
  wire [2:0]         sts_width;
  wire               sts_rate;
  wire [2:0]         sts_width_req;
  wire               sts_width_req_valid;
  wire               sts_lp_req;
  wire               sts_quiesce_req;
  wire               sts_retrain;
  wire               sts_core_edge;
  wire [15:0]        ring_out;
  wire               ring_out_valid;
  wire [47:0]        scan_out;

  // payloads stay unknown, valids and test inputs are held
  furling_lwc dut (
    .core_pll(core_pll),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .pclk_rst_n(pclk_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(1'b0),
    .pipe_rx_data({64*LANES{1'bx}}),
    .pipe_rx_valid({LANES{1'b0}}),
    .pipe_rx_status({3*LANES{1'bx}}),
    .pipe_rx_elec_idle({LANES{1'b1}}),
    .pipe_power_down(pipe_power_down),
    .pipe_rx_standby(pipe_rx_standby),
    .pipe_rate(pipe_rate),
    .bus_data(bus_data),
    .bus_valid(bus_valid),
    .bus_ready(1'b1),
    .sts_txq_depth(16'd0),
    .sts_link_up(sts_link_up),
    .sts_width(sts_width),
    .sts_rate(sts_rate),
    .sts_width_req(sts_width_req),
    .sts_width_req_valid(sts_width_req_valid),
    .sts_lp_req(sts_lp_req),
    .sts_quiesce_req(sts_quiesce_req),
    .sts_retrain(sts_retrain),
    .sts_core_edge(sts_core_edge),
    .ring_in(16'hxxxx),
    .ring_in_valid(1'b0),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out)
  );

  // resets at their minimum lengths
  initial begin
    repeat (64) @(posedge core_pll);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (32) @(posedge pclk);
    pclk_rst_n = 1'b1;
  end

  initial begin
    repeat (16) @(posedge ring_clk);
    ring_rst_n = 1'b1;
  end

  integer unknown_count = 0;
  integer samples = 0;
  bit checking = 1'b0;

  task automatic expect_known(input string name, input [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $error("%0.3f ns: %s is unknown (%h)", $realtime, name, value);
    end
  endtask

  // every control output at every core_pll edge once all resets are released
  always @(posedge core_pll) begin
    if (checking) begin
      samples++;
      expect_known("bus_valid", bus_valid);
      expect_known("sts_link_up", sts_link_up);
      expect_known("sts_width", sts_width);
      expect_known("sts_rate", sts_rate);
      expect_known("sts_width_req", sts_width_req);
      expect_known("sts_width_req_valid", sts_width_req_valid);
      expect_known("sts_lp_req", sts_lp_req);
      expect_known("sts_quiesce_req", sts_quiesce_req);
      expect_known("sts_retrain", sts_retrain);
      expect_known("sts_core_edge", sts_core_edge);
      expect_known("ring_out_valid", ring_out_valid);
      expect_known("pipe_power_down", pipe_power_down);
      expect_known("pipe_rx_standby", pipe_rx_standby);
      expect_known("pipe_rate", pipe_rate);
    end
  end

  initial begin
    wait (core_rst_n && pclk_rst_n && ring_rst_n);
    checking = 1'b1;
    #(RUN_NS);
    $display("X CHECK: %0d samples, %0d unknown", samples, unknown_count);
    if (unknown_count == 0 && samples > 0)
      $display("X CHECK PASS");
    $finish;
  end

endmodule
