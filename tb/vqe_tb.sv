// ============================================================================
// vqe_tb.sv
// Self-checking top-level testbench of Armavir-VQE
// ============================================================================

`timescale 1ns / 1ps

module vqe_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int    WATCHDOG_CYCLES = 20000;
  localparam int    RUN_CYCLES_MAX  = 400000;
  localparam int    STREAM_MAX      = 8192;
  localparam int    ROWS_MAX        = 1024;
  localparam int    EXPECT_MAX      = 4096;
  localparam int    TRANSFERS_MAX   = 64;
  localparam string CASES           = "tests/cases/";

  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] STATUS      = 8'h04;
  localparam logic [7:0] BEAT_COUNT  = 8'h08;
  localparam logic [7:0] ISSUE_COUNT = 8'h0C;
  localparam logic [7:0] ROW_COUNT   = 8'h10;
  localparam logic [7:0] ERROR_COUNT = 8'h14;
  localparam logic [7:0] LOAD_COUNT  = 8'h18;
  localparam logic [7:0] BUSY_CYCLES = 8'h1C;
  localparam logic [7:0] ID          = 8'h20;

  localparam logic [31:0] ID_VALUE   = 32'h56514501;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;

  string test_name;
  string case_dir;
  string memory_dir;
  int    seed;
  real   period_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  // Both clocks change in the same process, so every register on either
  // clock samples its inputs before any of them moves.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         rst_core_n    = 1'b0;
  logic         rst_cfg_n     = 1'b0;

  logic         idx_tvalid    = 1'b0;
  logic         idx_tready;
  logic [63:0]  idx_tdata     = '0;
  logic         idx_tlast     = 1'b0;

  logic         ld_tvalid     = 1'b0;
  logic         ld_tready;
  logic [127:0] ld_tdata      = '0;
  logic         ld_tlast      = 1'b0;

  logic         res_tvalid;
  logic         res_tready    = 1'b0;
  logic [63:0]  res_tdata;
  logic         res_tlast;

  logic         cfg_awvalid   = 1'b0;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr    = '0;
  logic         cfg_wvalid    = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata     = '0;
  logic [3:0]   cfg_wstrb     = '0;
  logic         cfg_bvalid;
  logic         cfg_bready    = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid   = 1'b0;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr    = '0;
  logic         cfg_rvalid;
  logic         cfg_rready    = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic [255:0] ring_in_data  = '0;
  logic [15:0]  ring_in_side  = '0;
  logic [255:0] ring_out_data;
  logic [15:0]  ring_out_side;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  vqe dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .idx_tvalid    (idx_tvalid),
    .idx_tready    (idx_tready),
    .idx_tdata     (idx_tdata),
    .idx_tlast     (idx_tlast),
    .ld_tvalid     (ld_tvalid),
    .ld_tready     (ld_tready),
    .ld_tdata      (ld_tdata),
    .ld_tlast      (ld_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .ring_in_data  (ring_in_data),
    .ring_in_side  (ring_in_side),
    .ring_out_data (ring_out_data),
    .ring_out_side (ring_out_side),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int     errors = 0;
  longint cycle  = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // The shift registers copy the two-register synchronizers of the block.
  // Outputs are checked from the second cycle in reset on, one cycle later
  // than the block enters it, because a registered output falls one edge
  // after the synchronizer.
  logic [2:0] core_sync    = 3'b111;
  logic [2:0] cfg_sync     = 3'b111;
  bit         core_started = 1'b0;
  bit         cfg_started  = 1'b0;

  wire core_in_reset = !core_sync[1];
  wire core_held     = !core_sync[1] && !core_sync[2];
  wire cfg_in_reset  = !cfg_sync[1];
  wire cfg_held      = !cfg_sync[1] && !cfg_sync[2];

  // ==========================================================================
  // Core stream monitors
  // ==========================================================================
  bit          idx_fire        = 1'b0;
  bit          ld_fire         = 1'b0;
  int          idx_taken       = 0;
  int          ld_taken        = 0;
  int          ld_transfers    = 0;
  int          res_taken       = 0;
  int          res_rows        = 0;
  longint      idx_last_cycle  = 0;
  longint      measure_first   = -1;
  longint      ld_first        = -1;
  int          row_current     = -1;
  int          row_beats       = 0;
  longint      progress        = 0;
  longint      cfg_progress    = 0;
  bit          res_stalled     = 1'b0;
  logic [64:0] res_held        = '0;
  logic [64:0] expect_queue[$];
  bit          quiet_check     = 1'b0;

  always @(posedge clk_core) begin
    logic [64:0] expected;

    cycle     <= cycle + 1;
    core_sync <= {core_sync[1:0], rst_core_n};
    idx_fire  <= idx_tvalid && idx_tready;
    ld_fire   <= ld_tvalid && ld_tready;

    if (idx_tvalid && idx_tready) begin
      idx_taken      <= idx_taken + 1;
      idx_last_cycle <= cycle;
      progress       <= cycle;
      if (measure_first < 0)
        measure_first <= cycle;
    end
    if (ld_tvalid && ld_tready) begin
      ld_taken <= ld_taken + 1;
      progress <= cycle;
      if (ld_first < 0)
        ld_first <= cycle;
      if (ld_tlast)
        ld_transfers <= ld_transfers + 1;
    end

    if (core_held) begin
      core_started <= 1'b1;
      if (idx_tready)
        fail("idx_tready high during core reset");
      if (ld_tready)
        fail("ld_tready high during core reset");
      if (res_tvalid)
        fail("res_tvalid high during core reset");
      expect_queue.delete();
      res_stalled <= 1'b0;
    end else if (core_started) begin
      if (res_stalled && !core_in_reset && core_sync[2]) begin
        if (!res_tvalid)
          fail("res_tvalid fell while res_tready was low");
        else if ({res_tlast, res_tdata} != res_held)
          fail($sformatf("result beat changed while res_tready was low: %h then %h",
                         res_held, {res_tlast, res_tdata}));
      end
      res_stalled <= res_tvalid && !res_tready;
      res_held    <= {res_tlast, res_tdata};

      if (res_tvalid && res_tready) begin
        progress  <= cycle;
        res_taken <= res_taken + 1;
        if (res_tlast)
          res_rows <= res_rows + 1;
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected result beat %h", {res_tlast, res_tdata}));
        end else begin
          expected = expect_queue.pop_front();
          if ({res_tlast, res_tdata} !== expected)
            fail($sformatf("result beat %0d: expected %h, got %h (lane %0d, row %0d)",
                           res_taken, expected, {res_tlast, res_tdata},
                           res_tdata[33:32], res_tdata[63:48]));
        end
      end
    end

    if (quiet_check) begin
      if (res_tvalid)
        fail("res_tvalid high while the block is idle");
      if (idx_tvalid && idx_tready || ld_tvalid && ld_tready)
        fail("stream handshake while the block is idle");
    end

    if (cycle - progress > longint'(WATCHDOG_CYCLES) && cycle - cfg_progress > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no handshake for %0d cycles (%0d index beats, %0d load beats and %0d result beats taken, row %0d at beat %0d, %0d results due, idx_tvalid %b ld_tvalid %b res_tready %b)",
                     WATCHDOG_CYCLES, idx_taken, ld_taken, res_taken, row_current, row_beats,
                     expect_queue.size(), idx_tvalid, ld_tvalid, res_tready));
      $finish;
    end
    if (cycle > longint'(RUN_CYCLES_MAX)) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES_MAX));
      $finish;
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================
  logic [271:0] ring_history [2];
  logic [271:0] ring_last;
  int           ring_cycles = 0;

  always @(posedge clk_core) begin
    if (ring_cycles >= 2 && {ring_out_side, ring_out_data} !== ring_history[1])
      fail($sformatf("ring_out differs from ring_in two cycles earlier: %h, expected %h",
                     {ring_out_side, ring_out_data}, ring_history[1]));
    if (quiet_check && {ring_out_side, ring_out_data} !== ring_last)
      fail("ring_out moved while ring_in was constant");
    ring_history[0] <= {ring_in_side, ring_in_data};
    ring_history[1] <= ring_history[0];
    ring_last       <= {ring_out_side, ring_out_data};
    if (ring_cycles < 2)
      ring_cycles <= ring_cycles + 1;
  end

  // ==========================================================================
  // Port activity and busy cycles
  // ==========================================================================
  // Edges are numbered by the value of cycle at the edge. busy_log holds for
  // every clk_core cycle whether the ports show a row from its first beat to
  // its last result, or a transfer from its first beat to two cycles after
  // its last, when that beat is written. Rows of an empty mask give no result
  // and keep the log busy, so they are never sent where it is checked.
  bit     idx_in_packet    = 1'b0;
  bit     ld_in_packet     = 1'b0;
  int     rows_started     = 0;
  int     rows_sent        = 0;
  int     rows_open        = 0;
  int     loads_open       = 0;
  longint row_first_edge   = -1;
  longint row_last_edge    = -1;
  longint load_first_edge  = -1;
  longint load_last_edge   = -1;
  longint result_last_edge = -1;
  longint load_ends [$];
  bit     busy_log [0:RUN_CYCLES_MAX];

  always @(posedge clk_core) begin
    if (core_held) begin
      idx_in_packet = 1'b0;
      ld_in_packet  = 1'b0;
      rows_open     = 0;
      loads_open    = 0;
      load_ends.delete();
    end else begin
      if (idx_tvalid && idx_tready) begin
        if (!idx_in_packet) begin
          rows_started++;
          rows_open++;
          row_first_edge = cycle;
        end
        if (idx_tlast) begin
          rows_sent++;
          row_last_edge = cycle;
        end
        idx_in_packet = !idx_tlast;
      end

      if (ld_tvalid && ld_tready) begin
        if (!ld_in_packet) begin
          loads_open++;
          load_first_edge = cycle;
        end
        if (ld_tlast) begin
          load_last_edge = cycle;
          load_ends.push_back(cycle + 2);
        end
        ld_in_packet = !ld_tlast;
      end
      while (load_ends.size() != 0 && load_ends[0] <= cycle) begin
        void'(load_ends.pop_front());
        loads_open--;
      end

      if (res_tvalid && res_tready && res_tlast) begin
        rows_open--;
        result_last_edge = cycle;
      end
    end
    if (cycle <= longint'(RUN_CYCLES_MAX))
      busy_log[cycle] = rows_open > 0 || loads_open > 0;
  end

  function automatic int busy_between(input longint first, input longint last);
    int count = 0;
    for (longint c = first; c <= last; c++)
      count += int'(busy_log[c]);
    return count;
  endfunction

  // ==========================================================================
  // Register port monitor
  // ==========================================================================
  bit          aw_fire   = 1'b0;
  bit          w_fire    = 1'b0;
  bit          ar_fire   = 1'b0;
  bit          b_fire    = 1'b0;
  bit          r_fire    = 1'b0;
  bit          b_seen    = 1'b0;
  bit          r_seen    = 1'b0;
  logic [1:0]  b_resp    = '0;
  logic [1:0]  r_resp    = '0;
  logic [31:0] r_data    = '0;
  longint      cfg_cycle = 0;
  bit          b_stalled = 1'b0;
  bit          r_stalled = 1'b0;
  logic [1:0]  b_held    = '0;
  logic [33:0] r_held    = '0;
  longint      ar_edge        = -1;
  longint      cfg_reset_edge = -1;

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_sync  <= {cfg_sync[1:0], rst_cfg_n};
    aw_fire   <= cfg_awvalid && cfg_awready;
    w_fire    <= cfg_wvalid && cfg_wready;
    ar_fire   <= cfg_arvalid && cfg_arready;
    b_fire    <= cfg_bvalid && cfg_bready;
    r_fire    <= cfg_rvalid && cfg_rready;
    b_seen    <= cfg_bvalid;
    r_seen    <= cfg_rvalid;
    b_resp    <= cfg_bresp;
    r_resp    <= cfg_rresp;
    r_data    <= cfg_rdata;
    if (cfg_arvalid && cfg_arready)
      ar_edge <= cycle;
    if (!cfg_sync[0] && cfg_sync[1])
      cfg_reset_edge <= cycle;

    if (cfg_held) begin
      cfg_started <= 1'b1;
      if (cfg_awready || cfg_wready || cfg_arready)
        fail("AXI4-Lite ready high during register file reset");
      if (cfg_bvalid || cfg_rvalid)
        fail("AXI4-Lite response valid during register file reset");
      b_stalled <= 1'b0;
      r_stalled <= 1'b0;
    end else if (cfg_started) begin
      if (b_stalled && !cfg_in_reset && cfg_sync[2] && (!cfg_bvalid || cfg_bresp != b_held))
        fail("write response changed while cfg_bready was low");
      if (r_stalled && !cfg_in_reset && cfg_sync[2] && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != r_held))
        fail("read response changed while cfg_rready was low");
      b_stalled <= cfg_bvalid && !cfg_bready;
      r_stalled <= cfg_rvalid && !cfg_rready;
      b_held    <= cfg_bresp;
      r_held    <= {cfg_rresp, cfg_rdata};
      if (cfg_bvalid && cfg_bready || cfg_rvalid && cfg_rready)
        cfg_progress <= cycle;
    end

    if (quiet_check && (cfg_bvalid || cfg_rvalid))
      fail("AXI4-Lite response while the block is idle");
  end

  // ==========================================================================
  // Ring and result sink drivers
  // ==========================================================================
  bit ring_busy  = 1'b0;
  int res_mode   = 0;
  int stall_left = 0;

  // res_mode 0 always ready, 1 random, 2 random with long stalls, 3 held low
  always @(negedge clk_core) begin
    if (ring_busy) begin
      ring_in_data = {$urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom, $urandom, $urandom};
      ring_in_side = 16'($urandom);
    end

    case (res_mode)
      0: res_tready = 1'b1;
      1: res_tready = 1'($urandom);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          res_tready = 1'b0;
        end else if ($urandom_range(0, 599) == 0) begin
          stall_left = $urandom_range(100, 400);
          res_tready = 1'b0;
        end else begin
          res_tready = $urandom_range(0, 3) != 0;
        end
      end
      default: res_tready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Ring walking patterns
  // ==========================================================================
  // Each bit is flipped against a constant background for one cycle, which
  // changes it alone in both directions. Level 0 walks a one and level 1 a zero.
  task automatic ring_walk(input bit level);
    logic [271:0] background;
    logic [271:0] pattern;

    ring_busy  = 1'b0;
    background = {272{level}};
    @(negedge clk_core);
    {ring_in_side, ring_in_data} = background;
    repeat (3) @(negedge clk_core);
    for (int p = 0; p < 272; p++) begin
      pattern    = background;
      pattern[p] = ~level;
      {ring_in_side, ring_in_data} = pattern;
      @(negedge clk_core);
      {ring_in_side, ring_in_data} = background;
      @(negedge clk_core);
    end
    repeat (3) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  bit         cfg_lock       = 1'b0;
  int         cfg_ready_mode = 0;
  logic [5:0] ctrl_shadow    = 6'h0F;

  // Drive point of the register port: the falling clk_core edge in the high
  // half of clk_cfg, a quarter of a clk_cfg period after its rising edge.
  task automatic cfg_step();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  function automatic logic cfg_ready_value();
    return cfg_ready_mode == 0 ? 1'b1 : 1'($urandom);
  endfunction

  task automatic cfg_acquire(input bit aligned);
    if (!aligned || cfg_lock) begin
      cfg_step();
      while (cfg_lock)
        cfg_step();
    end
    cfg_lock = 1'b1;
  endtask

  // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, output logic [1:0] resp, input bit aligned = 1'b0);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    bit b_done  = 1'b0;
    int delay   = 0;

    cfg_acquire(aligned);
    cfg_awaddr  = addr;
    cfg_wdata   = data;
    cfg_wstrb   = strb;
    cfg_awvalid = order != 2;
    cfg_wvalid  = order != 1;
    cfg_bready  = cfg_ready_value();
    while (!b_done) begin
      cfg_step();
      if (b_seen && !(aw_done && w_done))
        fail($sformatf("write response to %h before its address and data were taken", addr));
      if (aw_fire) begin
        aw_done     = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done     = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (b_fire) begin
        b_done = 1'b1;
        resp   = b_resp;
      end
      if (order == 1 && aw_done && !w_done && !cfg_wvalid) begin
        delay++;
        cfg_wvalid = delay > 2;
      end
      if (order == 2 && w_done && !aw_done && !cfg_awvalid) begin
        delay++;
        cfg_awvalid = delay > 2;
      end
      cfg_bready = !b_done && cfg_ready_value();
    end
    cfg_lock = 1'b0;
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit aligned = 1'b0);
    bit ar_done = 1'b0;
    bit r_done  = 1'b0;

    cfg_acquire(aligned);
    cfg_araddr  = addr;
    cfg_arvalid = 1'b1;
    cfg_rready  = cfg_ready_value();
    while (!r_done) begin
      cfg_step();
      if (r_seen && !ar_done)
        fail($sformatf("read response from %h before its address was taken", addr));
      if (ar_fire) begin
        ar_done     = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (r_fire) begin
        r_done = 1'b1;
        data   = r_data;
        resp   = r_resp;
      end
      cfg_rready = !r_done && cfg_ready_value();
    end
    cfg_lock = 1'b0;
  endtask

  task automatic write_check(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int order, input logic [1:0] expected_resp);
    logic [1:0] resp;
    cfg_write(addr, data, strb, order, resp);
    if (resp !== expected_resp)
      fail($sformatf("write %h to %h: response %b, expected %b", data, addr, resp, expected_resp));
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    cfg_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h: response %b", addr, resp));
  endtask

  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected,
                            input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0]  resp;
    cfg_read(addr, data, resp);
    if (resp !== expected_resp || data !== expected)
      fail($sformatf("read of %h: %h response %b, expected %h response %b",
                     addr, data, resp, expected, expected_resp));
  endtask

  task automatic ctrl_write(input logic [5:0] value);
    write_check(CTRL, {26'd0, value}, 4'hF, 0, OKAY);
    ctrl_shadow = value;
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    do read_value(STATUS, status); while (status[0]);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [63:0]  cb_mem     [0:1023];
  logic [127:0] act0_mem   [0:255];
  logic [127:0] act1_mem   [0:255];
  logic [67:0]  stream_mem [0:STREAM_MAX-1];
  logic [3:0]   rows_mem   [0:ROWS_MAX-1];
  logic [67:0]  expect_mem [0:EXPECT_MAX-1];
  logic [31:0]  count_mem  [0:2];

  int stream_beats;
  int stream_rows;
  int stream_results;
  int stream_errors;
  int stream_issues;
  int row_start  [0:ROWS_MAX-1];
  int row_length [0:ROWS_MAX-1];
  int row_expect [0:ROWS_MAX-1];

  logic [129:0] transfer_mem [0:TRANSFERS_MAX-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_file(input string dir, input string name, input string suffix);
    return suffix == "" ? {dir, name, ".hex"} : {dir, name, "_", suffix, ".hex"};
  endfunction

  task automatic read_image(input string name, input string suffix);
    string path;
    path = case_file(suffix == "" ? memory_dir : case_dir, name, suffix);
    if (!file_exists(path))
      $fatal(1, "missing case file %s", path);
    case (name)
      "codebook": $readmemh(path, cb_mem);
      "act0":     $readmemh(path, act0_mem);
      "act1":     $readmemh(path, act1_mem);
      default:    $fatal(1, "unknown memory %s", name);
    endcase
  endtask

  task automatic read_stream(input string suffix);
    string names [4] = '{"stream", "rows", "expect", "count"};
    int    start     = 0;
    int    results   = 0;

    foreach (names[i])
      if (!file_exists(case_file(case_dir, names[i], suffix)))
        $fatal(1, "missing case file %s", case_file(case_dir, names[i], suffix));
    $readmemh(case_file(case_dir, "stream", suffix), stream_mem);
    $readmemh(case_file(case_dir, "rows", suffix), rows_mem);
    $readmemh(case_file(case_dir, "expect", suffix), expect_mem);
    $readmemh(case_file(case_dir, "count", suffix), count_mem);
    stream_beats   = int'(count_mem[0]);
    stream_results = int'(count_mem[1]);
    stream_errors  = int'(count_mem[2]);

    stream_rows   = 0;
    stream_issues = 0;
    for (int b = 0; b < stream_beats; b++) begin
      if (stream_mem[b][64]) begin
        row_start[stream_rows]  = start;
        row_length[stream_rows] = b - start + 1;
        row_expect[stream_rows] = results;
        results += $countones(rows_mem[stream_rows]);
        if (rows_mem[stream_rows] != 0)
          stream_issues += b - start + 1;
        stream_rows++;
        start = b + 1;
      end
    end
    if (start != stream_beats || results != stream_results)
      $fatal(1, "case %s stream %s: %0d beats, %0d rows and %0d results do not agree",
             case_dir, suffix, stream_beats, stream_rows, stream_results);
    row_current = -1;
    row_beats   = 0;
  endtask

  // One-beat transfers, LOAD_SELECT in bits 129:128
  task automatic read_transfers(input string suffix);
    if (!file_exists(case_file(case_dir, "transfers", suffix)))
      $fatal(1, "missing case file %s", case_file(case_dir, "transfers", suffix));
    $readmemh(case_file(case_dir, "transfers", suffix), transfer_mem);
  endtask

  // ==========================================================================
  // Index stream driver
  // ==========================================================================
  int idx_gap_mode   = 0;
  bit idx_noise      = 1'b0;
  bit mask_writes    = 1'b1;
  bit mask_wait_idle = 1'b1;
  bit abort_core     = 1'b0;
  int pause_beat     = -1;
  int pause_cycles   = 0;

  // idx_gap_mode 0 full rate, 1 one beat in four, 2 random gaps
  function automatic int idx_gap();
    case (idx_gap_mode)
      1:       return 3;
      2:       return $urandom_range(0, 2) == 0 ? $urandom_range(1, 6) : 0;
      default: return 0;
    endcase
  endfunction

  task automatic idx_drop();
    idx_tvalid = 1'b0;
    if (idx_noise) begin
      idx_tdata = {$urandom, $urandom};
      idx_tlast = 1'($urandom);
    end
  endtask

  // Called on a falling edge. It returns on the falling edge after the
  // handshake with tvalid low, so that a following call keeps it high.
  task automatic idx_offer(input logic [64:0] beat, input int gap);
    if (gap > 0) begin
      idx_drop();
      repeat (gap) begin
        @(negedge clk_core);
        if (abort_core)
          return;
        idx_drop();
      end
    end
    {idx_tlast, idx_tdata} = beat;
    idx_tvalid = 1'b1;
    do @(negedge clk_core); while (!idx_fire && !abort_core);
    if (!abort_core)
      idx_drop();
  endtask

  task automatic send_row(input int r);
    logic [3:0] mask;
    int         gap;

    mask = rows_mem[r];
    if (mask_writes && mask != ctrl_shadow[3:0]) begin
      idx_drop();
      if (mask_wait_idle)
        wait_drained();
      ctrl_write({ctrl_shadow[5:4], mask});
    end
    for (int i = 0; i < $countones(mask); i++)
      expect_queue.push_back(expect_mem[row_expect[r] + i][64:0]);

    row_current = r;
    row_beats   = 0;
    for (int b = 0; b < row_length[r] && !abort_core; b++) begin
      gap = idx_gap();
      if (b == pause_beat) begin
        gap        = pause_cycles;
        pause_beat = -1;
      end
      idx_offer(stream_mem[row_start[r] + b][64:0], gap);
      if (!abort_core)
        row_beats++;
    end
  endtask

  task automatic send_stream();
    for (int r = 0; r < stream_rows && !abort_core; r++)
      send_row(r);
  endtask

  task automatic wait_row_beats(input int r, input int beats);
    while (row_current < r || row_current == r && row_beats < beats)
      @(negedge clk_core);
  endtask

  task automatic wait_drained();
    while (expect_queue.size() != 0)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Load stream driver
  // ==========================================================================
  int ld_gap_mode   = 0;
  bit select_writes = 1'b1;
  int load_beats    = 0;

  task automatic ld_offer(input logic [128:0] beat, input int gap);
    if (gap > 0) begin
      ld_tvalid = 1'b0;
      repeat (gap) begin
        @(negedge clk_core);
        if (abort_core)
          return;
      end
    end
    {ld_tlast, ld_tdata} = beat;
    ld_tvalid = 1'b1;
    do @(negedge clk_core); while (!ld_fire && !abort_core);
    if (!abort_core)
      ld_tvalid = 1'b0;
  endtask

  // select 0 codebook, 1 act0, 2 or 3 act1. Beats past the end of the
  // target carry random data.
  task automatic send_load(input logic [1:0] select, input int beats);
    logic [127:0] data;
    int           capacity;
    int           gap;

    if (select_writes && select != ctrl_shadow[5:4]) begin
      ld_tvalid = 1'b0;
      ctrl_write({select, ctrl_shadow[3:0]});
    end
    capacity   = select == 0 ? 512 : 256;
    load_beats = 0;
    for (int k = 0; k < beats && !abort_core; k++) begin
      if (ld_gap_mode == 4) begin
        ld_tvalid = 1'b0;
        while (ld_gap_mode == 4)
          @(negedge clk_core);
      end
      if (k >= capacity)
        data = {$urandom, $urandom, $urandom, $urandom};
      else if (select == 0)
        data = {cb_mem[2 * k + 1], cb_mem[2 * k]};
      else
        data = select == 1 ? act0_mem[k] : act1_mem[k];
      case (ld_gap_mode)
        1:       gap = 1;
        2:       gap = 3;
        3:       gap = $urandom_range(0, 2) == 0 ? $urandom_range(1, 4) : 0;
        default: gap = 0;
      endcase
      ld_offer({k == beats - 1, data}, k == 0 ? 0 : gap);
      if (!abort_core)
        load_beats++;
    end
  endtask

  task automatic send_transfer(input int t);
    logic [1:0] select;

    select = transfer_mem[t][129:128];
    if (select_writes && select != ctrl_shadow[5:4]) begin
      ld_tvalid = 1'b0;
      ctrl_write({select, ctrl_shadow[3:0]});
    end
    ld_offer({1'b1, transfer_mem[t][127:0]}, 0);
  endtask

  task automatic initial_loads();
    read_image("codebook", "");
    read_image("act0", "");
    read_image("act1", "");
    send_load(2'd0, 512);
    send_load(2'd1, 256);
    send_load(2'd2, 256);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (8) @(negedge clk_core);
  endtask

  task automatic check_counters(input int beats, input int issues, input int rows, input int errs,
                                input int loads);
    read_check(BEAT_COUNT, beats);
    read_check(ISSUE_COUNT, issues);
    read_check(ROW_COUNT, rows);
    read_check(ERROR_COUNT, errs);
    read_check(LOAD_COUNT, loads);
  endtask

  task automatic finish_run();
    wait_drained();
    repeat (20) @(negedge clk_core);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d result beats never arrived", expect_queue.size()));
    $display("%s: %0d result beats and %0d rows checked, %0d index and %0d load beats taken",
             test_name, res_taken, res_rows, idx_taken, ld_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    int     base;
    longint first;
    longint last;
    real    sustained;
    real    start_ns;

    start_up();
    ring_busy = 1'b1;
    initial_loads();
    read_stream("");
    wait_status_idle();

    base          = idx_taken;
    measure_first = -1;
    start_ns      = $realtime;
    send_stream();
    wait_drained();
    first = measure_first;
    last  = idx_last_cycle;

    sustained = 100.0 * real'(idx_taken - base) / real'(last - first + 1);
    $display("%0d beats taken in %0d cycles", idx_taken - base, last - first + 1);
    $display("FIGURE sustained_pct %0.1f", sustained);
    $display("FIGURE cycles %0d", last - first + 1);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (sustained < 75.0)
      fail($sformatf("sustained throughput %0.1f%% is below 75%%", sustained));

    wait_status_idle();
    check_counters(stream_beats, stream_issues, stream_rows, 0, 3);

    ring_walk(1'b0);
    ring_walk(1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================
  task automatic test_idle();
    logic [31:0] busy;
    real         start_ns;
    real         end_ns;

    start_up();
    initial_loads();
    wait_status_idle();
    read_value(BUSY_CYCLES, busy);
    repeat (16) @(negedge clk_core);

    quiet_check = 1'b1;
    start_ns    = $realtime;
    repeat (4000) @(negedge clk_core);
    end_ns      = $realtime;
    quiet_check = 1'b0;

    read_check(BUSY_CYCLES, busy);
    read_check(STATUS, 0);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", end_ns);
    finish_run();
  endtask

  // ==========================================================================
  // Run: partial
  // ==========================================================================
  task automatic test_partial();
    real start_ns;

    start_up();
    initial_loads();
    read_stream("");
    idx_gap_mode = 1;
    start_ns     = $realtime;
    send_stream();
    wait_drained();
    $display("FIGURE partial_start_ns %0.1f", start_ns);
    $display("FIGURE partial_end_ns %0.1f", $realtime);
    wait_status_idle();
    check_counters(stream_beats, stream_issues, stream_rows, 0, 3);
    finish_run();
  endtask

  // ==========================================================================
  // Run: numerics
  // ==========================================================================
  task automatic test_numerics();
    start_up();
    initial_loads();
    read_stream("");
    send_stream();
    wait_drained();
    wait_status_idle();
    read_check(ERROR_COUNT, stream_errors);
    finish_run();
  endtask

  // ==========================================================================
  // Run: conflicts
  // ==========================================================================
  task automatic test_conflicts();
    start_up();
    ring_busy = 1'b1;
    initial_loads();
    read_stream("");
    idx_gap_mode = 2;
    idx_noise    = 1'b1;
    res_mode     = 2;
    fork
      send_stream();
      begin
        // A long stall fills every result slot and stops new rows
        wait_row_beats(2, 1);
        res_mode = 3;
        repeat (1500) @(negedge clk_core);
        res_mode = 2;
      end
    join
    wait_drained();
    res_mode = 0;
    wait_status_idle();
    check_counters(stream_beats, stream_issues, stream_rows, 0, 3);
    finish_run();
  endtask

  // ==========================================================================
  // Run: loads
  // ==========================================================================
  task automatic same_cycle(input int r, input logic [1:0] select, input int beats);
    wait_drained();
    wait_status_idle();
    if (select != ctrl_shadow[5:4])
      ctrl_write({select, ctrl_shadow[3:0]});
    fork
      send_row(r);
      send_load(select, beats);
    join
    send_row(r + 1);
  endtask

  // Row 2s (act1) pauses after beat 3. Transfer 2s to act1 is taken in the
  // pause and waits for the row, and transfer 2s+1 is taken behind it, in the
  // pause (s mod 4 = 0) or 0, 1 and 2 cycles after the first beat of row
  // 2s+1, which follows row 2s at once.
  task automatic load_behind_load(input int s);
    int         offset;
    int         sent;
    logic [1:0] select;
    longint     pause_edge;
    longint     second_edge;

    offset = s % 4 - 1;
    select = transfer_mem[2 * s + 1][129:128];
    wait_drained();
    pause_beat   = 4;
    pause_cycles = 60;
    sent         = rows_sent;
    fork
      begin
        send_row(2 * s);
        send_row(2 * s + 1);
      end
      begin
        wait_row_beats(2 * s, 4);
        pause_edge = cycle;
        repeat (4) @(negedge clk_core);
        send_transfer(2 * s);
        if (select != ctrl_shadow[5:4])
          ctrl_write({select, ctrl_shadow[3:0]});
        if (offset < 0) begin
          repeat (4) @(negedge clk_core);
        end else begin
          while (rows_sent == sent)
            @(negedge clk_core);
          repeat (offset) @(negedge clk_core);
        end
        send_transfer(2 * s + 1);
        second_edge = load_first_edge;
      end
    join

    if (offset < 0 && second_edge >= row_first_edge)
      fail($sformatf("load behind a load %0d: second transfer at %0d, not before the row at %0d",
                     s, second_edge, row_first_edge));
    if (offset < 0 && second_edge - pause_edge > 50)
      fail($sformatf("load behind a load %0d: second transfer at %0d, not in the pause from %0d",
                     s, second_edge, pause_edge));
    if (offset >= 0 && second_edge - row_first_edge != offset)
      fail($sformatf("load behind a load %0d: second transfer taken %0d cycles after the row, not %0d",
                     s, second_edge - row_first_edge, offset));
  endtask

  // With res_tready low, rows 14g to 14g+12 fill the result FIFO and the row
  // limit, so the first beat of row 14g+13 waits in the block. Transfer g is
  // taken g mod 3 cycles after that first beat, and res_tready rises 200
  // cycles later.
  task automatic row_behind_limit(input int g);
    int         offset;
    int         row;
    logic [1:0] select;
    longint     row_edge;
    longint     load_edge;
    longint     release_edge;

    offset = g % 3;
    row    = 14 * g + 13;
    select = transfer_mem[g][129:128];
    wait_drained();
    res_mode       = 3;
    mask_wait_idle = 1'b0;
    if (select != ctrl_shadow[5:4])
      ctrl_write({select, ctrl_shadow[3:0]});
    for (int r = 14 * g; r < row; r++)
      send_row(r);
    ctrl_write({ctrl_shadow[5:4], rows_mem[row]});
    fork
      send_row(row);
      begin
        repeat (offset) @(negedge clk_core);
        send_transfer(g);
        row_edge  = row_first_edge;
        load_edge = load_first_edge;
        repeat (200) @(negedge clk_core);
        release_edge = cycle;
        res_mode     = 0;
      end
    join
    mask_wait_idle = 1'b1;

    if (load_edge - row_edge != offset)
      fail($sformatf("row behind the limit %0d: transfer taken %0d cycles after the row, not %0d",
                     g, load_edge - row_edge, offset));
    if (row_last_edge < release_edge)
      fail($sformatf("row behind the limit %0d: the row did not wait for result space", g));
  endtask

  task automatic test_loads();
    logic [31:0] count;

    start_up();
    initial_loads();

    // Initial contents
    read_stream("");
    send_stream();
    wait_drained();

    // Full reloads, act1 through LOAD_SELECT 11
    read_image("codebook", "2");
    read_image("act0", "2");
    read_image("act1", "2");
    send_load(2'd0, 512);
    send_load(2'd1, 256);
    send_load(2'd3, 256);
    read_stream("2");
    send_stream();
    wait_drained();

    // Short transfers
    read_image("codebook", "3");
    read_image("act0", "3");
    send_load(2'd0, 64);
    send_load(2'd1, 16);
    read_stream("3");
    send_stream();
    wait_drained();

    // Double buffering
    read_image("act0", "4");
    read_image("act1", "4");
    read_stream("4");
    fork
      begin
        for (int r = 0; r < 4; r++)
          send_row(r);
      end
      begin
        wait_row_beats(0, 1);
        repeat (200) @(negedge clk_core);
        ld_gap_mode = 2;
        send_load(2'd2, 128);
        ld_gap_mode = 0;
        wait_row_beats(2, 1);
        repeat (50) @(negedge clk_core);
        send_load(2'd1, 128);
      end
    join
    wait_drained();

    // Codebook loads against rows
    read_stream("5");
    read_image("codebook", "5");
    wait_status_idle();
    ctrl_write({2'b00, ctrl_shadow[3:0]});
    send_row(0);
    fork
      send_load(2'd0, 64);
      begin
        repeat (4) @(negedge clk_core);
        send_row(1);
      end
    join
    wait_drained();

    read_image("codebook", "6");
    fork
      begin
        send_row(2);
        send_row(3);
      end
      begin
        wait_row_beats(2, 100);
        send_load(2'd0, 64);
      end
    join
    wait_drained();

    read_image("codebook", "7");
    pause_beat   = 40;
    pause_cycles = 300;
    fork
      begin
        send_row(4);
        send_row(5);
      end
      begin
        wait_row_beats(4, 40);
        repeat (20) @(negedge clk_core);
        send_load(2'd0, 64);
      end
    join
    wait_drained();

    // Rows and loads offered in the same cycle
    read_stream("8");
    read_image("codebook", "8");
    read_image("act0", "8");
    read_image("act1", "8");
    same_cycle(0, 2'd0, 32);
    same_cycle(2, 2'd1, 16);
    same_cycle(4, 2'd2, 16);
    wait_drained();

    // LOAD_SELECT written during a transfer
    read_stream("9");
    read_image("act0", "9");
    read_image("act1", "9");
    wait_status_idle();
    ctrl_write({2'b01, ctrl_shadow[3:0]});
    ld_gap_mode = 2;
    fork
      send_load(2'd1, 128);
      begin
        while (load_beats < 1)
          @(negedge clk_core);
        ctrl_write({2'b10, ctrl_shadow[3:0]});
      end
    join
    ld_gap_mode   = 0;
    select_writes = 1'b0;
    send_load(2'd2, 128);
    select_writes = 1'b1;
    send_stream();
    wait_drained();
    wait_status_idle();
    read_check(ERROR_COUNT, 0);

    // Overlong transfers
    read_stream("10");
    read_image("codebook", "2");
    read_image("act1", "2");
    send_load(2'd0, 520);
    send_load(2'd2, 264);
    send_stream();
    wait_drained();
    wait_status_idle();
    read_check(ERROR_COUNT, 2);
    read_check(LOAD_COUNT, ld_transfers);
    read_check(ISSUE_COUNT, idx_taken);
    read_check(BEAT_COUNT, idx_taken);
    read_value(ROW_COUNT, count);
    if (count != res_rows)
      fail($sformatf("ROW_COUNT %0d after %0d rows", count, res_rows));

    // Rows and loads ordered by their first beats' handshakes
    read_stream("11");
    read_transfers("11");
    for (int s = 0; s < 12; s++)
      load_behind_load(s);
    read_stream("12");
    read_transfers("12");
    for (int g = 0; g < 9; g++)
      row_behind_limit(g);
    wait_drained();
    wait_status_idle();
    read_check(ERROR_COUNT, 2);
    read_check(LOAD_COUNT, ld_transfers);
    read_check(ROW_COUNT, res_rows);
    finish_run();
  endtask

  // ==========================================================================
  // Run: csr
  // ==========================================================================
  task automatic read_write_same_cycle(input logic [31:0] old_value, input logic [31:0] new_value);
    bit          ar_done = 1'b0;
    bit          r_done  = 1'b0;
    bit          aw_done = 1'b0;
    bit          w_done  = 1'b0;
    bit          b_done  = 1'b0;
    longint      ar_cycle;
    longint      write_cycle;
    logic [31:0] data;

    cfg_acquire(1'b0);
    cfg_araddr  = CTRL;
    cfg_awaddr  = CTRL;
    cfg_wdata   = new_value;
    cfg_wstrb   = 4'hF;
    cfg_arvalid = 1'b1;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_rready  = 1'b1;
    cfg_bready  = 1'b1;
    while (!(r_done && b_done)) begin
      cfg_step();
      if (ar_fire) begin
        ar_done     = 1'b1;
        ar_cycle    = cfg_cycle;
        cfg_arvalid = 1'b0;
      end
      if (aw_fire) begin
        aw_done     = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done     = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if ((aw_fire || w_fire) && aw_done && w_done)
        write_cycle = cfg_cycle;
      if (r_fire) begin
        r_done     = 1'b1;
        data       = r_data;
        cfg_rready = 1'b0;
        if (r_resp !== OKAY)
          fail("read of CTRL beside a write: error response");
      end
      if (b_fire) begin
        b_done     = 1'b1;
        cfg_bready = 1'b0;
        if (b_resp !== OKAY)
          fail("write of CTRL beside a read: error response");
      end
    end
    cfg_lock = 1'b0;

    if (ar_cycle == write_cycle) begin
      if (data !== old_value)
        fail($sformatf("read beside a write of CTRL returned %h, expected the old value %h",
                       data, old_value));
    end else begin
      $display("note: read and write of CTRL were not accepted in the same cycle");
      if (data !== old_value && data !== new_value)
        fail($sformatf("read beside a write of CTRL returned %h", data));
    end
    read_check(CTRL, new_value);
  endtask

  // A second read address is offered while the first read's response is
  // held by cfg_rready low, and a second write address while the first
  // write still waits for its data. The datasheet (section 6.2) keeps one
  // write in progress at a time, and AXI4-Lite keeps a response stable
  // until it is taken (checked by the monitor above). Whether the block
  // takes the second address early is its own choice; each access must
  // still reach its own register and answer with its own response.
  task automatic overlapped_access(input logic [31:0] ctrl_value, input logic [31:0] new_value);
    int          responses = 0;
    int          steps     = 0;
    int          writes    = 0;
    bit          second    = 1'b0;
    logic [31:0] data [2];
    logic [1:0]  resp [2];

    // Reads: CTRL, then ID offered while the CTRL response is held
    cfg_acquire(1'b0);
    cfg_araddr  = CTRL;
    cfg_arvalid = 1'b1;
    cfg_rready  = 1'b0;
    do cfg_step(); while (!ar_fire);
    cfg_araddr = ID;
    repeat (6) begin
      cfg_step();
      if (ar_fire) begin
        second      = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (r_fire)
        fail("read response taken while cfg_rready was low");
    end
    if (!r_seen)
      fail("no read response within six clk_cfg cycles of the read address");
    cfg_rready = 1'b1;
    while (responses < 2) begin
      cfg_step();
      steps++;
      if (steps > 40)
        fail("overlapped reads: the second read got no response");
      if (ar_fire) begin
        if (second)
          fail("overlapped reads: a third read address was taken");
        second      = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (r_fire) begin
        data[responses] = r_data;
        resp[responses] = r_resp;
        responses++;
      end
    end
    cfg_rready = 1'b0;
    if (data[0] !== ctrl_value || resp[0] !== OKAY)
      fail($sformatf("overlapped reads: CTRL read %h response %b, expected %h", data[0], resp[0], ctrl_value));
    if (data[1] !== ID_VALUE || resp[1] !== OKAY)
      fail($sformatf("overlapped reads: ID read %h response %b, expected %h", data[1], resp[1], ID_VALUE));

    // Writes: the CTRL address alone, then an unmapped address offered
    // before the CTRL data
    responses   = 0;
    steps       = 0;
    second      = 1'b0;
    cfg_awaddr  = CTRL;
    cfg_awvalid = 1'b1;
    cfg_bready  = 1'b1;
    do cfg_step(); while (!aw_fire);
    cfg_awaddr = 8'h40;
    repeat (6) begin
      cfg_step();
      if (aw_fire) begin
        second      = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (b_seen)
        fail("write response before the write data was offered");
    end
    cfg_wdata  = new_value;
    cfg_wstrb  = 4'hF;
    cfg_wvalid = 1'b1;
    while (responses < 2) begin
      cfg_step();
      steps++;
      if (steps > 40)
        fail("overlapped writes: the second write got no response");
      if (aw_fire) begin
        if (second)
          fail("overlapped writes: a third write address was taken");
        second      = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (w_fire) begin
        writes++;
        if (writes == 1)
          cfg_wdata = 32'h0000003F;
        else
          cfg_wvalid = 1'b0;
      end
      if (b_fire) begin
        resp[responses] = b_resp;
        responses++;
      end
    end
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_lock   = 1'b0;
    if (resp[0] !== OKAY)
      fail($sformatf("overlapped writes: CTRL write response %b", resp[0]));
    if (resp[1] !== SLVERR)
      fail($sformatf("overlapped writes: unmapped write response %b", resp[1]));
    ctrl_shadow = new_value[5:0];
    read_check(CTRL, new_value);
  endtask

  task automatic open_status(input logic [1:0] select, input logic [31:0] expected);
    int beats;

    beats = select == 0 ? 40 : 20;
    if (select != ctrl_shadow[5:4])
      ctrl_write({select, ctrl_shadow[3:0]});
    fork
      send_load(select, beats);
      begin
        while (load_beats < 10)
          @(negedge clk_core);
        ld_gap_mode = 4;
        repeat (20) @(negedge clk_core);
        read_check(STATUS, expected);
        ld_gap_mode = 0;
      end
    join
    repeat (20) @(negedge clk_core);
    read_check(STATUS, 0);
  endtask

  // STATUS is read every other clk_cfg cycle with cfg_arvalid held high, from
  // the present drive point until sweep_stop is set.
  bit          sweep_stop = 1'b0;
  longint      sweep_edge  [$];
  logic [31:0] sweep_value [$];

  task automatic status_sweep();
    longint pending [$];

    cfg_acquire(1'b1);
    cfg_araddr  = STATUS;
    cfg_arvalid = 1'b1;
    cfg_rready  = 1'b1;
    while (cfg_arvalid || pending.size() != 0) begin
      cfg_step();
      if (ar_fire)
        pending.push_back(ar_edge);
      if (r_fire && pending.size() != 0) begin
        if (r_resp !== OKAY)
          fail("STATUS read of a sweep: error response");
        sweep_edge.push_back(pending.pop_front());
        sweep_value.push_back(r_data);
      end
      if (sweep_stop)
        cfg_arvalid = 1'b0;
    end
    cfg_rready = 1'b0;
    cfg_lock   = 1'b0;
  endtask

  // Row r is offered delay cycles into a STATUS sweep, 200 cycles after the
  // first beat of a 265-beat codebook transfer when behind is set. Every read
  // must give the BUSY of the cycle before it as seen at the ports, and
  // covered collects the read cycles counted from the row's first beat.
  task automatic busy_sweep(input int r, input int delay, input bit behind, ref bit covered [int],
                            ref longint span);
    int     started;
    longint first;
    longint sampled;

    repeat (20) @(negedge clk_core);
    sweep_edge.delete();
    sweep_value.delete();
    sweep_stop = 1'b0;
    started    = rows_started;
    cfg_step();
    fork
      status_sweep();
      if (behind) begin
        repeat (delay) @(negedge clk_core);
        send_load(2'd0, 265);
      end
      begin
        repeat (behind ? delay + 200 : delay) @(negedge clk_core);
        send_row(r);
      end
      begin
        while (rows_started == started || expect_queue.size() != 0 || loads_open != 0)
          @(negedge clk_core);
        repeat (8) @(negedge clk_core);
        sweep_stop = 1'b1;
      end
    join

    first = row_first_edge;
    if (behind && (first <= load_first_edge || first >= load_last_edge || row_last_edge <= load_last_edge))
      fail($sformatf("BUSY sweep of row %0d: the row did not wait inside the transfer", r));
    if (result_last_edge - first > span)
      span = result_last_edge - first;
    foreach (sweep_edge[i]) begin
      sampled = sweep_edge[i] - 1;
      covered[int'(sampled - first)] = 1'b1;
      if (sweep_value[i][0] !== busy_log[sampled])
        fail($sformatf("STATUS read at edge %0d, %0d cycles from the first beat of row %0d: BUSY %b, expected %b",
                       sweep_edge[i], sampled - first, r, sweep_value[i][0], busy_log[sampled]));
    end
  endtask

  task automatic busy_sweeps();
    logic [31:0] base;
    logic [31:0] busy;
    longint      base_edge;
    longint      span;
    bit          covered [int];
    int          reads;

    read_stream("3");
    wait_drained();
    wait_status_idle();
    ctrl_write(6'h0F);
    read_value(BUSY_CYCLES, base);
    base_edge = ar_edge;
    for (int scenario = 0; scenario < 2; scenario++) begin
      covered.delete();
      span  = 0;
      reads = 0;
      for (int run = 0; run < 4; run++) begin
        busy_sweep(4 * scenario + run, 4 + run, scenario == 1, covered, span);
        reads += sweep_edge.size();
        read_value(BUSY_CYCLES, busy);
        if (busy - base != busy_between(base_edge - 1, ar_edge - 2))
          fail($sformatf("BUSY_CYCLES rose by %0d, the ports show %0d busy cycles",
                         busy - base, busy_between(base_edge - 1, ar_edge - 2)));
      end
      for (int offset = -1; offset <= span; offset++)
        if (!covered.exists(offset))
          fail($sformatf("BUSY sweep %0d: no STATUS read %0d cycles from the first beat", scenario, offset));
      $display("BUSY sweep %0d: %0d STATUS reads, last result %0d cycles after the first beat",
               scenario, reads, span);
    end
  endtask

  task automatic test_csr();
    logic [7:0]  bad_addresses [10] = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC,
                                       8'h01, 8'h02, 8'h03, 8'h06, 8'h21};
    logic [31:0] busy;
    logic [31:0] busy_again;
    longint      since;

    start_up();
    since = cycle;

    // Reset values, with random response ready
    cfg_ready_mode = 1;
    read_check(CTRL, 32'h0000000F);
    read_check(STATUS, 0);
    read_check(BEAT_COUNT, 0);
    read_check(ISSUE_COUNT, 0);
    read_check(ROW_COUNT, 0);
    read_check(ERROR_COUNT, 0);
    read_check(LOAD_COUNT, 0);
    read_check(BUSY_CYCLES, 0);
    read_check(ID, ID_VALUE);

    // CTRL fields, unused bits and strobes
    write_check(CTRL, 32'h0000003F, 4'hF, 0, OKAY);
    read_check(CTRL, 32'h0000003F);
    write_check(CTRL, 32'hFFFFFFFF, 4'hF, 0, OKAY);
    read_check(CTRL, 32'h0000003F);
    write_check(CTRL, 32'hFFFFFFC0, 4'hF, 0, OKAY);
    read_check(CTRL, 32'h00000000);
    write_check(CTRL, 32'h00000015, 4'b0001, 0, OKAY);
    read_check(CTRL, 32'h00000015);
    write_check(CTRL, 32'hAAAAAA2A, 4'b1110, 0, OKAY);
    read_check(CTRL, 32'h00000015);
    write_check(CTRL, 32'h0000000A, 4'b0000, 0, OKAY);
    read_check(CTRL, 32'h00000015);

    // Address and data order
    write_check(CTRL, 32'h00000021, 4'hF, 1, OKAY);
    read_check(CTRL, 32'h00000021);
    write_check(CTRL, 32'h00000012, 4'hF, 2, OKAY);
    read_check(CTRL, 32'h00000012);
    write_check(CTRL, 32'h0000000F, 4'hF, 0, OKAY);
    read_check(CTRL, 32'h0000000F);

    // Unmapped and unaligned addresses
    foreach (bad_addresses[i]) begin
      read_check(bad_addresses[i], 0, SLVERR);
      write_check(bad_addresses[i], 32'h00000030, 4'hF, i % 3, SLVERR);
    end
    read_check(CTRL, 32'h0000000F);

    // Read-only registers
    for (logic [7:0] addr = STATUS; addr <= ID; addr += 4)
      write_check(addr, 32'hFFFFFFFF, 4'hF, 0, OKAY);
    read_check(STATUS, 0);
    read_check(BEAT_COUNT, 0);
    read_check(ISSUE_COUNT, 0);
    read_check(ROW_COUNT, 0);
    read_check(ERROR_COUNT, 0);
    read_check(LOAD_COUNT, 0);
    read_check(BUSY_CYCLES, 0);
    read_check(ID, ID_VALUE);

    // Read and write of CTRL in the same cycle
    cfg_ready_mode = 0;
    read_write_same_cycle(32'h0000000F, 32'h00000035);
    read_write_same_cycle(32'h00000035, 32'h0000000F);
    ctrl_shadow = 6'h0F;

    // A second address offered while the first access waits
    overlapped_access(32'h0000000F, 32'h00000026);
    write_check(CTRL, 32'h0000000F, 4'hF, 0, OKAY);
    ctrl_shadow = 6'h0F;

    // Counters after traffic
    cfg_ready_mode = 1;
    initial_loads();
    read_stream("");
    send_stream();
    wait_drained();
    wait_status_idle();
    check_counters(stream_beats, stream_issues, stream_rows, 0, 3);
    read_value(BUSY_CYCLES, busy);
    if (busy == 0 || longint'(busy) > cycle - since)
      fail($sformatf("BUSY_CYCLES %0d after %0d cycles of traffic", busy, cycle - since));
    repeat (50) @(negedge clk_core);
    read_check(BUSY_CYCLES, busy);

    // STATUS while loads are open, rows are open and results wait
    open_status(2'd0, 32'h3);
    open_status(2'd1, 32'h5);
    open_status(2'd2, 32'h9);
    read_stream("2");
    pause_beat   = 8;
    pause_cycles = 80;
    fork
      send_row(0);
      begin
        wait_row_beats(0, 8);
        repeat (30) @(negedge clk_core);
        read_check(STATUS, 32'h1);
      end
    join
    res_mode = 3;
    send_row(1);
    repeat (60) @(negedge clk_core);
    read_check(STATUS, 32'h1);
    res_mode = 0;
    wait_drained();
    wait_status_idle();
    read_value(BUSY_CYCLES, busy_again);
    if (busy_again <= busy)
      fail("BUSY_CYCLES did not count while busy");
    check_counters(idx_taken, idx_taken, res_rows, 0, 6);

    // BUSY at every distance from a row's first beat to its last result
    cfg_ready_mode = 0;
    busy_sweeps();
    check_counters(idx_taken, idx_taken, res_rows, 0, 10);
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  task automatic test_reset_core();
    longint offered;

    start_up();
    initial_loads();
    ctrl_write(6'h2B);

    // Traffic cut by the reset
    read_stream("");
    read_image("act1", "2");
    ring_busy   = 1'b1;
    res_mode    = 1;
    ld_gap_mode = 1;
    fork
      send_stream();
      send_load(2'd2, 256);
      begin
        wait_row_beats(3, 20);
        abort_core = 1'b1;
        rst_core_n = 1'b0;
      end
    join
    idx_tvalid  = 1'b1;
    ld_tvalid   = 1'b1;
    ld_gap_mode = 0;

    // Register file answers during the reset
    while (!core_held)
      @(negedge clk_core);
    read_check(CTRL, 32'h0000002B);
    read_check(ID, ID_VALUE);
    repeat (8) @(negedge clk_core);
    read_stream("2");

    // Both sources restart in the first cycle after the reset ends
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    abort_core     = 1'b0;
    res_mode       = 0;
    measure_first  = -1;
    ld_first       = -1;
    offered        = cycle;
    fork
      send_stream();
      send_load(2'd2, 256);
    join
    $display("after the core reset the index beat waited %0d and the load beat %0d cycles",
             measure_first - offered, ld_first - offered);
    wait_drained();
    wait_status_idle();
    check_counters(stream_beats, stream_issues, stream_rows, 0, 1);

    // Quiet reset, then every counter
    rst_core_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk_core);
    read_check(CTRL, {26'd0, ctrl_shadow});
    read_check(STATUS, 0);
    check_counters(0, 0, 0, 0, 0);
    read_check(BUSY_CYCLES, 0);
    read_check(ID, ID_VALUE);

    read_stream("3");
    send_stream();
    wait_drained();
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================
  // CTRL is 0x2C and rst_cfg_n falls for eight clk_cfg cycles. Row 2s and
  // transfer s are taken together s - 1 cycles after the register file enters
  // reset, and row 2s+1 follows the reset.
  task automatic reset_first_cycles();
    read_stream("3");
    read_transfers("3");
    mask_writes   = 1'b0;
    select_writes = 1'b0;
    for (int s = 0; s < 5; s++) begin
      wait_drained();
      ctrl_write(6'h2C);
      repeat (4) @(negedge clk_core);
      cfg_step();
      rst_cfg_n = 1'b0;
      fork
        begin
          repeat (3 + s) @(negedge clk_core);
          fork
            send_row(2 * s);
            send_transfer(s);
          join
        end
        begin
          repeat (16) @(negedge clk_core);
          rst_cfg_n   = 1'b1;
          ctrl_shadow = 6'h0F;
        end
      join
      if (row_first_edge - cfg_reset_edge != s || load_first_edge != row_first_edge)
        fail($sformatf("register reset %0d: row at %0d and transfer at %0d, reset from %0d", s,
                       row_first_edge, load_first_edge, cfg_reset_edge));
      while (cfg_in_reset || !cfg_sync[2])
        @(negedge clk_core);
      send_row(2 * s + 1);
    end
    wait_drained();
    mask_writes   = 1'b1;
    select_writes = 1'b1;
    read_check(CTRL, 32'h0000000F);
  endtask

  task automatic test_reset_cfg();
    bit          rows_done = 1'b0;
    bit          load_done = 1'b0;
    logic [31:0] data;
    logic [1:0]  resp;

    start_up();
    initial_loads();
    ctrl_write(6'h13);
    read_stream("");
    read_image("act0", "2");
    read_image("codebook", "2");
    mask_writes = 1'b0;
    ring_busy   = 1'b1;
    res_mode    = 1;

    fork
      begin
        send_row(0);
        while (!cfg_held)
          @(negedge clk_core);
        repeat (10) @(negedge clk_core);
        send_row(1);
        wait_drained();
        rows_done = 1'b1;
      end
      begin
        ld_gap_mode = 1;
        send_load(2'd1, 256);
        ld_gap_mode   = 0;
        select_writes = 1'b0;
        while (!rows_done)
          @(negedge clk_core);
        send_load(2'd0, 64);
        select_writes = 1'b1;
        load_done     = 1'b1;
      end
      begin
        // A write with its address taken and a read waiting for rready
        wait_row_beats(0, 100);
        cfg_acquire(1'b0);
        cfg_awaddr  = 8'h40;
        cfg_awvalid = 1'b1;
        do cfg_step(); while (!aw_fire);
        cfg_awvalid = 1'b0;
        cfg_araddr  = CTRL;
        cfg_arvalid = 1'b1;
        do cfg_step(); while (!ar_fire);
        cfg_arvalid = 1'b0;
        repeat (3) cfg_step();
        rst_cfg_n   = 1'b0;
        ctrl_shadow = 6'h0F;
        while (!load_done)
          @(negedge clk_core);
        repeat (20) @(negedge clk_core);
        rst_cfg_n = 1'b1;
        @(posedge clk_cfg);
        @(posedge clk_cfg);
        @(negedge clk_core);
        cfg_lock = 1'b0;
        cfg_read(CTRL, data, resp, 1'b1);
        if (data !== 32'h0000000F || resp !== OKAY)
          fail($sformatf("first read after the register file reset: %h response %b", data, resp));
      end
    join

    repeat (20) @(negedge clk_core);
    send_row(2);
    wait_drained();

    read_stream("2");
    mask_writes = 1'b1;
    send_stream();
    wait_drained();
    read_check(CTRL, 32'h00000005);

    // Rows and loads in the first cycles of a register reset
    reset_first_cycles();
    finish_run();
  endtask

  // ==========================================================================
  // Run: malformed
  // ==========================================================================
  task automatic test_malformed();
    logic [31:0] streams [0:0];
    string       suffix;
    int          errs  = 0;
    int          rows  = 0;
    int          beats = 0;

    if (!file_exists({case_dir, "streams.hex"}))
      $fatal(1, "missing case file %sstreams.hex", case_dir);
    $readmemh({case_dir, "streams.hex"}, streams);

    start_up();
    initial_loads();
    for (int phase = 1; phase <= int'(streams[0]); phase++) begin
      suffix = phase == 1 ? "" : $sformatf("%0d", phase);
      read_stream(suffix);
      send_stream();
      wait_drained();
      wait_status_idle();
      errs  += stream_errors;
      beats += stream_beats;
      for (int r = 0; r < stream_rows; r++)
        rows += rows_mem[r] != 0;
      read_check(ERROR_COUNT, errs);
      read_check(ROW_COUNT, rows);
      read_check(BEAT_COUNT, beats);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: lanes
  // ==========================================================================
  // CTRL is 0x09. Row 2p (act1) pauses after beat 3 while a 512-beat codebook
  // transfer is taken, and the first beat of row 2p+1 then waits for the
  // transfer. CTRL is written after that handshake and must not reach the row.
  task automatic mask_after_first_beat(input int p, input logic [5:0] written);
    int          started;
    int          sent;
    int          taken;
    logic [31:0] beats;
    longint      row_edge;

    wait_drained();
    wait_status_idle();
    ctrl_write(6'h09);
    pause_beat   = 4;
    pause_cycles = 30;
    started      = rows_started;
    sent         = rows_sent;
    fork
      begin
        send_row(2 * p);
        send_row(2 * p + 1);
      end
      begin
        wait_row_beats(2 * p, 4);
        repeat (4) @(negedge clk_core);
        send_load(2'd0, 512);
      end
      begin
        while (rows_started < started + 2)
          @(negedge clk_core);
        row_edge = row_first_edge;
        ctrl_write(written);
        taken = idx_taken;
        read_value(BEAT_COUNT, beats);
        if (idx_taken != taken || rows_sent != sent + 1)
          fail($sformatf("mask after the first beat %0d: the row moved during the BEAT_COUNT read", p));
        else if (beats != taken)
          fail($sformatf("BEAT_COUNT %0d with %0d index beats taken at the port", beats, taken));
      end
    join

    if (row_edge <= load_first_edge || row_edge >= load_last_edge || row_last_edge <= load_last_edge)
      fail($sformatf("mask after the first beat %0d: the row did not wait for the transfer", p));
  endtask

  // Rows of one stream back to back with res_tready high. ISSUE_COUNT is read
  // at the first beat of the second row and at the last beat of the last, and
  // the rate between must reach 75% of peak, or the peak less two cycles a row.
  task automatic sustained_rate(input string suffix, input bit peak);
    int          started;
    int          sent;
    logic [31:0] issues [2];
    longint      edges  [2];
    longint      first_edge;
    longint      last_edge;
    real         rate;
    real         port_rate;

    read_stream(suffix);
    wait_drained();
    started = rows_started;
    sent    = rows_sent;
    fork
      send_stream();
      begin
        while (rows_started < started + 2)
          @(negedge clk_core);
        first_edge = row_first_edge;
        read_value(ISSUE_COUNT, issues[0]);
        edges[0] = ar_edge;
        while (rows_sent < sent + stream_rows)
          @(negedge clk_core);
        last_edge = row_last_edge;
        read_value(ISSUE_COUNT, issues[1]);
        edges[1] = ar_edge;
      end
    join

    rate      = real'(issues[1] - issues[0]) / real'(edges[1] - edges[0]);
    port_rate = real'(stream_beats - row_length[0]) / real'(last_edge - first_edge + 1);
    $display("stream_%s mask %h: %0d positions issued in %0d cycles, %0.3f of peak (%0.3f at the port)",
             suffix, rows_mem[0], issues[1] - issues[0], edges[1] - edges[0], rate, port_rate);
    if (peak && longint'(issues[1] - issues[0]) + 2 * (stream_rows - 1) < edges[1] - edges[0])
      fail($sformatf("stream_%s mask %h: %0d positions in %0d cycles, below the peak",
                     suffix, rows_mem[0], issues[1] - issues[0], edges[1] - edges[0]));
    if (!peak && rate < 0.75)
      fail($sformatf("stream_%s mask %h: sustained throughput %0.3f is below 0.75",
                     suffix, rows_mem[0], rate));
  endtask

  task automatic test_lanes();
    start_up();
    initial_loads();

    read_stream("");
    send_stream();
    wait_drained();

    // Mask changes with earlier rows still in flight
    mask_wait_idle = 1'b0;
    read_stream("2");
    send_stream();
    wait_drained();
    mask_wait_idle = 1'b1;

    // Scales up to four groups early
    read_stream("3");
    send_stream();
    wait_drained();
    wait_status_idle();
    read_check(ERROR_COUNT, 0);

    // Throughput on one and three lanes
    sustained_rate("4", 1'b0);
    sustained_rate("5", 1'b1);
    sustained_rate("6", 1'b0);
    sustained_rate("7", 1'b1);

    // Mask of a row sampled at its first beat's handshake
    read_stream("8");
    mask_after_first_beat(0, 6'h0E);
    mask_after_first_beat(1, 6'h00);
    wait_drained();
    wait_status_idle();
    read_check(ERROR_COUNT, 0);
    read_check(BEAT_COUNT, idx_taken);
    read_check(ISSUE_COUNT, idx_taken);
    finish_run();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic test_random();
    start_up();
    ring_busy = 1'b1;
    initial_loads();
    read_stream("");
    idx_gap_mode   = 2;
    idx_noise      = 1'b1;
    res_mode       = 2;
    mask_wait_idle = 1'b0;
    send_stream();
    wait_drained();
    res_mode = 0;
    wait_status_idle();
    check_counters(stream_beats, stream_issues, stream_rows, 0, 3);
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case_dir   = {CASES, test_name, "/"};
    memory_dir = file_exists({case_dir, "codebook.hex"}) ? case_dir : {CASES, "common/"};
    $display("run %s, cases in %s, memories in %s", test_name, case_dir, memory_dir);

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "partial":    test_partial();
      "numerics":   test_numerics();
      "conflicts":  test_conflicts();
      "loads":      test_loads();
      "csr":        test_csr();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "malformed":  test_malformed();
      "lanes":      test_lanes();
      "random":     test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
