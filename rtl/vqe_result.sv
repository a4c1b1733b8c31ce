// ============================================================================
// vqe_result.sv
// Result FIFO, issue credits and result stream port
// ============================================================================

module vqe_result #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        result_write,
  input  logic [31:0] result_value,
  input  logic [1:0]  result_lane,
  input  logic        result_last,

  input  logic [2:0]  credit_take,
  output logic        credits_ok,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,

  output logic        result_busy,
  output logic        ev_row_done
);

  localparam int DEPTH = 8;

  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [3:0] count_q;
  logic [3:0] committed_q;
  logic       valid_q;
  logic       credits_ok_q;

  logic       pop;
  logic [3:0] count_next;
  logic [3:0] committed_next;

  logic [DEPTH-1:0][31:0] entry_value;
  logic [DEPTH-1:0][1:0]  entry_lane;
  logic [DEPTH-1:0]       entry_last;

  assign pop = res_tvalid & res_tready;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        gclk;
    logic [34:0] entry_q;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (result_write & (write_pointer_q == 3'(e))),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= {result_last, result_lane, result_value};
    end

    assign entry_value[e] = entry_q[31:0];
    assign entry_lane[e]  = entry_q[33:32];
    assign entry_last[e]  = entry_q[34];
  end

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  // Reserved entries are counted together with occupied ones, because a
  // result write turns one reserved entry into an occupied one.
  assign count_next     = count_q + 4'(result_write) - 4'(pop);
  assign committed_next = committed_q + 4'(credit_take) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      committed_q     <= '0;
      valid_q         <= 1'b0;
      credits_ok_q    <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(result_write);
      read_pointer_q  <= read_pointer_q + 3'(pop);
      count_q         <= count_next;
      committed_q     <= committed_next;
      valid_q         <= count_next != 4'd0;
      credits_ok_q    <= committed_next <= 4'(DEPTH - LANES);
    end
  end

  assign credits_ok  = credits_ok_q;
  assign result_busy = committed_q != 4'd0;
  assign ev_row_done = result_write & result_last;

  // --------------------------------------------------------------------------
  // Row numbering
  // --------------------------------------------------------------------------
  logic [15:0] row_number_q;
  logic        row_gclk;

  vqe_clock_gate u_row_gate (
    .clk      (clk),
    .enable   ((pop & entry_last[read_pointer_q]) | reset),
    .scan_en  (scan_en),
    .gated_clk(row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    if (reset) begin
      row_number_q <= '0;
    end else begin
      row_number_q <= row_number_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stream port
  // --------------------------------------------------------------------------
  assign res_tvalid = valid_q & ~reset;
  assign res_tdata  = {row_number_q, 14'b0, entry_lane[read_pointer_q], entry_value[read_pointer_q]};
  // The entry flag has no reset, so tlast is qualified to be known after reset.
  assign res_tlast  = entry_last[read_pointer_q] & valid_q;

endmodule
