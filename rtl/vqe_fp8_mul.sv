// ============================================================================
// vqe_fp8_mul.sv
// Exact E4M3 by E4M3 product
// ============================================================================

module vqe_fp8_mul (
  input  logic [7:0] weight,
  input  logic [7:0] activation,
  output logic       sign,
  output logic [7:0] product,
  output logic [4:0] shift,
  output logic       nan
);

  logic [3:0] weight_significand;
  logic [3:0] activation_significand;
  logic [3:0] weight_shift;
  logic [3:0] activation_shift;

  // Significands and exponents
  // Subnormals share exponent 1 with the smallest normals, so the shift is
  // the field minus one, or zero for a zero field.
  assign weight_significand     = {|weight[6:3], weight[2:0]};
  assign activation_significand = {|activation[6:3], activation[2:0]};
  assign weight_shift           = weight[6:3] - {3'b000, |weight[6:3]};
  assign activation_shift       = activation[6:3] - {3'b000, |activation[6:3]};

  // Product
  assign sign    = weight[7] ^ activation[7];
  assign product = {4'b0000, weight_significand} * {4'b0000, activation_significand};
  assign shift   = {1'b0, weight_shift} + {1'b0, activation_shift};
  assign nan     = (&weight[6:0]) | (&activation[6:0]);

endmodule
