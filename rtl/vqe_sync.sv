// ============================================================================
// vqe_sync.sv
// Two-flop reset synchronizer
// ============================================================================

module vqe_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Assertion and release both pass the two stages. The reset input must be
  // held low for at least four cycles of the domain clock. In test mode the
  // reset follows the input directly, so that the tester controls it in
  // capture and holds it off in shift, while the two stages shift.
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
  end

  assign reset = test_mode ? ~reset_in_n : ~stage2_q;

endmodule
