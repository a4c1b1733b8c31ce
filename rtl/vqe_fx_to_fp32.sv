// ============================================================================
// vqe_fx_to_fp32.sv
// Scaled fixed-point group sum to FP32
// ============================================================================

module vqe_fx_to_fp32 #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [41:0]          in_value,
  input  logic [7:0]           in_scale,
  input  logic                 in_nan,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // --------------------------------------------------------------------------
  // Stage 1: coarse normalize
  // --------------------------------------------------------------------------
  // The two's complement value is shifted as it is, by the leading zero count
  // of its one's complement, so that no carry chain precedes the shifter. The
  // negation is finished by the rounding increment in stage 3. Each step tests
  // the bits that the previous steps left on top, so the steps of 32 and 16
  // bits take one stage and those of 8 down to 1 bit the next.
  logic             sign;
  logic [2:0][41:0] coarse_level;
  logic [1:0]       coarse_zeros;

  assign sign            = in_value[41];
  assign coarse_level[2] = in_value;

  for (genvar k = 1; k >= 0; k--) begin : g_coarse
    localparam int WIDTH = 16 << k;

    assign coarse_zeros[k] = ~|(coarse_level[k+1][41 -: WIDTH] ^ {WIDTH{sign}});
    assign coarse_level[k] = coarse_zeros[k] ? {coarse_level[k+1][41-WIDTH:0], {WIDTH{1'b0}}}
                                             : coarse_level[k+1];
  end

  logic                 coarse_valid_q;
  logic [41:0]          coarse_value_q;
  logic [1:0]           coarse_zeros_q;
  logic                 coarse_minus_one_q;
  logic [7:0]           coarse_scale_q;
  logic                 coarse_sign_q;
  logic                 coarse_nan_q;
  logic [TAG_WIDTH-1:0] coarse_tag_q;
  logic                 coarse_clock;

  vqe_clock_gate u_coarse_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse_value_q     <= coarse_level[0];
    coarse_zeros_q     <= coarse_zeros;
    coarse_minus_one_q <= &in_value;
    coarse_scale_q     <= in_scale;
    coarse_sign_q      <= sign;
    coarse_nan_q       <= in_nan | (&in_scale);
    coarse_tag_q       <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 2: fine normalize
  // --------------------------------------------------------------------------
  logic [4:0][41:0] fine_level;
  logic [3:0]       fine_zeros;

  assign fine_level[4] = coarse_value_q;

  for (genvar k = 3; k >= 0; k--) begin : g_fine
    localparam int WIDTH = 1 << k;

    assign fine_zeros[k] = ~|(fine_level[k+1][41 -: WIDTH] ^ {WIDTH{coarse_sign_q}});
    assign fine_level[k] = fine_zeros[k] ? {fine_level[k+1][41-WIDTH:0], {WIDTH{1'b0}}} : fine_level[k+1];
  end

  logic                 normal_valid_q;
  logic [24:0]          normal_high_q;
  logic                 normal_sticky_q;
  logic [5:0]           normal_zeros_q;
  logic [7:0]           normal_scale_q;
  logic                 normal_sign_q;
  logic                 normal_nan_q;
  logic [TAG_WIDTH-1:0] normal_tag_q;
  logic                 normal_clock;

  vqe_clock_gate u_normal_gate (
    .clk      (clk),
    .enable   (coarse_valid_q),
    .scan_en  (scan_en),
    .gated_clk(normal_clock)
  );

  // A value of -1 has no one's complement bit to find and counts 42 zeros
  always_ff @(posedge normal_clock) begin
    normal_high_q   <= fine_level[0][41:17];
    normal_sticky_q <= |fine_level[0][16:0];
    normal_zeros_q  <= coarse_minus_one_q ? 6'd42 : {coarse_zeros_q, fine_zeros};
    normal_scale_q  <= coarse_scale_q;
    normal_sign_q   <= coarse_sign_q;
    normal_nan_q    <= coarse_nan_q;
    normal_tag_q    <= coarse_tag_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: negate and round
  // --------------------------------------------------------------------------
  // A negative value takes the inverted mantissa. Its guard bit flips when
  // lower bits are set, and it gains one when every bit below the mantissa is
  // zero. That case never rounds, so one increment serves both. A power of two
  // carries out here like a rounding overflow.
  logic [23:0] mantissa;
  logic        guard;
  logic        low_zero;
  logic [24:0] rounded;

  assign mantissa = normal_high_q[24:1] ^ {24{normal_sign_q}};
  assign guard    = normal_high_q[0] ^ (normal_sign_q & normal_sticky_q);
  assign low_zero = ~normal_high_q[0] & ~normal_sticky_q;
  assign rounded  = {1'b0, mantissa}
                  + {24'd0, (normal_sign_q & low_zero) | (guard & (normal_sticky_q | mantissa[0]))};

  logic                 round_valid_q;
  logic [22:0]          round_fraction_q;
  logic                 round_zero_q;
  logic signed [9:0]    round_exponent_q;
  logic                 round_sign_q;
  logic                 round_nan_q;
  logic [TAG_WIDTH-1:0] round_tag_q;
  logic                 round_clock;

  vqe_clock_gate u_round_gate (
    .clk      (clk),
    .enable   (normal_valid_q),
    .scan_en  (scan_en),
    .gated_clk(round_clock)
  );

  // The biased exponent of the leading one is scale + 23 - leading zeros
  always_ff @(posedge round_clock) begin
    round_fraction_q <= rounded[22:0];
    round_zero_q     <= ~|rounded[24:23];
    round_exponent_q <= {2'b00, normal_scale_q} + 10'd23 - {4'b0000, normal_zeros_q} + {9'd0, rounded[24]};
    round_sign_q     <= normal_sign_q;
    round_nan_q      <= normal_nan_q;
    round_tag_q      <= normal_tag_q;
  end

  // --------------------------------------------------------------------------
  // Stage 4: range checks and pack
  // --------------------------------------------------------------------------
  logic [31:0] value;

  always_comb begin
    if (round_nan_q) begin
      value = CANONICAL_NAN;
    end else if (round_zero_q) begin
      value = 32'd0;
    end else if (round_exponent_q >= 10'sd255) begin
      value = {round_sign_q, 8'hFF, 23'd0};
    end else if (round_exponent_q <= 10'sd0) begin
      value = {round_sign_q, 31'd0};
    end else begin
      value = {round_sign_q, round_exponent_q[7:0], round_fraction_q};
    end
  end

  logic output_clock;

  vqe_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (round_valid_q),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_value <= value;
    out_tag   <= round_tag_q;
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid_q <= 1'b0;
      normal_valid_q <= 1'b0;
      round_valid_q  <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      coarse_valid_q <= in_valid;
      normal_valid_q <= coarse_valid_q;
      round_valid_q  <= normal_valid_q;
      out_valid      <= round_valid_q;
    end
  end

endmodule
