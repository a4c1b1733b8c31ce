// ============================================================================
// vqe_load.sv
// Load stream port, transfer control and load interlock
// ============================================================================

module vqe_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ld_tvalid,
  output logic         ld_tready,
  input  logic [127:0] ld_tdata,
  input  logic         ld_tlast,

  input  logic [1:0]   load_select,

  input  logic         row_request,
  input  logic         row_request_act,
  input  logic         row_start,
  input  logic         row_open,
  input  logic         lane_fifos_empty,
  input  logic         gather_idle,
  input  logic [1:0]   act_rows_pending,
  output logic         row_block_all,
  output logic [1:0]   row_block_act,

  output logic         load_write,
  output logic [1:0]   load_target,
  output logic [8:0]   load_address,
  output logic [127:0] load_data,

  output logic [2:0]   load_open,
  output logic         ev_load_done,
  output logic         ev_load_error
);

  // --------------------------------------------------------------------------
  // Port side
  // --------------------------------------------------------------------------
  logic       ready_q;
  logic       port_open_q;
  logic [1:0] port_target_q;
  logic       take;
  logic [1:0] port_target;

  assign ld_tready   = ready_q & ~reset;
  assign take        = ld_tvalid & ld_tready;
  assign port_target = port_open_q ? port_target_q : load_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_open_q <= 1'b0;
    end else if (take) begin
      port_open_q <= ~ld_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~port_open_q) begin
      port_target_q <= load_select;
    end
  end

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------
  logic         head_valid_q;
  logic [127:0] head_data;
  logic         head_last_q;
  logic [1:0]   head_target_q;

  logic         spare_valid_q;
  logic         spare_last_q;
  logic [1:0]   spare_target_q;

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_target;
  logic         written;

  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;

  // Every beat is registered in the head entry before it can start or
  // continue a transfer. The index port has the same delay, which keeps the
  // order of a row and a load offered in the same cycle.
  assign out_valid  = head_valid_q;
  assign out_data   = head_data;
  assign out_last   = head_last_q;
  assign out_target = head_target_q;

  assign head_load        = head_valid_q ? (written & (spare_valid_q | take)) : take;
  assign spare_load       = take & head_valid_q & ~written;
  assign head_valid_next  = head_valid_q ? (~written | spare_valid_q | take) : take;
  assign spare_valid_next = spare_valid_q ? ~written : spare_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q       <= 1'b1;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q       <= ~spare_valid_next;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_skid_data
    logic head_gclk;
    logic spare_gclk;

    vqe_clock_gate u_head_gate (
      .clk      (clk),
      .enable   (head_load),
      .scan_en  (scan_en),
      .gated_clk(head_gclk)
    );

    vqe_clock_gate u_spare_gate (
      .clk      (clk),
      .enable   (spare_load),
      .scan_en  (scan_en),
      .gated_clk(spare_gclk)
    );

    logic [63:0] head_half_q;
    logic [63:0] spare_half_q;

    always_ff @(posedge head_gclk) begin
      head_half_q <= spare_valid_q ? spare_half_q : ld_tdata[64*h +: 64];
    end

    always_ff @(posedge spare_gclk) begin
      spare_half_q <= ld_tdata[64*h +: 64];
    end

    assign head_data[64*h +: 64] = head_half_q;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_last_q   <= spare_valid_q ? spare_last_q : ld_tlast;
      head_target_q <= spare_valid_q ? spare_target_q : port_target;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_last_q   <= ld_tlast;
      spare_target_q <= port_target;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer start
  // --------------------------------------------------------------------------
  logic [2:0] waiting_q;
  logic       out_first;
  logic       target_codebook;
  logic [1:0] target_act;
  logic [1:0] row_takes_act;
  logic       start_codebook;
  logic [1:0] start_act;
  logic       start_ok;

  assign out_first       = ~|load_open;
  assign target_codebook = out_target == 2'b00;
  assign target_act      = {out_target[1], out_target == 2'b01};

  // A row and a load that meet in the same cycle resolve with the row first.
  // The waiting flags then block further rows from the next cycle on.
  assign row_takes_act[0] = row_request & ~row_request_act & ~row_block_act[0];
  assign row_takes_act[1] = row_request & row_request_act & ~row_block_act[1];

  assign start_codebook = ~row_open & lane_fifos_empty & gather_idle & ~row_start;
  assign start_act      = ~act_rows_pending & ~row_takes_act;
  assign start_ok       = target_codebook ? start_codebook : start_act[out_target[1]];
  assign written        = out_valid & (~out_first | start_ok);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= {target_act, target_codebook} & {3{out_valid & out_first & ~written}};
    end
  end

  assign row_block_all = load_open[0] | waiting_q[0];
  assign row_block_act = load_open[2:1] | waiting_q[2:1];

  // --------------------------------------------------------------------------
  // Beat count and transfer state
  // --------------------------------------------------------------------------
  logic [8:0] beat_q;
  logic       past_q;
  logic       at_limit;
  logic       accepted;

  assign at_limit = target_codebook ? (&beat_q) : (&beat_q[7:0]);
  assign accepted = written & ~past_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q        <= '0;
      past_q        <= 1'b0;
      load_open     <= '0;
      load_write    <= 1'b0;
      ev_load_done  <= 1'b0;
      ev_load_error <= 1'b0;
    end else begin
      if (written) begin
        beat_q    <= out_last ? 9'd0 : beat_q + 9'd1;
        past_q    <= ~out_last & (past_q | at_limit);
        load_open <= out_last ? 3'b000 : {target_act, target_codebook};
      end
      load_write    <= accepted;
      ev_load_done  <= written & out_last;
      ev_load_error <= written & out_last & past_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------
  for (genvar h = 0; h < 2; h++) begin : g_write_data
    logic gclk;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (accepted),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    logic [63:0] data_q;

    always_ff @(posedge gclk) begin
      data_q <= out_data[64*h +: 64];
    end

    assign load_data[64*h +: 64] = data_q;
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      load_address <= beat_q;
      load_target  <= out_target;
    end
  end

endmodule
