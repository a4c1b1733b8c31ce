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
