// ============================================================================
// vqe_latency_tb.sv
// Index issue latency and ring latency testbench
// ============================================================================

`timescale 1ns/1ps

module vqe_latency_tb;

  int index_latency = 5;
  int ring_latency  = 2;
  int seed          = 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;

  logic         idx_tvalid = 1'b0;
  logic         idx_tready;
  logic [63:0]  idx_tdata  = '0;
  logic         idx_tlast  = 1'b0;

  logic         ld_tready;
  logic         res_tvalid;
  logic [63:0]  res_tdata;
  logic         res_tlast;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr  = '0;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata   = '0;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic [255:0] ring_in_data = '0;
  logic [15:0]  ring_in_side = '0;
  logic [255:0] ring_out_data;
  logic [15:0]  ring_out_side;
  logic [7:0]   scan_out;

  vqe dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .idx_tvalid   (idx_tvalid),
    .idx_tready   (idx_tready),
    .idx_tdata    (idx_tdata),
    .idx_tlast    (idx_tlast),
    .ld_tvalid    (1'b0),
    .ld_tready    (ld_tready),
    .ld_tdata     (128'd0),
    .ld_tlast     (1'b0),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b1),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (4'hF),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (1'b1),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (8'd0),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (1'b1),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .ring_in_data (ring_in_data),
    .ring_in_side (ring_in_side),
    .ring_out_data(ring_out_data),
    .ring_out_side(ring_out_side),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_cfg rises on every other rising edge of clk_core
  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  // --------------------------------------------------------------------------
  // Failure and watchdog
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    $display("LATENCY FAIL %s", text);
    errors++;
  endtask

  initial begin
    #5000;
    $display("LATENCY FAIL watchdog at %0t", $time);
    $fatal(1);
  end

  // --------------------------------------------------------------------------
  // Edge monitor
  // --------------------------------------------------------------------------
  // Both events are sampled before the edge updates any register, so an
  // issue counted at edge n loads the operand registers at that edge.
  int cycle = 0;
  int handshake_cycle [4];
  int issue_cycle     [4];
  int handshakes = 0;
  int issues     = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    if (idx_tvalid && idx_tready) begin
      if (handshakes < 4) begin
        handshake_cycle[handshakes] = cycle;
      end
      handshakes++;
    end

    if (|dut.u_gather.issue_lane) begin
      if (issues < 4) begin
        issue_cycle[issues] = cycle;
      end
      if (dut.u_gather.issue_lane != 4'hF) begin
        fail($sformatf("issue %0d with lanes %b", issues, dut.u_gather.issue_lane));
      end
      issues++;
    end
  end

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------
  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    bit answered      = 1'b0;

    @(negedge clk_core);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;

    for (int wait_cycles = 0; wait_cycles < 20 && !answered; wait_cycles++) begin
      @(posedge clk_cfg);
      address_taken = address_taken | (cfg_awvalid & cfg_awready);
      data_taken    = data_taken | (cfg_wvalid & cfg_wready);
      answered      = cfg_bvalid;
      if (answered && cfg_bresp != 2'b00) begin
        fail($sformatf("CTRL write answered with %b", cfg_bresp));
      end
      @(negedge clk_core);
      cfg_awvalid = cfg_awvalid & ~address_taken;
      cfg_wvalid  = cfg_wvalid & ~data_taken;
    end

    if (!answered) begin
      fail("CTRL write got no response");
    end
  endtask

  // --------------------------------------------------------------------------
  // Index row
  // --------------------------------------------------------------------------
  // Beat j sends lane L to bank (2L + j) mod 8, so the four lanes of a
  // beat never share a bank, and it carries lane j's scale of group 0.
  function automatic logic [63:0] row_beat(input int beat);
    logic [63:0] data = '0;

    for (int lane = 0; lane < 4; lane++) begin
      logic [6:0] bank_row = 7'($urandom);
      logic [2:0] bank     = 3'((2 * lane + beat) % 8);
      data[10*lane +: 10] = {bank_row, bank};
    end
    data[47:40] = 8'd127;
    data[49:48] = 2'(beat);
    data[50]    = 1'b1;
    data[51]    = 1'b0;
    return data;
  endfunction

  task automatic send_row();
    for (int beat = 0; beat < 4; beat++) begin
      idx_tvalid = 1'b1;
      idx_tdata  = row_beat(beat);
      idx_tlast  = (beat == 3);
      do @(posedge clk_core); while (!idx_tready);
      @(negedge clk_core);
    end
    idx_tvalid = 1'b0;
    idx_tlast  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------
  // A value is driven at each falling edge and must appear at the outputs
  // exactly ring_latency falling edges later, and not one edge earlier.
  task automatic ring_check(input int steps);
    logic [271:0] history [$];

    for (int step = 0; step < steps; step++) begin
      logic [271:0] value;

      @(negedge clk_core);
      if (history.size() >= ring_latency) begin
        logic [271:0] expected = history[history.size() - ring_latency];
        logic [271:0] early    = history[history.size() - ring_latency + 1];

        if ({ring_out_side, ring_out_data} !== expected) begin
          fail($sformatf("ring step %0d: output is not the input of %0d cycles before", step, ring_latency));
        end else if (ring_latency > 1 && {ring_out_side, ring_out_data} === early) begin
          fail($sformatf("ring step %0d: output arrived a cycle early", step));
        end
      end

      for (int word = 0; word < 9; word++) begin
        value[32*word +: 32] = $urandom;
      end
      {ring_in_side, ring_in_data} = value;
      history.push_back(value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("index_latency=%d", index_latency));
    void'($value$plusargs("ring_latency=%d", ring_latency));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (8) @(negedge clk_core);

    // Four lanes
    cfg_write(8'h00, 32'h0000_000F);
    repeat (8) @(negedge clk_core);

    // Row
    send_row();
    repeat (40) @(negedge clk_core);

    if (handshakes != 4) begin
      fail($sformatf("%0d beats taken, 4 offered", handshakes));
    end
    if (issues != 4) begin
      fail($sformatf("%0d issues seen, 4 expected", issues));
    end
    for (int beat = 0; beat < 4 && beat < handshakes && beat < issues; beat++) begin
      automatic int latency = issue_cycle[beat] - handshake_cycle[beat];

      $display("beat %0d  taken at edge %0d  issued at edge %0d  latency %0d",
               beat, handshake_cycle[beat], issue_cycle[beat], latency);
      if (latency != index_latency) begin
        fail($sformatf("beat %0d latency %0d, expected %0d", beat, latency, index_latency));
      end
    end

    // Ring
    ring_check(24);
    $display("ring checked over 24 cycles, latency %0d", ring_latency);

    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
