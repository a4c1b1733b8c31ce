// ============================================================================
// vqe_ring.sv
// Two-stage activation ring pass-through
// ============================================================================

module vqe_ring (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] ring_in_data,
  input  logic [15:0]  ring_in_side,
  output logic [255:0] ring_out_data,
  output logic [15:0]  ring_out_side
);

  // Each group is clocked only when its input differs from the stored value,
  // which leaves the function of flops that load every cycle. The first stage
  // uses 16-bit groups because the ring input arrives late in the cycle.
  localparam int FIRST_GROUPS  = 17;
  localparam int SECOND_GROUPS = 5;

  logic [271:0] ring_in;
  logic [271:0] first_q;
  logic [271:0] second_q;

  assign ring_in = {ring_in_side, ring_in_data};

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------
  for (genvar g = 0; g < FIRST_GROUPS; g++) begin : g_first
    logic        gclk;
    logic [15:0] stage_q;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (ring_in[16*g +: 16] != stage_q),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      stage_q <= ring_in[16*g +: 16];
    end

    assign first_q[16*g +: 16] = stage_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------
  for (genvar g = 0; g < SECOND_GROUPS; g++) begin : g_second
    localparam int LOW   = 64 * g;
    localparam int WIDTH = (g < 4) ? 64 : 16;

    logic             gclk;
    logic [WIDTH-1:0] stage_q;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (first_q[LOW +: WIDTH] != stage_q),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      stage_q <= first_q[LOW +: WIDTH];
    end

    assign second_q[LOW +: WIDTH] = stage_q;
  end

  assign ring_out_data = second_q[255:0];
  assign ring_out_side = second_q[271:256];

endmodule
