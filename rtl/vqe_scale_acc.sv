// ============================================================================
// vqe_scale_acc.sv
// Group scaling and per-lane FP32 row accumulation
// ============================================================================

module vqe_scale_acc #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       group_valid,
  input  logic [LANES-1:0][41:0] group_sum,
  input  logic [LANES-1:0]       group_nan,
  input  logic [LANES-1:0][7:0]  group_scale,
  input  logic [LANES-1:0]       group_row_last,
  input  logic [LANES-1:0]       group_error,
  output logic                   result_write,
  output logic [31:0]            result_value,
  output logic [1:0]             result_lane,
  output logic                   result_last
);

  // Tag carried through the converter and the adder: {lane, row_last, last}
  localparam int TAG_WIDTH = 4;

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  // An error on the row's last group turns that group into a NaN, which the
  // adder then carries into the row result.
  logic [LANES-1:0][41:0] hold_sum_q;
  logic [LANES-1:0]       hold_nan_q;
  logic [LANES-1:0][7:0]  hold_scale_q;
  logic [LANES-1:0]       hold_row_last_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    logic        gclk;
    logic [41:0] sum_q;
    logic        nan_q;
    logic [7:0]  scale_q;
    logic        row_last_q;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (group_valid[lane]),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      sum_q      <= group_sum[lane];
      nan_q      <= group_nan[lane] | (group_row_last[lane] & group_error[lane]);
      scale_q    <= group_scale[lane];
      row_last_q <= group_row_last[lane];
    end

    assign hold_sum_q[lane]      = sum_q;
    assign hold_nan_q[lane]      = nan_q;
    assign hold_scale_q[lane]    = scale_q;
    assign hold_row_last_q[lane] = row_last_q;
  end

  // --------------------------------------------------------------------------
  // Lane turns
  // --------------------------------------------------------------------------
  // Lane L takes its turn L + 1 cycles after its batch arrives, also when
  // lower lanes are absent. Fixed slots keep two reads of one accumulator as
  // far apart as their batches whatever the row masks, which the adder's
  // write-back relies on.
  logic [LANES-1:0]     turn_q;
  logic [LANES-1:0]     pending_q;
  logic [LANES-1:0]     pick;
  logic [41:0]          pick_sum;
  logic                 pick_nan;
  logic [7:0]           pick_scale;
  logic                 pick_row_last;
  logic [1:0]           pick_lane;
  logic [TAG_WIDTH-1:0] pick_tag;

  assign pick = turn_q & pending_q;

  always_comb begin
    pick_sum      = '0;
    pick_nan      = 1'b0;
    pick_scale    = '0;
    pick_row_last = 1'b0;
    pick_lane     = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        pick_sum      = hold_sum_q[lane];
        pick_nan      = hold_nan_q[lane];
        pick_scale    = hold_scale_q[lane];
        pick_row_last = hold_row_last_q[lane];
        pick_lane     = 2'(lane);
      end
    end
  end

  // Last when no higher lane of the batch is still pending
  assign pick_tag = {pick_lane, pick_row_last, ~|(pending_q & ~pick)};

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q    <= '0;
      pending_q <= '0;
    end else begin
      turn_q    <= {turn_q[LANES-2:0], |group_valid};
      pending_q <= (pending_q & ~turn_q) | group_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Conversion
  // --------------------------------------------------------------------------
  logic                 read_valid_q;
  logic [41:0]          read_sum_q;
  logic                 read_nan_q;
  logic [7:0]           read_scale_q;
  logic [TAG_WIDTH-1:0] read_tag_q;
  logic                 read_clock;

  vqe_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (|pick),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_sum_q   <= pick_sum;
    read_nan_q   <= pick_nan;
    read_scale_q <= pick_scale;
    read_tag_q   <= pick_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |pick;
    end
  end

  logic                 convert_valid;
  logic [31:0]          convert_value;
  logic [TAG_WIDTH-1:0] convert_tag;

  vqe_fx_to_fp32 #(.TAG_WIDTH(TAG_WIDTH)) u_convert (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (read_valid_q),
    .in_value (read_sum_q),
    .in_scale (read_scale_q),
    .in_nan   (read_nan_q),
    .in_tag   (read_tag_q),
    .out_valid(convert_valid),
    .out_value(convert_value),
    .out_tag  (convert_tag)
  );

  // --------------------------------------------------------------------------
  // Row accumulators
  // --------------------------------------------------------------------------
  // The accumulator is read as the converted value enters the adder and is
  // loaded from the adder's unregistered sum three cycles later. The lane's
  // next group enters the adder one cycle after that at the earliest. An
  // accumulator outside a row reads as +0, which starts the next row.
  logic [LANES-1:0]       active_q;
  logic [LANES-1:0][31:0] accumulator_q;
  logic [31:0]            accumulator_read;

  always_comb begin
    accumulator_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (convert_tag[3:2] == 2'(lane) && active_q[lane]) begin
        accumulator_read = accumulator_q[lane];
      end
    end
  end

  logic                 sum_valid;
  logic [31:0]          sum_value;
  logic [TAG_WIDTH-1:0] sum_tag;

  vqe_fp32_add #(.TAG_WIDTH(TAG_WIDTH)) u_add (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (convert_valid),
    .in_a     (convert_value),
    .in_b     (accumulator_read),
    .in_tag   (convert_tag),
    .out_valid(sum_valid),
    .out_sum  (sum_value),
    .out_tag  (sum_tag)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulator
    logic        write;
    logic        gclk;
    logic [31:0] value_q;

    assign write = sum_valid & (sum_tag[3:2] == 2'(lane));

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= sum_value;
    end

    assign accumulator_q[lane] = value_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        active_q[lane] <= 1'b0;
      end else if (write) begin
        active_q[lane] <= ~sum_tag[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic result_load;
  logic result_clock;

  assign result_load = sum_valid & sum_tag[1];

  vqe_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_load),
    .scan_en  (scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_value <= sum_value;
    result_lane  <= sum_tag[3:2];
    result_last  <= sum_tag[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_write <= 1'b0;
    end else begin
      result_write <= result_load;
    end
  end

endmodule
