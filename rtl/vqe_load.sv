// ============================================================================
// vqe_load.sv
// Load stream port, transfer control and load interlock
// ============================================================================

module vqe_load (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            ld_tvalid,
  output logic            ld_tready,
  input  logic [127:0]    ld_tdata,
  input  logic            ld_tlast,

  input  logic [1:0]      load_select,

  input  logic [1:0][1:0] rows_taken,
  input  logic [1:0][1:0] rows_left,
  input  logic            row_open,
  input  logic            lane_fifos_empty,
  input  logic            reads_idle,
  input  logic [1:0]      act_rows_pending,
  output logic [2:0][1:0] load_taken,
  output logic [2:0][1:0] load_done,

  output logic            load_write,
  output logic [1:0]      load_target,
  output logic [8:0]      load_address,
  output logic [127:0]    load_data,

  output logic [2:0]      load_open,
  output logic            load_busy,
  output logic            ev_load_done,
  output logic            ev_load_error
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

  // Transfers taken at the port, by target. The index unit snapshots these
  // counts with every beat, so a row waits for each load taken before it.
  logic [2:0]      port_resource;
  logic [2:0]      port_start;
  logic [2:0][1:0] taken_q;

  assign port_resource = {port_target[1], port_target == 2'b01, port_target == 2'b00};
  assign port_start    = {3{take & ~port_open_q}} & port_resource;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= '0;
    end else begin
      for (int resource = 0; resource < 3; resource++) begin
        taken_q[resource] <= taken_q[resource] + 2'(port_start[resource]);
      end
    end
  end

  assign load_taken = taken_q;

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------
  logic            head_valid_q;
  logic [127:0]    head_data;
  logic            head_last_q;
  logic [1:0]      head_target_q;
  logic [1:0][1:0] head_rows_q;

  logic            spare_valid_q;
  logic            spare_last_q;
  logic [1:0]      spare_target_q;
  logic [1:0][1:0] spare_rows_q;

  logic            out_valid;
  logic [127:0]    out_data;
  logic            out_last;
  logic [1:0]      out_target;
  logic [1:0][1:0] out_rows;
  logic            written;

  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign out_valid  = head_valid_q;
  assign out_data   = head_data;
  assign out_last   = head_last_q;
  assign out_target = head_target_q;
  assign out_rows   = head_rows_q;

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
      head_rows_q   <= spare_valid_q ? spare_rows_q : rows_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_last_q   <= ld_tlast;
      spare_target_q <= port_target;
      spare_rows_q   <= rows_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer start
  // --------------------------------------------------------------------------
  // A transfer starts once every row taken at or before its first beat has
  // left the index skid buffer and no longer needs the target: rows count
  // from their first beats' handshakes, and a row taken in the same cycle
  // as the load goes first. Rows taken later wait for the load in the index
  // unit.
  logic       out_first;
  logic       target_codebook;
  logic [1:0] rows_ahead;
  logic       start_codebook;
  logic [1:0] start_act;
  logic       start_ok;

  assign out_first       = ~|load_open;
  assign target_codebook = out_target == 2'b00;
  assign rows_ahead      = {out_rows[1] != rows_left[1], out_rows[0] != rows_left[0]};

  assign start_codebook = ~|rows_ahead & ~row_open & lane_fifos_empty & reads_idle;
  assign start_act      = ~rows_ahead & ~act_rows_pending;
  assign start_ok       = target_codebook ? start_codebook : start_act[out_target[1]];
  assign written        = out_valid & (~out_first | start_ok);

  // --------------------------------------------------------------------------
  // Beat count and transfer state
  // --------------------------------------------------------------------------
  logic [8:0] beat_q;
  logic       past_q;
  logic       at_limit;
  logic       accepted;

  assign at_limit = target_codebook ? (&beat_q) : (&beat_q[7:0]);
  assign accepted = written & ~past_q;

  logic [2:0] out_resource;
  logic [2:0] finished;

  assign out_resource = {out_target[1], out_target == 2'b01, target_codebook};
  assign finished     = {3{written & out_last}} & out_resource;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q        <= '0;
      past_q        <= 1'b0;
      load_open     <= '0;
      load_done     <= '0;
      load_write    <= 1'b0;
      ev_load_done  <= 1'b0;
      ev_load_error <= 1'b0;
    end else begin
      if (written) begin
        beat_q    <= out_last ? 9'd0 : beat_q + 9'd1;
        past_q    <= ~out_last & (past_q | at_limit);
        load_open <= out_last ? 3'b000 : out_resource;
      end
      for (int resource = 0; resource < 3; resource++) begin
        load_done[resource] <= load_done[resource] + 2'(finished[resource]);
      end
      load_write    <= accepted;
      ev_load_done  <= written & out_last;
      ev_load_error <= written & out_last & past_q;
    end
  end

  // A transfer keeps the block busy from its first beat's handshake until
  // its last beat is written to memory.
  assign load_busy = head_valid_q | spare_valid_q | (|load_open) | load_write;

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
