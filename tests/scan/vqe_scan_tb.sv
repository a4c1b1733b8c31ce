// ============================================================================
// vqe_scan_tb.sv
// Scan shift and capture testbench for the stitched netlist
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
  logic              scan_en = 1'b1;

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
    .scan_en      (scan_en),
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
  bit capture_done = 1'b0;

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
  // Capture
  // ==========================================================================
  // The chain trace picks the targets and writes their D and QN pins, the
  // enables of their clock gates, and their chain positions. A target's
  // parity is the number of inversions from scan_in to its SI pin, and its
  // value is the content that it must hold before capture.
  localparam int LOADS_MAX    = 3;
  localparam int ERRORS_SHOWN = 10;
  localparam int TARGETS_MAX  = 1024;
  localparam int GATES_MAX    = 16;

  int   capture_count;
  int   gate_count;
  int   target_kind   [TARGETS_MAX];
  int   target_gate   [TARGETS_MAX];
  int   target_chain  [TARGETS_MAX];
  int   target_index  [TARGETS_MAX];
  bit   target_parity [TARGETS_MAX];
  logic target_value  [TARGETS_MAX];
  logic target_held   [TARGETS_MAX];
  logic target_data   [TARGETS_MAX];
  logic target_out    [TARGETS_MAX];
  bit   gate_closed   [GATES_MAX];

  `include "capture_targets.svh"

  localparam int FREE    = 0;
  localparam int GATED   = 1;
  localparam int ENABLER = 2;

  logic stream  [CHAINS][2 * LENGTH_MAX + 2];
  logic content [CHAINS][LENGTH_MAX];
  int   capture_errors = 0;
  int   cfg_length;
  int   core_longest;
  int   half_span;

  // Shifts the target values into place. clk_core chains take 2 * half_span
  // + 1 edges and the clk_cfg chain half_span edges, so that all end before
  // the same clk_core edge, on which clk_cfg rises too. Other registers get
  // random bits.
  task automatic load_targets();
    int edges;
    for (int n = 0; n < CHAINS; n++) begin
      edges = on_cfg[n] ? half_span : 2 * half_span + 1;
      for (int k = 0; k < edges; k++)
        stream[n][k] = 1'($random(seed));
      for (int t = 0; t < capture_count; t++)
        if (target_chain[t] == n)
          stream[n][edges - 1 - target_index[t]] = target_value[t] ^ target_parity[t];
    end

    // Start after a clk_cfg rising edge, so that it rises again at the
    // second clk_core edge from here.
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
    for (int p = 1; p <= 2 * half_span + 1; p++) begin
      for (int n = 0; n < CHAINS; n++) begin
        if (!on_cfg[n])
          scan_in[n] = stream[n][p - 1];
        else if (p % 2 == 0)
          scan_in[n] = stream[n][p / 2 - 1];
      end
      @(negedge clk_core);
    end
  endtask

  // A register that would take a new, known value from D
  function automatic bit changes(int target);
    return !$isunknown(target_data[target]) && target_data[target] !== target_held[target];
  endfunction

  // Shifts every chain out from the state after capture into content.
  task automatic unload_chains();
    int last;
    last = 0;
    for (int n = 0; n < CHAINS; n++)
      last = on_cfg[n] ? ((2 * (length[n] - 1) > last) ? 2 * (length[n] - 1) : last)
                       : ((length[n] - 1 > last) ? length[n] - 1 : last);
    for (int q = 0; q <= last; q++) begin
      for (int n = 0; n < CHAINS; n++) begin
        if (!on_cfg[n] && q < length[n])
          content[n][length[n] - 1 - q] = scan_out[n] ^ invert[n];
        else if (on_cfg[n] && q % 2 == 0 && q / 2 < length[n])
          content[n][length[n] - 1 - q / 2] = scan_out[n] ^ invert[n];
      end
      @(negedge clk_core);
    end
  endtask

  initial begin
    bit ready;
    int differing;
    int free_differing;
    int checked;

    wait (chains_done == CHAINS);
    capture_describe();
    if (capture_count > TARGETS_MAX || gate_count > GATES_MAX)
      $fatal(1, "capture: %0d targets behind %0d gates, more than the testbench holds", capture_count, gate_count);
    cfg_length   = 0;
    core_longest = 0;
    for (int n = 0; n < CHAINS; n++)
      if (on_cfg[n])
        cfg_length = length[n] > cfg_length ? length[n] : cfg_length;
      else
        core_longest = length[n] > core_longest ? length[n] : core_longest;
    half_span = (core_longest + 1) / 2 > cfg_length ? (core_longest + 1) / 2 : cfg_length;

    if (capture_count == 0 || gate_count == 0) begin
      $display("ERROR capture: the chain trace found no targets");
      capture_errors++;
    end else begin
      // The shift test leaves zeros behind it, so every target holds its
      // parity, and its D in that state gives the first value to load: the
      // other value of D. After each load the state must close at least one
      // gate in front of a register whose D differs from its content, and
      // give one free register a new D. Otherwise the targets that missed
      // are turned over and loaded again, at most LOADS_MAX times.
      @(negedge clk_core);
      #1;
      for (int t = 0; t < capture_count; t++) begin
        target_held[t] = ~capture_qn[t];
        target_data[t] = capture_d[t];
        if (target_held[t] !== target_parity[t]) begin
          $display("ERROR capture: %s holds %b after the shift test, expected %b",
                   target_name(t), target_held[t], target_parity[t]);
          capture_errors++;
        end
        if (target_kind[t] != ENABLER && !$isunknown(target_data[t]))
          target_value[t] = ~target_data[t];
      end

      ready = 1'b0;
      for (int pass = 1; pass <= LOADS_MAX && !ready && capture_errors == 0; pass++) begin
        load_targets();
        scan_en = 1'b0;
        #1;
        for (int t = 0; t < capture_count; t++) begin
          target_held[t] = ~capture_qn[t];
          target_data[t] = capture_d[t];
          if (target_held[t] !== target_value[t]) begin
            $display("ERROR capture: the load left %s at %b, expected %b",
                     target_name(t), target_held[t], target_value[t]);
            capture_errors++;
          end
        end
        for (int g = 0; g < gate_count; g++)
          gate_closed[g] = capture_enable[g] === 1'b0;

        differing = 0;
        free_differing = 0;
        for (int t = 0; t < capture_count; t++) begin
          if (target_kind[t] == GATED && gate_closed[target_gate[t]] && changes(t))
            differing++;
          if (target_kind[t] == FREE && changes(t))
            free_differing++;
        end
        $display("CAPTURE load %0d: %0d gated registers and %0d free registers with a new D",
                 pass, differing, free_differing);
        ready = differing > 0 && free_differing > 0;
        if (!ready) begin
          for (int t = 0; t < capture_count; t++)
            if (target_kind[t] == ENABLER && !gate_closed[target_gate[t]])
              target_value[t] = ~target_value[t];
            else if (target_kind[t] != ENABLER && !changes(t) && !$isunknown(target_data[t]))
              target_value[t] = ~target_data[t];
          scan_en = 1'b1;
        end
      end
      if (capture_errors == 0 && !ready) begin
        $display("ERROR capture: state not reached after %0d loads", LOADS_MAX);
        capture_errors++;
      end

      // One capture edge of both clocks with scan_en low, then the unload.
      if (capture_errors == 0) begin
        @(posedge clk_core);
        if (clk_cfg !== 1'b1)
          $fatal(1, "capture: clk_cfg did not rise with the capture edge");
        @(negedge clk_core);
        scan_en = 1'b1;
        unload_chains();

        checked = 0;
        for (int t = 0; t < capture_count; t++) begin
          target_out[t] = content[target_chain[t]][target_index[t]] ^ target_parity[t];
          if (target_kind[t] == GATED && gate_closed[target_gate[t]]) begin
            checked++;
            if (target_out[t] !== target_held[t]) begin
              if (capture_errors < ERRORS_SHOWN)
                $display("ERROR capture: %s behind a closed gate changed from %b to %b (D %b)",
                         target_name(t), target_held[t], target_out[t], target_data[t]);
              capture_errors++;
            end
          end else if (target_kind[t] == FREE && !$isunknown(target_data[t])) begin
            checked++;
            if (target_out[t] !== target_data[t]) begin
              if (capture_errors < ERRORS_SHOWN)
                $display("ERROR capture: free register %s holds %b after capture, D was %b (before %b)",
                         target_name(t), target_out[t], target_data[t], target_held[t]);
              capture_errors++;
            end
          end
        end
        for (int g = 0; g < gate_count; g++) begin
          int members;
          int changing;
          members = 0;
          changing = 0;
          for (int t = 0; t < capture_count; t++)
            if (target_kind[t] == GATED && target_gate[t] == g) begin
              members++;
              changing += changes(t);
            end
          $display("CAPTURE gate %s: enable %0s, %0d registers, %0d with D unlike their content",
                   gate_name(g), gate_closed[g] ? "0" : "not 0", members, changing);
        end
        for (int t = 0; t < capture_count; t++)
          if (target_kind[t] == FREE)
            $display("CAPTURE free %s: held %b, D %b, after capture %b",
                     target_name(t), target_held[t], target_data[t], target_out[t]);
        $display("CAPTURE %0d registers checked, %0d gated registers with a new D, %0d free registers with a new D",
                 checked, differing, free_differing);
      end
    end
    capture_done = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    wait (chains_done == CHAINS && capture_done);
    if (errors == 0)
      $display("PASS scan_shift: %0d chains shift with their traced length and polarity", CHAINS);
    else
      $display("FAIL scan_shift: %0d mismatching bits", errors);
    if (capture_errors == 0)
      $display("PASS scan_capture: closed gates held their registers and free registers loaded D");
    else
      $display("FAIL scan_capture: %0d errors", capture_errors);
    if (errors == 0 && capture_errors == 0)
      $finish;
    $fatal(1, "scan check failed");
  end

endmodule
