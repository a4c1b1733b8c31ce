// ============================================================================
// vqe_lane.sv
// Eight-product E4M3 lane with group accumulator
// ============================================================================

module vqe_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [63:0] weights,
  input  logic [63:0] activations,
  input  logic        in_group_last,
  input  logic        in_row_last,
  input  logic        in_error,
  input  logic [7:0]  in_scale,
  output logic        group_valid,
  output logic [41:0] group_sum,
  output logic        group_nan,
  output logic [7:0]  group_scale,
  output logic        group_row_last,
  output logic        group_error
);

  // Three-to-two compressor, sum in the low half and carry in the high half.
  // The free carry LSB takes one bit of weight one.
  function automatic logic [83:0] compress(
    input logic [41:0] a,
    input logic [41:0] b,
    input logic [41:0] c,
    input logic        carry_in
  );
    compress = {(a[40:0] & b[40:0]) | (a[40:0] & c[40:0]) | (b[40:0] & c[40:0]), carry_in,
                a ^ b ^ c};
  endfunction

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic        operand_valid_q;
  logic [63:0] operand_weights_q;
  logic [63:0] operand_activations_q;
  logic        operand_group_last_q;
  logic        operand_row_last_q;
  logic        operand_error_q;
  logic [7:0]  operand_scale_q;
  logic        weight_clock;
  logic        activation_clock;

  vqe_clock_gate u_weight_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(weight_clock)
  );

  vqe_clock_gate u_activation_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(activation_clock)
  );

  always_ff @(posedge weight_clock) begin
    operand_weights_q <= weights;
  end

  always_ff @(posedge activation_clock) begin
    operand_activations_q <= activations;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_group_last_q <= in_group_last;
      operand_row_last_q   <= in_row_last;
      operand_error_q      <= in_error;
      operand_scale_q      <= in_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic [7:0]      multiply_sign;
  logic [7:0][7:0] multiply_product;
  logic [7:0][4:0] multiply_shift;
  logic [7:0]      multiply_nan;

  for (genvar i = 0; i < 8; i++) begin : g_multiply
    vqe_fp8_mul u_multiply (
      .weight    (operand_weights_q[8*i +: 8]),
      .activation(operand_activations_q[8*i +: 8]),
      .sign      (multiply_sign[i]),
      .product   (multiply_product[i]),
      .shift     (multiply_shift[i]),
      .nan       (multiply_nan[i])
    );
  end

  logic            product_valid_q;
  logic [7:0]      product_sign_q;
  logic [7:0][7:0] product_magnitude_q;
  logic [7:0][4:0] product_shift_q;
  logic            product_nan_q;
  logic            product_group_last_q;
  logic            product_row_last_q;
  logic            product_error_q;
  logic [7:0]      product_scale_q;

  // Two gated halves of four products
  for (genvar h = 0; h < 2; h++) begin : g_product
    logic            gclk;
    logic [3:0]      sign_q;
    logic [3:0][7:0] magnitude_q;
    logic [3:0][4:0] shift_q;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (operand_valid_q),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      sign_q      <= multiply_sign[4*h +: 4];
      magnitude_q <= multiply_product[4*h +: 4];
      shift_q     <= multiply_shift[4*h +: 4];
    end

    assign product_sign_q[4*h +: 4]      = sign_q;
    assign product_magnitude_q[4*h +: 4] = magnitude_q;
    assign product_shift_q[4*h +: 4]     = shift_q;
  end

  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      product_nan_q        <= |multiply_nan;
      product_group_last_q <= operand_group_last_q;
      product_row_last_q   <= operand_row_last_q;
      product_error_q      <= operand_error_q;
      product_scale_q      <= operand_scale_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Align and carry-save sum of eight
  // --------------------------------------------------------------------------
  // Negative terms are inverted here, and the missing increments enter the
  // free carry LSBs of the seven compressors and the LSB of a ninth term.
  logic [8:0][41:0] term;
  logic [83:0]      level1_a;
  logic [83:0]      level1_b;
  logic [83:0]      level1_c;
  logic [83:0]      level2_a;
  logic [83:0]      level2_b;
  logic [83:0]      level3;
  logic [83:0]      level4;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      term[i] = {42{product_sign_q[i]}} ^ ({34'd0, product_magnitude_q[i]} << product_shift_q[i]);
    end
    term[8] = {41'd0, product_sign_q[7]};
  end

  assign level1_a = compress(term[0], term[1], term[2], product_sign_q[0]);
  assign level1_b = compress(term[3], term[4], term[5], product_sign_q[1]);
  assign level1_c = compress(term[6], term[7], term[8], product_sign_q[2]);
  assign level2_a = compress(level1_a[41:0], level1_a[83:42], level1_b[41:0], product_sign_q[3]);
  assign level2_b = compress(level1_b[83:42], level1_c[41:0], level1_c[83:42], product_sign_q[4]);
  assign level3   = compress(level2_a[41:0], level2_a[83:42], level2_b[41:0], product_sign_q[5]);
  assign level4   = compress(level3[41:0], level3[83:42], level2_b[83:42], product_sign_q[6]);

  logic        tree_valid_q;
  logic [41:0] tree_sum_q;
  logic [41:0] tree_carry_q;
  logic        tree_nan_q;
  logic        tree_group_last_q;
  logic        tree_row_last_q;
  logic        tree_error_q;
  logic [7:0]  tree_scale_q;
  logic        tree_sum_clock;
  logic        tree_carry_clock;

  vqe_clock_gate u_tree_sum_gate (
    .clk      (clk),
    .enable   (product_valid_q),
    .scan_en  (scan_en),
    .gated_clk(tree_sum_clock)
  );

  vqe_clock_gate u_tree_carry_gate (
    .clk      (clk),
    .enable   (product_valid_q),
    .scan_en  (scan_en),
    .gated_clk(tree_carry_clock)
  );

  always_ff @(posedge tree_sum_clock) begin
    tree_sum_q        <= level4[41:0];
    tree_nan_q        <= product_nan_q;
    tree_group_last_q <= product_group_last_q;
    tree_row_last_q   <= product_row_last_q;
    tree_error_q      <= product_error_q;
    tree_scale_q      <= product_scale_q;
  end

  always_ff @(posedge tree_carry_clock) begin
    tree_carry_q <= level4[83:42];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tree_valid_q <= 1'b0;
    end else begin
      tree_valid_q <= product_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Group accumulator
  // --------------------------------------------------------------------------
  // The accumulator doubles as the group_sum output, which is read only in the
  // cycle of group_valid. A new group starts from zero once group_open_q drops.
  logic        group_open_q;
  logic [41:0] group_base;
  logic [83:0] group_partial;
  logic        group_clock;

  assign group_base    = group_open_q ? group_sum : 42'd0;
  assign group_partial = compress(group_base, tree_sum_q, tree_carry_q, 1'b0);

  vqe_clock_gate u_group_gate (
    .clk      (clk),
    .enable   (tree_valid_q),
    .scan_en  (scan_en),
    .gated_clk(group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_sum      <= group_partial[41:0] + group_partial[83:42];
    group_nan      <= (group_open_q & group_nan) | tree_nan_q;
    group_scale    <= tree_scale_q;
    group_row_last <= tree_row_last_q;
    group_error    <= tree_error_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid  <= 1'b0;
      group_open_q <= 1'b0;
    end else begin
      group_valid <= tree_valid_q & tree_group_last_q;
      if (tree_valid_q) begin
        group_open_q <= ~tree_group_last_q;
      end
    end
  end

endmodule
