// ============================================================================
// vqe_gather.sv
// Bank arbiter, realignment slots and issue control
// ============================================================================

module vqe_gather #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   row_start,
  input  logic [LANES-1:0]       row_mask,

  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][9:0]  head_index,
  input  logic [LANES-1:0]       head_group_last,
  input  logic [LANES-1:0]       head_row_last,
  input  logic [LANES-1:0]       head_error,
  output logic [LANES-1:0]       head_pop,

  input  logic [LANES-1:0]       scale_available,
  input  logic [LANES-1:0][7:0]  scale_head,
  output logic [LANES-1:0]       scale_pop,

  output logic [7:0]             bank_read,
  output logic [7:0][6:0]        bank_row,
  input  logic [7:0][63:0]       bank_data,

  input  logic                   slice_valid,
  output logic                   slice_pop,
  input  logic                   credits_ok,
  output logic [2:0]             credit_take,

  output logic [LANES-1:0]       issue_lane,
  output logic [LANES-1:0][63:0] issue_weights,
  output logic                   issue_group_last,
  output logic                   issue_row_last,
  output logic                   issue_error,
  output logic [LANES-1:0][7:0]  issue_scale,

  output logic                   row_done,
  output logic                   reads_idle,
  output logic                   gather_busy,
  output logic                   ev_issue
);

  localparam int SLOTS = 6;

  // --------------------------------------------------------------------------
  // Row masks
  // --------------------------------------------------------------------------
  logic [7:0][LANES-1:0] mask_queue;
  logic [7:0][LANES-1:0] mask_shifted;
  logic [3:0]            mask_count;
  logic [3:0]            mask_tail;
  logic [LANES-1:0]      head_mask;

  assign head_mask    = mask_queue[0];
  assign mask_shifted = {LANES'(0), mask_queue[7:1]};
  assign mask_tail    = mask_count - 4'(row_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_count <= 4'd0;
    end else begin
      mask_count <= mask_count + 4'(row_start) - 4'(row_done);
    end
  end

  // The mask queue changes only when a row starts or ends, or in reset, and
  // is clocked only then (32 flops).
  logic mask_clock;

  vqe_clock_gate u_mask_gate (
    .clk      (clk),
    .enable   (reset | row_start | row_done),
    .scan_en  (scan_en),
    .gated_clk(mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (reset) begin
      mask_queue <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (row_start && (mask_tail == 4'(entry))) begin
          mask_queue[entry] <= row_mask;
        end else if (row_done) begin
          mask_queue[entry] <= mask_shifted[entry];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbiter
  // --------------------------------------------------------------------------
  // A bank goes to the lane with the fewest codewords between pop and issue,
  // then to the lowest lane.
  logic [LANES-1:0][2:0] distance;
  logic [LANES-1:0][2:0] head_bank;
  logic [LANES-1:0][6:0] head_row;
  logic [LANES-1:0]      requesting;
  logic [7:0]            bank_request;
  logic [7:0][6:0]       granted_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_bank[lane]  = head_index[lane][2:0];
    assign head_row[lane]   = head_index[lane][9:3];
    assign requesting[lane] = head_valid[lane] & (distance[lane] != 3'(SLOTS));
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_pop[lane] = requesting[lane];
      for (int other = 0; other < LANES; other++) begin
        if ((other != lane) && requesting[other] && (head_bank[other] == head_bank[lane])
            && ((distance[other] < distance[lane])
                || ((distance[other] == distance[lane]) && (other < lane)))) begin
          head_pop[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    bank_request = '0;
    granted_row  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_request[bank] = bank_request[bank] | (requesting[lane] & (head_bank[lane] == 3'(bank)));
        granted_row[bank]  = granted_row[bank]
                           | ({7{head_pop[lane] & (head_bank[lane] == 3'(bank))}} & head_row[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_request;
    end
  end

  // A bank reads its row only in the cycle after a request for it, so the
  // row registers are clocked only in cycles with a request (56 flops).
  logic bank_row_clock;

  vqe_clock_gate u_bank_row_gate (
    .clk      (clk),
    .enable   (|bank_request),
    .scan_en  (scan_en),
    .gated_clk(bank_row_clock)
  );

  always_ff @(posedge bank_row_clock) begin
    bank_row <= granted_row;
  end

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------
  logic [LANES-1:0] slot_ready;
  logic [LANES-1:0] slot_group_last;
  logic [LANES-1:0] slot_row_last;
  logic [LANES-1:0] slot_error;
  logic [1:0]       group_wait;
  logic             lanes_ready;
  logic             scales_ready;
  logic             issue;

  assign lanes_ready      = (|head_mask) & (&(~head_mask | slot_ready));
  assign scales_ready     = &(~head_mask | scale_available);
  assign issue_group_last = |(head_mask & slot_group_last);
  assign issue_row_last   = |(head_mask & slot_row_last);
  assign issue_error      = |(head_mask & slot_error);

  // Group ends are held at least four cycles apart because the scale
  // accumulator shares one adder between the lanes.
  assign issue = lanes_ready & slice_valid
               & (~issue_group_last | (scales_ready & (group_wait == 2'd0)))
               & (~issue_row_last | credits_ok);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_wait <= 2'd0;
    end else if (issue & issue_group_last) begin
      group_wait <= 2'd3;
    end else if (group_wait != 2'd0) begin
      group_wait <= group_wait - 2'd1;
    end
  end

  logic [2:0] mask_size;

  always_comb begin
    mask_size = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      mask_size = mask_size + 3'(head_mask[lane]);
    end
  end

  assign credit_take = (issue & issue_row_last) ? mask_size : 3'd0;

  assign issue_lane  = {LANES{issue}} & head_mask;
  assign scale_pop   = {LANES{issue & issue_group_last}} & head_mask;
  assign issue_scale = scale_head;
  assign slice_pop   = issue;
  assign row_done    = issue & issue_row_last;
  assign ev_issue    = issue;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0] data_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Read pipeline
    logic       read_valid;
    logic [2:0] read_bank;
    logic [2:0] read_flags;
    logic       data_valid_q;
    logic [7:0] data_select;
    logic [2:0] data_flags;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid   <= 1'b0;
        data_valid_q <= 1'b0;
      end else begin
        read_valid   <= head_pop[lane];
        data_valid_q <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_bank   <= head_bank[lane];
      read_flags  <= {head_group_last[lane], head_row_last[lane], head_error[lane]};
      data_select <= 8'd1 << read_bank;
      data_flags  <= read_flags;
    end

    assign data_valid[lane] = data_valid_q;

    // Crossbar
    logic [63:0] crossbar;

    always_comb begin
      crossbar = '0;
      for (int bank = 0; bank < 8; bank++) begin
        crossbar = crossbar | ({64{data_select[bank]}} & bank_data[bank]);
      end
    end

    // Realignment slots
    // Codewords return in pop order, so the load pointer simply follows
    // the returns. Pointers are one-hot.
    logic [SLOTS-1:0]        load_ptr;
    logic [SLOTS-1:0]        issue_ptr;
    logic [SLOTS-1:0]        slot_valid;
    logic [SLOTS-1:0][2:0]   slot_flags;
    logic [SLOTS-1:0][63:0]  slot_data;
    logic [SLOTS-1:0]        slot_load;
    logic [SLOTS-1:0]        issue_ptr_next;
    logic [SLOTS-1:0]        slot_valid_next;
    logic [SLOTS-1:0][2:0]   slot_flags_next;
    logic [2:0]              flags_next;
    logic                    ready_q;
    logic [2:0]              flags_q;
    logic [63:0]             issue_data;

    assign slot_load = {SLOTS{data_valid_q}} & load_ptr;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        slot_clock;
      logic [63:0] slot_q;

      vqe_clock_gate u_gate (
        .clk      (clk),
        .enable   (slot_load[slot]),
        .scan_en  (scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_q <= crossbar;
      end

      assign slot_data[slot] = slot_q;
    end

    // The valid bit and flags of the slot at the issue pointer are kept in
    // their own flops, so the issue decision starts from flops directly.
    assign issue_ptr_next  = issue_lane[lane] ? {issue_ptr[SLOTS-2:0], issue_ptr[SLOTS-1]} : issue_ptr;
    assign slot_valid_next = (slot_valid | slot_load) & ~({SLOTS{issue_lane[lane]}} & issue_ptr);

    always_comb begin
      flags_next = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_flags_next[slot] = slot_load[slot] ? data_flags : slot_flags[slot];
        flags_next            = flags_next | ({3{issue_ptr_next[slot]}} & slot_flags_next[slot]);
      end
    end

    // The slot flags change only when a codeword returns, and are clocked
    // only then (18 flops).
    logic flags_clock;

    vqe_clock_gate u_flags_gate (
      .clk      (clk),
      .enable   (data_valid_q),
      .scan_en  (scan_en),
      .gated_clk(flags_clock)
    );

    always_ff @(posedge flags_clock) begin
      slot_flags <= slot_flags_next;
    end

    always_ff @(posedge clk) begin
      flags_q <= flags_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load_ptr       <= SLOTS'(1);
        issue_ptr      <= SLOTS'(1);
        slot_valid     <= '0;
        ready_q        <= 1'b0;
        distance[lane] <= 3'd0;
      end else begin
        if (data_valid_q) begin
          load_ptr <= {load_ptr[SLOTS-2:0], load_ptr[SLOTS-1]};
        end
        issue_ptr      <= issue_ptr_next;
        slot_valid     <= slot_valid_next;
        ready_q        <= |(slot_valid_next & issue_ptr_next);
        distance[lane] <= distance[lane] + 3'(head_pop[lane]) - 3'(issue_lane[lane]);
      end
    end

    always_comb begin
      issue_data = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        issue_data = issue_data | ({64{issue_ptr[slot]}} & slot_data[slot]);
      end
    end

    assign slot_ready[lane]      = ready_q;
    assign slot_group_last[lane] = flags_q[2];
    assign slot_row_last[lane]   = flags_q[1];
    assign slot_error[lane]      = flags_q[0];
    assign issue_weights[lane]   = issue_data;
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  // A codebook load waits only for reads. A row keeps the block busy until
  // its last codeword issues, realignment slots included.
  assign reads_idle  = ~|head_valid & ~|bank_read & ~|data_valid;
  assign gather_busy = mask_count != 4'd0;

endmodule
