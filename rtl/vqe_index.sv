// ============================================================================
// vqe_index.sv
// Index port skid, lane FIFOs and scale FIFOs
// ============================================================================

module vqe_index #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  idx_tvalid,
  output logic                  idx_tready,
  // Beat bits above the fields are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           idx_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  idx_tlast,

  input  logic [LANES-1:0]      lane_enable,

  input  logic [2:0][1:0]       load_taken,
  input  logic [2:0][1:0]       load_done,
  output logic [1:0][1:0]       rows_taken,
  output logic [1:0][1:0]       rows_left,

  output logic                  row_start,
  output logic [LANES-1:0]      row_mask,
  output logic                  row_act_sel,
  output logic                  row_open,
  output logic                  index_busy,
  output logic                  lane_fifos_empty,
  input  logic                  row_done,

  output logic [LANES-1:0]      head_valid,
  output logic [LANES-1:0][9:0] head_index,
  output logic [LANES-1:0]      head_group_last,
  output logic [LANES-1:0]      head_row_last,
  output logic [LANES-1:0]      head_error,
  input  logic [LANES-1:0]      head_pop,

  output logic [LANES-1:0]      scale_available,
  output logic [LANES-1:0][7:0] scale_head,
  input  logic [LANES-1:0]      scale_pop,

  output logic                  act_request,
  output logic                  act_request_sel,
  output logic                  act_request_first,
  output logic                  act_request_last,

  output logic                  ev_beat,
  output logic                  ev_row_error
);

  // Skid entries keep tlast, the control fields and one index per lane, and
  // the lane mask and load counts of the handshake cycle for first beats.
  localparam int BEAT_BITS   = 10 * LANES + 13 + LANES + 6;
  localparam int SCALE_SLOTS = 9;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  logic                      ready_q;
  logic [1:0]                skid_count;
  logic                      skid_head;
  logic                      skid_tail;
  logic [1:0][BEAT_BITS-1:0] skid_entry;
  logic                      skid_push;
  logic                      skid_pop;
  logic [1:0]                skid_count_next;
  logic                      port_handshake;
  logic [BEAT_BITS-1:0]      port_beat;
  logic                      beat_valid;
  logic [BEAT_BITS-1:0]      beat;
  logic                      take;

  assign idx_tready     = ready_q & ~reset;
  assign port_handshake = idx_tvalid & idx_tready;
  assign port_beat      = {load_taken, lane_enable, idx_tlast, idx_tdata[51:40], idx_tdata[10*LANES-1:0]};

  // Every beat is registered before acceptance, because the port arrives
  // late and the acceptance logic is deep. This costs one cycle of latency.
  assign beat_valid      = (skid_count != 2'd0);
  assign beat            = skid_entry[skid_head];
  assign skid_push       = port_handshake;
  assign skid_pop        = take;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q    <= 1'b1;
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      ready_q    <= (skid_count_next != 2'd2);
      skid_count <= skid_count_next;
      skid_head  <= skid_head ^ skid_pop;
      skid_tail  <= skid_tail ^ skid_push;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] entry_q;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (skid_push & (skid_tail == 1'(entry))),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= port_beat;
    end

    assign skid_entry[entry] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Rows taken at the port
  // --------------------------------------------------------------------------
  // Rows and loads are ordered by the handshakes of their first beats. The
  // load unit snapshots rows_taken, which counts a first beat of this cycle,
  // so a row and a load taken together resolve with the row first.
  logic            port_in_row_q;
  logic [1:0]      port_row;
  logic [1:0][1:0] rows_taken_q;
  logic [1:0][1:0] rows_left_q;

  assign port_row = {2{port_handshake & ~port_in_row_q}} & {idx_tdata[51], ~idx_tdata[51]};

  always_comb begin
    for (int act = 0; act < 2; act++) begin
      rows_taken[act] = rows_taken_q[act] + 2'(port_row[act]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_in_row_q <= 1'b0;
      rows_taken_q  <= '0;
    end else begin
      if (port_handshake) begin
        port_in_row_q <= ~idx_tlast;
      end
      rows_taken_q <= rows_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Beat fields
  // --------------------------------------------------------------------------
  logic [7:0]       beat_scale;
  logic [1:0]       beat_scale_lane;
  logic             beat_scale_valid;
  logic             beat_act_sel;
  logic             beat_last;
  logic [LANES-1:0] beat_lanes;
  logic [2:0][1:0]  beat_loads;

  assign beat_scale       = beat[10*LANES +: 8];
  assign beat_scale_lane  = beat[10*LANES+8 +: 2];
  assign beat_scale_valid = beat[10*LANES+10];
  assign beat_act_sel     = beat[10*LANES+11];
  assign beat_last        = beat[10*LANES+12];
  assign beat_lanes       = beat[10*LANES+13 +: LANES];
  assign beat_loads       = beat[11*LANES+13 +: 6];

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------
  logic             in_row_q;
  logic             discard_q;
  logic [LANES-1:0] mask_q;
  logic             act_sel_q;
  logic [8:0]       beat_count;
  logic             error_q;
  logic [3:0]       rows_outstanding;

  logic             first;
  logic [LANES-1:0] mask;
  logic             discard;
  logic             group_end;
  logic             beat_limit;
  logic             row_last;
  logic             group_last;
  logic             rows_full;

  assign first      = ~in_row_q;
  assign mask       = first ? beat_lanes : mask_q;
  assign discard    = first ? ~|beat_lanes : discard_q;
  assign group_end  = &beat_count[1:0];
  assign beat_limit = &beat_count;
  assign row_last   = beat_last | beat_limit;
  assign group_last = beat_last | group_end;
  assign rows_full  = rows_outstanding[3];

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // A first beat waits for every load that was taken before it on its
  // resources: the codebook and the row's buffer. Those loads have not
  // finished while their counts differ from the counts of finished loads.
  // Acceptance is settled for both act_sel values in parallel, so the skid
  // output only drives the final select.
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] scale_full;
  logic             space_ok;
  logic             load_ahead_all;
  logic [1:0]       load_ahead_act;
  logic [1:0]       accept_for;
  logic             written;
  logic [LANES-1:0] lane_write;

  assign space_ok       = &(~mask | ~(lane_full | scale_full));
  assign load_ahead_all = beat_loads[0] != load_done[0];

  always_comb begin
    for (int act = 0; act < 2; act++) begin
      load_ahead_act[act] = beat_loads[1+act] != load_done[1+act];
      accept_for[act]     = (discard | space_ok)
                          & (~first | (~load_ahead_all & ~load_ahead_act[act] & (discard | ~rows_full)));
    end
  end

  assign take    = beat_valid & accept_for[beat_act_sel];
  assign written = take & ~discard;

  assign lane_write = {LANES{written}} & mask;

  assign row_start   = written & first;
  assign row_mask    = beat_lanes;
  assign row_act_sel = beat_act_sel;

  // --------------------------------------------------------------------------
  // Scale checks
  // --------------------------------------------------------------------------
  // scale_lead is the lane's scale count in the row minus the group number
  // of the next beat, so the count rules reduce to small compares.
  logic [LANES-1:0][2:0] scale_lead;
  logic [LANES-1:0]      scale_room;
  logic [LANES-1:0]      scale_take;
  logic [LANES-1:0]      scale_fill;
  logic [LANES-1:0]      scale_write;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scale_room[lane]  = mask[lane] & (scale_lead[lane] < 3'd5);
      scale_take[lane]  = beat_scale_valid & (beat_scale_lane == 2'(lane)) & scale_room[lane];
      scale_fill[lane]  = group_last & mask[lane] & (scale_lead[lane] == 3'd0) & ~scale_take[lane];
      scale_write[lane] = written & (scale_take[lane] | scale_fill[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Row error
  // --------------------------------------------------------------------------
  // The row error is tabulated from flops for every tlast and scale field
  // value (entry 4 is no scale), so the beat only selects a table entry.
  logic [1:0]      error_pick;
  logic            entry_error;
  logic            error_next;

  for (genvar last = 0; last < 2; last++) begin : g_error
    logic [4:0] error_table;

    always_comb begin
      for (int field = 0; field < 5; field++) begin
        logic [LANES-1:0] table_take;
        logic             table_row_last;
        logic             table_group_last;
        logic             error;

        table_row_last   = (last == 1) | beat_limit;
        table_group_last = (last == 1) | group_end;
        for (int lane = 0; lane < LANES; lane++) begin
          table_take[lane] = (field == lane) & scale_room[lane];
        end

        error = error_q
              | (table_row_last & ~((last == 1) & group_end))
              | ((field < 4) & ~|table_take);
        for (int lane = 0; lane < LANES; lane++) begin
          error = error
                | (table_group_last & mask[lane] & (scale_lead[lane] == 3'd0) & ~table_take[lane])
                | (table_row_last & ((scale_lead[lane] > 3'd1)
                                     | ((scale_lead[lane] == 3'd1) & table_take[lane])));
        end
        error_table[field] = error;
      end
    end

    assign error_pick[last] = beat_scale_valid ? error_table[{1'b0, beat_scale_lane}] : error_table[4];
  end

  assign entry_error = beat_last ? error_pick[1] : (beat_limit & error_pick[0]);
  assign error_next  = ~row_last & error_pick[0];

  // --------------------------------------------------------------------------
  // Row state update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      in_row_q         <= 1'b0;
      discard_q        <= 1'b0;
      mask_q           <= '0;
      act_sel_q        <= 1'b0;
      beat_count       <= 9'd0;
      error_q          <= 1'b0;
      rows_outstanding <= 4'd0;
    end else begin
      if (take) begin
        in_row_q  <= ~beat_last;
        discard_q <= ~beat_last & (discard | beat_limit);
      end
      if (take & first) begin
        mask_q    <= beat_lanes;
        act_sel_q <= beat_act_sel;
      end
      if (written) begin
        beat_count <= row_last ? 9'd0 : beat_count + 9'd1;
        error_q    <= error_next;
      end
      rows_outstanding <= rows_outstanding + 4'(row_start) - 4'(row_done);
    end
  end

  // Rows leave the skid buffer in order, so the load unit compares these
  // counts with its snapshots of rows_taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_left_q <= '0;
    end else if (take & first) begin
      rows_left_q[beat_act_sel] <= rows_left_q[beat_act_sel] + 2'd1;
    end
  end

  assign rows_left  = rows_left_q;
  assign row_open   = in_row_q;
  assign index_busy = beat_valid | in_row_q;

  assign act_request       = written;
  assign act_request_sel   = first ? beat_act_sel : act_sel_q;
  assign act_request_first = first;
  assign act_request_last  = row_last;

  // Events are registered, because the counters need no exact cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_beat      <= 1'b0;
      ev_row_error <= 1'b0;
    end else begin
      ev_beat      <= port_handshake;
      ev_row_error <= written & entry_error;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [12:0] entry_in;

    assign entry_in = {beat[10*lane +: 10], group_last, row_last, entry_error};

    // Lane FIFO
    // The head register mirrors ring[read_ptr], so the arbiter starts from
    // flops and the ring read is only needed for the entry after the head.
    logic [3:0]       fifo_count;
    logic [2:0]       write_ptr;
    logic [2:0]       read_ptr;
    logic             head_valid_q;
    logic [12:0]      head_q;
    logic [7:0][12:0] ring;
    logic [12:0]      next_entry;

    assign lane_full[lane] = fifo_count[3];
    assign next_entry      = ring[read_ptr + 3'd1];

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic        entry_clock;
      logic [12:0] entry_q;

      vqe_clock_gate u_gate (
        .clk      (clk),
        .enable   (lane_write[lane] & (write_ptr == 3'(entry))),
        .scan_en  (scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= entry_in;
      end

      assign ring[entry] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_count   <= 4'd0;
        write_ptr    <= 3'd0;
        read_ptr     <= 3'd0;
        head_valid_q <= 1'b0;
      end else begin
        fifo_count   <= fifo_count + 4'(lane_write[lane]) - 4'(head_pop[lane]);
        write_ptr    <= write_ptr + 3'(lane_write[lane]);
        read_ptr     <= read_ptr + 3'(head_pop[lane]);
        head_valid_q <= head_pop[lane] ? ((fifo_count > 4'd1) | lane_write[lane])
                                       : (head_valid_q | lane_write[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (head_pop[lane]) begin
        head_q <= (fifo_count > 4'd1) ? next_entry : entry_in;
      end else if (~head_valid_q) begin
        head_q <= entry_in;
      end
    end

    assign head_valid[lane]      = head_valid_q;
    assign head_index[lane]      = head_q[12:3];
    assign head_group_last[lane] = head_q[2];
    assign head_row_last[lane]   = head_q[1];
    assign head_error[lane]      = head_q[0];

    // Scale FIFO
    // The write slot is read_ptr + scale_count, so surplus scales are
    // removed by lowering the count. A row's last beat always leaves the
    // lane with one scale per group, which moves the count by 1 - lead.
    logic [3:0]                  scale_count;
    logic [3:0]                  scale_read_ptr;
    logic [4:0]                  scale_tail;
    logic [3:0]                  scale_write_ptr;
    logic [3:0]                  count_kept;
    logic [3:0]                  count_row_end;
    logic [3:0]                  count_next;
    logic [2:0]                  lead_next;
    logic [SCALE_SLOTS-1:0][7:0] scale_slot;
    logic [7:0]                  scale_in;

    assign scale_tail      = 5'(scale_read_ptr) + 5'(scale_count);
    assign scale_write_ptr = (scale_tail >= 5'(SCALE_SLOTS)) ? 4'(scale_tail - 5'(SCALE_SLOTS))
                                                             : scale_tail[3:0];
    assign scale_in        = scale_take[lane] ? beat_scale : 8'hFF;

    // Count and lead candidates come from flops, the beat only selects.
    assign count_kept    = scale_count - 4'(scale_pop[lane]);
    assign count_row_end = count_kept + 4'd1 - 4'(scale_lead[lane]);

    always_comb begin
      if (~lane_write[lane]) begin
        count_next = count_kept;
        lead_next  = scale_lead[lane];
      end else if (row_last) begin
        count_next = count_row_end;
        lead_next  = 3'd0;
      end else begin
        count_next = count_kept + 4'(scale_write[lane]);
        lead_next  = scale_lead[lane] + 3'(scale_write[lane]) - 3'(group_last);
      end
    end

    assign scale_full[lane]      = (scale_count == 4'(SCALE_SLOTS));
    assign scale_available[lane] = (scale_count != 4'd0);
    assign scale_head[lane]      = scale_slot[scale_read_ptr];

    for (genvar entry = 0; entry < SCALE_SLOTS; entry++) begin : g_scale
      logic       entry_clock;
      logic [7:0] entry_q;

      vqe_clock_gate u_gate (
        .clk      (clk),
        .enable   (scale_write[lane] & (scale_write_ptr == 4'(entry))),
        .scan_en  (scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= scale_in;
      end

      assign scale_slot[entry] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        scale_count      <= 4'd0;
        scale_read_ptr   <= 4'd0;
        scale_lead[lane] <= 3'd0;
      end else begin
        scale_count      <= count_next;
        scale_lead[lane] <= lead_next;
        if (scale_pop[lane]) begin
          scale_read_ptr <= (scale_read_ptr == 4'(SCALE_SLOTS - 1)) ? 4'd0 : scale_read_ptr + 4'd1;
        end
      end
    end
  end

  assign lane_fifos_empty = ~|head_valid;

endmodule
