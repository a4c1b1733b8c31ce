// ============================================================================
// vqe.sv
// Armavir-VQE top level
// ============================================================================

module vqe #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         idx_tvalid,
  output logic         idx_tready,
  input  logic [63:0]  idx_tdata,
  input  logic         idx_tlast,

  input  logic         ld_tvalid,
  output logic         ld_tready,
  input  logic [127:0] ld_tdata,
  input  logic         ld_tlast,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  input  logic [255:0] ring_in_data,
  input  logic [15:0]  ring_in_side,
  output logic [255:0] ring_out_data,
  output logic [15:0]  ring_out_side,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset;
  logic cfg_reset;

  vqe_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_in_n(rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  vqe_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .reset_in_n(rst_cfg_n),
    .test_mode (test_mode),
    .reset     (cfg_reset)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic [3:0]  lane_enable;
  logic [1:0]  load_select;

  logic        ev_beat;
  logic        ev_issue;
  logic        ev_row_done;
  logic        ev_row_error;
  logic        ev_load_done;
  logic        ev_load_error;
  logic        busy;
  logic [2:0]  load_open;

  vqe_csr #(.LANES(LANES)) u_csr (
    .clk_cfg      (clk_cfg),
    .cfg_reset    (cfg_reset),
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (cfg_bready),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (cfg_arvalid),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (cfg_araddr),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (cfg_rready),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .lane_enable  (lane_enable),
    .load_select  (load_select),
    .ev_beat      (ev_beat),
    .ev_issue     (ev_issue),
    .ev_row_done  (ev_row_done),
    .ev_row_error (ev_row_error),
    .ev_load_done (ev_load_done),
    .ev_load_error(ev_load_error),
    .busy         (busy),
    .load_open    (load_open)
  );

  // --------------------------------------------------------------------------
  // Index unit
  // --------------------------------------------------------------------------
  logic [2:0][1:0]  load_taken;
  logic [2:0][1:0]  load_done;
  logic [1:0][1:0]  rows_taken;
  logic [1:0][1:0]  rows_left;
  logic             row_start;
  logic [LANES-1:0] row_mask;
  logic             row_act_sel;
  logic             row_open;
  logic             index_busy;
  logic             lane_fifos_empty;
  logic             row_done;

  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0][9:0] head_index;
  logic [LANES-1:0]      head_group_last;
  logic [LANES-1:0]      head_row_last;
  logic [LANES-1:0]      head_error;
  logic [LANES-1:0]      head_pop;

  logic [LANES-1:0]      scale_available;
  logic [LANES-1:0][7:0] scale_head;
  logic [LANES-1:0]      scale_pop;

  logic act_request;
  logic act_request_sel;
  logic act_request_first;
  logic act_request_last;

  vqe_index #(.LANES(LANES)) u_index (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .idx_tvalid       (idx_tvalid),
    .idx_tready       (idx_tready),
    .idx_tdata        (idx_tdata),
    .idx_tlast        (idx_tlast),
    .lane_enable      (lane_enable[LANES-1:0]),
    .load_taken       (load_taken),
    .load_done        (load_done),
    .rows_taken       (rows_taken),
    .rows_left        (rows_left),
    .row_start        (row_start),
    .row_mask         (row_mask),
    .row_act_sel      (row_act_sel),
    .row_open         (row_open),
    .index_busy       (index_busy),
    .lane_fifos_empty (lane_fifos_empty),
    .row_done         (row_done),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .head_group_last  (head_group_last),
    .head_row_last    (head_row_last),
    .head_error       (head_error),
    .head_pop         (head_pop),
    .scale_available  (scale_available),
    .scale_head       (scale_head),
    .scale_pop        (scale_pop),
    .act_request      (act_request),
    .act_request_sel  (act_request_sel),
    .act_request_first(act_request_first),
    .act_request_last (act_request_last),
    .ev_beat          (ev_beat),
    .ev_row_error     (ev_row_error)
  );

  // --------------------------------------------------------------------------
  // Load unit and interlock
  // --------------------------------------------------------------------------
  logic         reads_idle;
  logic         gather_busy;
  logic [1:0]   act_rows_pending;
  logic         load_busy;

  logic         load_write;
  logic [1:0]   load_target;
  logic [8:0]   load_address;
  logic [127:0] load_data;

  vqe_load u_load (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ld_tvalid       (ld_tvalid),
    .ld_tready       (ld_tready),
    .ld_tdata        (ld_tdata),
    .ld_tlast        (ld_tlast),
    .load_select     (load_select),
    .rows_taken      (rows_taken),
    .rows_left       (rows_left),
    .row_open        (row_open),
    .lane_fifos_empty(lane_fifos_empty),
    .reads_idle      (reads_idle),
    .act_rows_pending(act_rows_pending),
    .load_taken      (load_taken),
    .load_done       (load_done),
    .load_write      (load_write),
    .load_target     (load_target),
    .load_address    (load_address),
    .load_data       (load_data),
    .load_open       (load_open),
    .load_busy       (load_busy),
    .ev_load_done    (ev_load_done),
    .ev_load_error   (ev_load_error)
  );

  // --------------------------------------------------------------------------
  // Codebook and gather
  // --------------------------------------------------------------------------
  logic [7:0]       bank_read;
  logic [7:0][6:0]  bank_row;
  logic [7:0][63:0] bank_data;

  vqe_codebook u_codebook (
    .clk         (clk_core),
    .bank_read   (bank_read),
    .bank_row    (bank_row),
    .load_write  (load_write),
    .load_target (load_target),
    .load_address(load_address),
    .load_data   (load_data),
    .bank_data   (bank_data)
  );

  logic                   slice_valid;
  logic                   slice_pop;
  logic                   credits_ok;
  logic [2:0]             credit_take;

  logic [LANES-1:0]       issue_lane;
  logic [LANES-1:0][63:0] issue_weights;
  logic                   issue_group_last;
  logic                   issue_row_last;
  logic                   issue_error;
  logic [LANES-1:0][7:0]  issue_scale;

  vqe_gather #(.LANES(LANES)) u_gather (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .row_start       (row_start),
    .row_mask        (row_mask),
    .head_valid      (head_valid),
    .head_index      (head_index),
    .head_group_last (head_group_last),
    .head_row_last   (head_row_last),
    .head_error      (head_error),
    .head_pop        (head_pop),
    .scale_available (scale_available),
    .scale_head      (scale_head),
    .scale_pop       (scale_pop),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .slice_valid     (slice_valid),
    .slice_pop       (slice_pop),
    .credits_ok      (credits_ok),
    .credit_take     (credit_take),
    .issue_lane      (issue_lane),
    .issue_weights   (issue_weights),
    .issue_group_last(issue_group_last),
    .issue_row_last  (issue_row_last),
    .issue_error     (issue_error),
    .issue_scale     (issue_scale),
    .row_done        (row_done),
    .reads_idle      (reads_idle),
    .gather_busy     (gather_busy),
    .ev_issue        (ev_issue)
  );

  // --------------------------------------------------------------------------
  // Activation buffer
  // --------------------------------------------------------------------------
  logic [63:0] slice_west;
  logic [63:0] slice_east;

  vqe_actbuf u_actbuf (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .row_start        (row_start),
    .row_act_sel      (row_act_sel),
    .act_request      (act_request),
    .act_request_sel  (act_request_sel),
    .act_request_first(act_request_first),
    .act_request_last (act_request_last),
    .slice_valid      (slice_valid),
    .slice_pop        (slice_pop),
    .slice_west       (slice_west),
    .slice_east       (slice_east),
    .act_rows_pending (act_rows_pending),
    .load_write       (load_write),
    .load_target      (load_target),
    .load_address     (load_address),
    .load_data        (load_data)
  );

  // --------------------------------------------------------------------------
  // Product lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]       group_valid;
  logic [LANES-1:0][41:0] group_sum;
  logic [LANES-1:0]       group_nan;
  logic [LANES-1:0][7:0]  group_scale;
  logic [LANES-1:0]       group_row_last;
  logic [LANES-1:0]       group_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam bit WEST = lane < 2;

    vqe_lane u_lane (
      .clk           (clk_core),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .issue         (issue_lane[lane]),
      .weights       (issue_weights[lane]),
      .activations   (WEST ? slice_west : slice_east),
      .in_group_last (issue_group_last),
      .in_row_last   (issue_row_last),
      .in_error      (issue_error),
      .in_scale      (issue_scale[lane]),
      .group_valid   (group_valid[lane]),
      .group_sum     (group_sum[lane]),
      .group_nan     (group_nan[lane]),
      .group_scale   (group_scale[lane]),
      .group_row_last(group_row_last[lane]),
      .group_error   (group_error[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Scale, accumulate and results
  // --------------------------------------------------------------------------
  logic        result_write;
  logic [31:0] result_value;
  logic [1:0]  result_lane;
  logic        result_last;

  vqe_scale_acc #(.LANES(LANES)) u_scale_acc (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .group_valid   (group_valid),
    .group_sum     (group_sum),
    .group_nan     (group_nan),
    .group_scale   (group_scale),
    .group_row_last(group_row_last),
    .group_error   (group_error),
    .result_write  (result_write),
    .result_value  (result_value),
    .result_lane   (result_lane),
    .result_last   (result_last)
  );

  logic result_busy;

  vqe_result #(.LANES(LANES)) u_result (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .result_write(result_write),
    .result_value(result_value),
    .result_lane (result_lane),
    .result_last (result_last),
    .credit_take (credit_take),
    .credits_ok  (credits_ok),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .result_busy (result_busy),
    .ev_row_done (ev_row_done)
  );

  // BUSY covers every row from its first beat's handshake to its last
  // result, and every transfer from its first beat to its last write.
  assign busy = index_busy | gather_busy | result_busy | load_busy;

  // --------------------------------------------------------------------------
  // Activation ring pass-through
  // --------------------------------------------------------------------------
  vqe_ring u_ring (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .ring_in_data (ring_in_data),
    .ring_in_side (ring_in_side),
    .ring_out_data(ring_out_data),
    .ring_out_side(ring_out_side)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after placement, which drives scan_out.
  assign scan_out = '0;

endmodule
