// ============================================================================
// vqe_fp32_add.sv
// Binary32 adder with flush to zero
// ============================================================================

module vqe_fp32_add #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The pack logic after the third register drives out_sum directly. The
  // consumer registers it, so that a sum can be added to again four cycles
  // after its operands entered.
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // --------------------------------------------------------------------------
  // Stage 1: classify and compare
  // --------------------------------------------------------------------------
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_nan = (&in_a[30:23]) & (|in_a[22:0]);
  assign b_nan = (&in_b[30:23]) & (|in_b[22:0]);
  assign a_inf = (&in_a[30:23]) & ~(|in_a[22:0]);
  assign b_inf = (&in_b[30:23]) & ~(|in_b[22:0]);

  logic                 compare_valid_q;
  logic [30:0]          compare_a_q;
  logic [7:0]           compare_a_difference_q;
  logic                 compare_a_larger_q;
  logic                 compare_a_sign_q;
  logic                 compare_b_sign_q;
  logic [30:0]          compare_b_q;
  logic [7:0]           compare_b_difference_q;
  logic                 compare_nan_q;
  logic                 compare_inf_q;
  logic [TAG_WIDTH-1:0] compare_tag_q;
  logic                 compare_a_clock;
  logic                 compare_b_clock;

  vqe_clock_gate u_compare_a_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(compare_a_clock)
  );

  vqe_clock_gate u_compare_b_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(compare_b_clock)
  );

  // Both exponent differences are kept, and the larger operand picks one
  always_ff @(posedge compare_a_clock) begin
    compare_a_q            <= in_a[30:0];
    compare_a_difference_q <= in_a[30:23] - in_b[30:23];
    compare_a_larger_q     <= in_a[30:0] >= in_b[30:0];
    compare_a_sign_q       <= in_a[31];
    compare_b_sign_q       <= in_b[31];
  end

  always_ff @(posedge compare_b_clock) begin
    compare_b_q            <= in_b[30:0];
    compare_b_difference_q <= in_b[30:23] - in_a[30:23];
    compare_nan_q          <= a_nan | b_nan | (a_inf & b_inf & (in_a[31] ^ in_b[31]));
    compare_inf_q          <= a_inf | b_inf;
    compare_tag_q          <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 2: order, align and near difference
  // --------------------------------------------------------------------------
  // Three bits below the LSB hold guard, round and sticky. The sticky bit is
  // taken from a mask beside the shifter rather than from its output.
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic [26:0] aligned;
  logic [23:0] sticky_mask;

  assign larger         = compare_a_larger_q ? compare_a_q : compare_b_q;
  assign smaller        = compare_a_larger_q ? compare_b_q : compare_a_q;
  assign difference     = compare_a_larger_q ? compare_a_difference_q : compare_b_difference_q;
  assign shift          = (difference > 8'd27) ? 5'd27 : difference[4:0];

  // A zero exponent field reads as zero
  assign large_mantissa = (|larger[30:23]) ? {1'b1, larger[22:0]} : 24'd0;
  assign small_mantissa = (|smaller[30:23]) ? {1'b1, smaller[22:0]} : 24'd0;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = shift > 5'(i + 3);
    end
  end

  assign aligned = {small_mantissa, 3'b000} >> shift;

  logic                 align_valid_q;
  logic [23:0]          align_large_q;
  logic [26:0]          align_small_q;
  logic [24:0]          align_near_q;
  logic [7:0]           align_exponent_q;
  logic                 align_sign_q;
  logic                 align_subtract_q;
  logic                 align_near_select_q;
  logic                 align_nan_q;
  logic                 align_inf_q;
  logic [TAG_WIDTH-1:0] align_tag_q;
  logic                 align_far_clock;
  logic                 align_near_clock;

  vqe_clock_gate u_align_far_gate (
    .clk      (clk),
    .enable   (compare_valid_q),
    .scan_en  (scan_en),
    .gated_clk(align_far_clock)
  );

  vqe_clock_gate u_align_near_gate (
    .clk      (clk),
    .enable   (compare_valid_q),
    .scan_en  (scan_en),
    .gated_clk(align_near_clock)
  );

  always_ff @(posedge align_far_clock) begin
    align_large_q <= large_mantissa;
    align_small_q <= {aligned[26:1], aligned[0] | (|(small_mantissa & sticky_mask))};
  end

  // Near covers a subtraction of nonzero operands at most one exponent apart,
  // the only case that can cancel more than one leading bit. Its difference
  // is exact and is formed here without the shifter.
  always_ff @(posedge align_near_clock) begin
    align_near_q        <= {large_mantissa, 1'b0}
                         - (difference[0] ? {1'b0, small_mantissa} : {small_mantissa, 1'b0});
    align_exponent_q    <= larger[30:23];
    align_sign_q        <= compare_a_larger_q ? compare_a_sign_q : compare_b_sign_q;
    align_subtract_q    <= compare_a_sign_q ^ compare_b_sign_q;
    align_near_select_q <= (compare_a_sign_q ^ compare_b_sign_q) & (difference <= 8'd1) & small_mantissa[23];
    align_nan_q         <= compare_nan_q;
    align_inf_q         <= compare_inf_q;
    align_tag_q         <= compare_tag_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: far sum and near normalize
  // --------------------------------------------------------------------------
  logic [5:0][23:0] near_level;
  logic [4:0]       near_zeros;

  assign near_level[5] = align_near_q[23:0];

  for (genvar k = 4; k >= 0; k--) begin : g_near
    localparam int WIDTH = 1 << k;

    assign near_zeros[k] = ~|near_level[k+1][23 -: WIDTH];
    assign near_level[k] = near_zeros[k] ? {near_level[k+1][23-WIDTH:0], {WIDTH{1'b0}}}
                                         : near_level[k+1];
  end

  logic                 total_valid_q;
  logic [27:0]          total_q;
  logic [23:0]          total_near_q;
  logic [4:0]           total_near_zeros_q;
  logic [7:0]           total_exponent_q;
  logic                 total_sign_q;
  logic                 total_subtract_q;
  logic                 total_near_select_q;
  logic                 total_nan_q;
  logic                 total_inf_q;
  logic [TAG_WIDTH-1:0] total_tag_q;
  logic                 total_far_clock;
  logic                 total_near_clock;

  vqe_clock_gate u_total_far_gate (
    .clk      (clk),
    .enable   (align_valid_q),
    .scan_en  (scan_en),
    .gated_clk(total_far_clock)
  );

  vqe_clock_gate u_total_near_gate (
    .clk      (clk),
    .enable   (align_valid_q),
    .scan_en  (scan_en),
    .gated_clk(total_near_clock)
  );

  always_ff @(posedge total_far_clock) begin
    total_q          <= align_subtract_q ? {1'b0, align_large_q, 3'b000} - {1'b0, align_small_q}
                                         : {1'b0, align_large_q, 3'b000} + {1'b0, align_small_q};
    total_exponent_q <= align_exponent_q;
    total_sign_q     <= align_sign_q;
    total_subtract_q <= align_subtract_q;
    total_nan_q      <= align_nan_q;
    total_inf_q      <= align_inf_q;
    total_tag_q      <= align_tag_q;
  end

  // A near difference that keeps its top bit (exponents one apart) has a
  // guard bit to round and takes the far path.
  always_ff @(posedge total_near_clock) begin
    total_near_q        <= near_level[0];
    total_near_zeros_q  <= near_zeros;
    total_near_select_q <= align_near_select_q & ~align_near_q[24];
  end

  // --------------------------------------------------------------------------
  // Stage 4: round and pack
  // --------------------------------------------------------------------------
  logic [23:0]       far_mantissa;
  logic              far_guard;
  logic              far_sticky;
  logic signed [9:0] far_base;
  logic [24:0]       far_rounded;
  logic [7:0]        far_exponent;
  logic signed [9:0] near_exponent;

  always_comb begin
    if (total_q[27]) begin
      far_mantissa = total_q[27:4];
      far_guard    = total_q[3];
      far_sticky   = |total_q[2:0];
      far_base     = {2'b00, total_exponent_q} + 10'sd1;
    end else if (total_q[26]) begin
      far_mantissa = total_q[26:3];
      far_guard    = total_q[2];
      far_sticky   = |total_q[1:0];
      far_base     = {2'b00, total_exponent_q};
    end else begin
      far_mantissa = total_q[25:2];
      far_guard    = total_q[1];
      far_sticky   = total_q[0];
      far_base     = {2'b00, total_exponent_q} - 10'sd1;
    end
  end

  assign far_rounded   = {1'b0, far_mantissa} + {24'd0, far_guard & (far_sticky | far_mantissa[0])};
  assign far_exponent  = far_base[7:0] + {7'd0, far_rounded[24]};
  assign near_exponent = {2'b00, total_exponent_q} - 10'sd1 - {5'd0, total_near_zeros_q};

  // Range checks on the exponent before the rounding carry, which is the
  // last signal to settle
  logic far_overflow;
  logic far_underflow;

  assign far_overflow  = (far_base >= 10'sd255) | ((far_base == 10'sd254) & far_rounded[24]);
  assign far_underflow = (far_base <= 10'sd0) & ~((far_base == 10'sd0) & far_rounded[24]);

  logic              result_zero;
  logic              result_overflow;
  logic              result_underflow;
  logic [7:0]        result_exponent;
  logic [22:0]       result_fraction;

  assign result_zero      = total_near_select_q ? ~total_near_q[23] : ~|far_rounded[24:23];
  assign result_overflow  = ~total_near_select_q & far_overflow;
  assign result_underflow = total_near_select_q ? (near_exponent <= 10'sd0) : far_underflow;
  assign result_exponent  = total_near_select_q ? near_exponent[7:0] : far_exponent;
  assign result_fraction  = total_near_select_q ? total_near_q[22:0] : far_rounded[22:0];

  always_comb begin
    if (total_nan_q) begin
      out_sum = CANONICAL_NAN;
    end else if (total_inf_q) begin
      out_sum = {total_sign_q, 8'hFF, 23'd0};
    end else if (result_zero) begin
      out_sum = {total_sign_q & ~total_subtract_q, 31'd0};
    end else if (result_overflow) begin
      out_sum = {total_sign_q, 8'hFF, 23'd0};
    end else if (result_underflow) begin
      out_sum = {total_sign_q, 31'd0};
    end else begin
      out_sum = {total_sign_q, result_exponent, result_fraction};
    end
  end

  assign out_valid = total_valid_q;
  assign out_tag   = total_tag_q;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid_q <= 1'b0;
      align_valid_q   <= 1'b0;
      total_valid_q   <= 1'b0;
    end else begin
      compare_valid_q <= in_valid;
      align_valid_q   <= compare_valid_q;
      total_valid_q   <= align_valid_q;
    end
  end

endmodule
