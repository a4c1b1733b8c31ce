// ============================================================================
// vqe_scan_tb.sv
// Scan shift testbench for the stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module vqe_scan_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int CHAINS        = 8;
  localparam int FLUSH_MARGIN  = 16;
  localparam int RANDOM_MARGIN = 64;
  localparam int PATTERN_MAX   = 65536;
  localparam int LENGTH_MAX    = 16384;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Shift periods are 10 ns and 20 ns, and every clk_cfg edge rises with a
  // clk_core edge.
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  initial begin
    forever begin
      #5;
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #5;
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Chain description
  // ==========================================================================
  // The chain trace passes +lengthN, +invertN and +cfgN for every chain.
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_cfg [CHAINS];
  int longest;
  int seed;
  bit described = 1'b0;

  initial begin
    int value;
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), value))
        $fatal(1, "no +length%0d", n);
      length[n] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", n), value))
        $fatal(1, "no +invert%0d", n);
      invert[n] = value[0];
      if (!$value$plusargs($sformatf("cfg%0d=%%d", n), value))
        $fatal(1, "no +cfg%0d", n);
      on_cfg[n] = value[0];
      if (length[n] < 1 || length[n] > LENGTH_MAX)
        $fatal(1, "chain %0d length %0d out of range", n, length[n]);
      if (length[n] > longest)
        longest = length[n];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    described = 1'b1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         idx_tready;
  logic         ld_tready;
  logic         res_tvalid;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic [255:0] ring_out_data;
  logic [15:0]  ring_out_side;

  vqe dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (1'b1),
    .rst_cfg_n    (1'b1),
    .idx_tvalid   (1'b0),
    .idx_tready   (idx_tready),
    .idx_tdata    (64'd0),
    .idx_tlast    (1'b0),
    .ld_tvalid    (1'b0),
    .ld_tready    (ld_tready),
    .ld_tdata     (128'd0),
    .ld_tlast     (1'b0),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b0),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .cfg_awvalid  (1'b0),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (8'd0),
    .cfg_wvalid   (1'b0),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (32'd0),
    .cfg_wstrb    (4'd0),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (1'b0),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (8'd0),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (1'b0),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .ring_in_data (256'd0),
    .ring_in_side (16'd0),
    .ring_out_data(ring_out_data),
    .ring_out_side(ring_out_side),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shift per chain
  // ==========================================================================
  // The pattern is zeros, ones, then random bits, each part longer than the
  // longest chain. scan_in changes at the falling edge of the chain's clock,
  // and after k rising edges scan_out must show bit k - length of the
  // pattern, inverted on an inverting chain.
  int chains_done = 0;
  int errors      = 0;

  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    logic pattern [PATTERN_MAX];
    int   flush;
    int   total;
    int   mismatches;
    int   first_mismatch;
    int   chain_seed;
    logic expected;

    initial begin
      wait (described);
      flush = longest + FLUSH_MARGIN;
      total = 2 * flush + longest + RANDOM_MARGIN;
      if (total + length[n] > PATTERN_MAX)
        $fatal(1, "chain %0d pattern too long", n);

      chain_seed = seed + 7919 * n;
      for (int k = 0; k < total; k++)
        pattern[k] = (k < flush) ? 1'b0 : (k < 2 * flush) ? 1'b1 : 1'($random(chain_seed));
      for (int k = total; k < total + length[n]; k++)
        pattern[k] = 1'b0;

      mismatches     = 0;
      first_mismatch = -1;
      scan_in[n]     = pattern[0];
      for (int k = 1; k < total + length[n]; k++) begin
        if (on_cfg[n])
          @(negedge clk_cfg);
        else
          @(negedge clk_core);

        if (k >= length[n]) begin
          expected = pattern[k - length[n]] ^ invert[n];
          if (scan_out[n] !== expected) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = k;
              $display("ERROR chain %0d: scan_out = %b after %0d edges, expected %b", n, scan_out[n], k, expected);
            end
          end
        end
        scan_in[n] = pattern[k];
      end

      $display("CHAIN %0d: length %0d, %0s, %0s, %0d bits, %0d mismatches",
               n, length[n], on_cfg[n] ? "clk_cfg" : "clk_core", invert[n] ? "inverting" : "direct",
               total, mismatches);
      errors += mismatches;
      chains_done++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    wait (chains_done == CHAINS);
    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains shift with their traced length and polarity", CHAINS);
      $finish;
    end else begin
      $display("FAIL scan_shift: %0d mismatching bits", errors);
      $fatal(1, "scan_shift failed");
    end
  end

endmodule
