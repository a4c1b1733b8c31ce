// ============================================================================
// vqe_xcheck_tb.sv
// Four-state power-up and reset check of vqe
// ============================================================================

`timescale 1ns / 1ps

module vqe_xcheck_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 50;
  localparam int CYCLES_MAX   = 400;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  // Both clocks change in one process, so clk_cfg rises with every second
  // clk_core edge and neither domain samples the other mid-change.
  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;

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
  logic [7:0]   scan_out;

  vqe #(.LANES(4)) dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Reset inputs
  // ==========================================================================
  // Each reset is low from power-up and rises mid-cycle of its own clock
  // after RESET_CYCLES rising edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  end

  // ==========================================================================
  // Expected reset state
  // ==========================================================================
  // A domain is in reset from its second edge after power-up (the input is
  // low from time zero) and leaves it at the second edge that sees the
  // input high.
  int core_edges      = 0;
  int cfg_edges       = 0;
  int core_high_edges = 0;
  int cfg_high_edges  = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (rst_core_n === 1'b1)
      core_high_edges++;
  end

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (rst_cfg_n === 1'b1)
      cfg_high_edges++;
  end

  function automatic bit in_reset(int edges, int high_edges);
    return edges >= 2 && high_edges < 2;
  endfunction

  function automatic bit released(int high_edges);
    return high_edges >= 2;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors         = 0;
  int reset_checks   = 0;
  int core_checked   = 0;
  int cfg_checked    = 0;
  int cfg_last_edge  = 0;
  string error_keys[$];
  int    error_counts[$];

  // Every failing sample counts, and each signal and rule is printed once.
  task automatic report(string name, logic value, string rule);
    string key;
    int    slot;
    key  = {name, ": ", rule};
    slot = -1;
    errors++;
    foreach (error_keys[i])
      if (error_keys[i] == key)
        slot = i;
    if (slot < 0) begin
      $display("ERROR %0t ps: %s = %b, %s", $realtime, name, value, rule);
      error_keys.push_back(key);
      error_counts.push_back(0);
      slot = error_keys.size() - 1;
    end
    error_counts[slot]++;
  endtask

  task automatic expect_low(string name, logic value);
    reset_checks++;
    if (value !== 1'b0)
      report(name, value, "expected 0 in reset");
  endtask

  task automatic expect_known(string name, logic value);
    if ($isunknown(value))
      report(name, value, "expected 0 or 1 after reset");
  endtask

  // Samples are taken mid-cycle of clk_core, which is always inside a
  // clk_cfg cycle. The ring outputs are left out because the ring has no
  // reset and carries undefined data until two cycles of input have passed.
  always @(negedge clk_core) begin
    if (in_reset(core_edges, core_high_edges)) begin
      expect_low("idx_tready", idx_tready);
      expect_low("ld_tready",  ld_tready);
      expect_low("res_tvalid", res_tvalid);
    end

    if (in_reset(cfg_edges, cfg_high_edges)) begin
      expect_low("cfg_awready", cfg_awready);
      expect_low("cfg_wready",  cfg_wready);
      expect_low("cfg_bvalid",  cfg_bvalid);
      expect_low("cfg_arready", cfg_arready);
      expect_low("cfg_rvalid",  cfg_rvalid);
    end

    if (released(core_high_edges) && released(cfg_high_edges)) begin
      if (core_checked < CHECK_CYCLES) begin
        expect_known("idx_tready", idx_tready);
        expect_known("ld_tready",  ld_tready);
        expect_known("res_tvalid", res_tvalid);
        expect_known("res_tlast",  res_tlast);
        core_checked++;
      end

      if (cfg_checked < CHECK_CYCLES) begin
        expect_known("cfg_awready", cfg_awready);
        expect_known("cfg_wready",  cfg_wready);
        expect_known("cfg_bvalid",  cfg_bvalid);
        expect_known("cfg_arready", cfg_arready);
        expect_known("cfg_rvalid",  cfg_rvalid);
        if (cfg_edges != cfg_last_edge)
          cfg_checked++;
        cfg_last_edge = cfg_edges;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    while ((core_checked < CHECK_CYCLES || cfg_checked < CHECK_CYCLES) && core_edges < CYCLES_MAX)
      @(posedge clk_core);
    @(negedge clk_core);

    if (core_checked < CHECK_CYCLES || cfg_checked < CHECK_CYCLES)
      report("run", 1'bx, $sformatf("only %0d clk_core and %0d clk_cfg cycles checked", core_checked, cfg_checked));
    if (reset_checks == 0)
      report("run", 1'bx, "no sample fell inside reset");

    if (errors == 0) begin
      $display("PASS reset_xcheck: %0d reset samples, %0d clk_core and %0d clk_cfg cycles free of X",
               reset_checks, core_checked, cfg_checked);
      $finish;
    end else begin
      foreach (error_keys[i])
        $display("ERROR %s (%0d samples)", error_keys[i], error_counts[i]);
      $display("FAIL reset_xcheck: %0d failing samples (%0d reset samples, %0d clk_core and %0d clk_cfg cycles checked)",
               errors, reset_checks, core_checked, cfg_checked);
      $fatal(1, "reset_xcheck failed");
    end
  end

endmodule
