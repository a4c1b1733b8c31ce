// ============================================================================
// vqe_actbuf.sv
// Activation buffers with row-ordered slice prefetch
// ============================================================================

module vqe_actbuf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         row_start,
  input  logic         row_act_sel,
  input  logic         act_request,
  input  logic         act_request_sel,
  input  logic         act_request_first,
  input  logic         act_request_last,

  output logic         slice_valid,
  input  logic         slice_pop,
  output logic [63:0]  slice_west,
  output logic [63:0]  slice_east,
  output logic [1:0]   act_rows_pending,

  input  logic         load_write,
  input  logic [1:0]   load_target,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   load_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] load_data
);

  localparam int ROWS  = 8;
  localparam int WORDS = 3;

  // --------------------------------------------------------------------------
  // Row table
  // --------------------------------------------------------------------------
  // Requests are kept as one entry per row (buffer, beats so far, last seen)
  // rather than one per beat. The index unit can accept many more beats than
  // are issued when rows use different lanes, while rows in flight never
  // exceed eight.
  logic [2:0]            receive_index_q;
  logic [9:0]            receive_count_q;
  logic [ROWS-1:0]       row_sel_q;
  logic [ROWS-1:0][9:0]  row_length_q;
  logic [ROWS-1:0]       row_complete_q;
  logic [3:0]            rows_q;

  logic [2:0]            request_index;
  logic [9:0]            request_count;

  assign request_index = act_request_first ? receive_index_q + 3'd1 : receive_index_q;
  assign request_count = act_request_first ? 10'd1 : receive_count_q + 10'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_index_q <= '1;
    end else if (act_request) begin
      receive_index_q <= request_index;
    end
  end

  always_ff @(posedge clk) begin
    if (act_request) begin
      receive_count_q <= request_count;
    end
  end

  // The row table is clocked only in cycles with a request, through two
  // gates of four rows (48 flops) each, so that it stops in idle.
  for (genvar half = 0; half < 2; half++) begin : g_row_half
    logic row_clock;

    vqe_clock_gate u_gate (
      .clk      (clk),
      .enable   (act_request),
      .scan_en  (scan_en),
      .gated_clk(row_clock)
    );

    logic [3:0]      sel_q;
    logic [3:0][9:0] length_q;
    logic [3:0]      complete_q;

    for (genvar r = 0; r < 4; r++) begin : g_row
      always_ff @(posedge row_clock) begin
        if (act_request & (request_index == 3'(4 * half + r))) begin
          sel_q[r]      <= act_request_sel;
          length_q[r]   <= request_count;
          complete_q[r] <= act_request_last;
        end
      end
    end

    assign row_sel_q[4*half +: 4]      = sel_q;
    assign row_length_q[4*half +: 4]   = length_q;
    assign row_complete_q[4*half +: 4] = complete_q;
  end

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------
  logic [2:0] head_index_q;
  logic [9:0] read_beat_q;
  logic [1:0] reserved_q;

  logic       head_sel;
  logic       head_complete;
  logic [9:0] beats_left;
  logic       read_go;
  logic       read_pair;
  logic       read_final;
  logic       word_pop;

  assign head_sel      = row_sel_q[head_index_q];
  assign head_complete = row_complete_q[head_index_q];
  assign beats_left    = row_length_q[head_index_q] - read_beat_q;

  // One read serves an even beat and the odd beat after it when both have
  // been requested.
  assign read_go    = (rows_q != 4'd0) & (beats_left != 10'd0) & (reserved_q != 2'(WORDS));
  assign read_pair  = ~read_beat_q[0] & (beats_left > 10'd1);
  assign read_final = head_complete & (beats_left == (read_pair ? 10'd2 : 10'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_index_q <= '0;
      read_beat_q  <= '0;
      rows_q       <= '0;
      reserved_q   <= '0;
    end else begin
      if (read_go) begin
        head_index_q <= head_index_q + 3'(read_final);
        read_beat_q  <= read_final ? 10'd0 : read_beat_q + (read_pair ? 10'd2 : 10'd1);
      end
      rows_q     <= rows_q + 4'(act_request & act_request_first) - 4'(read_go & read_final);
      reserved_q <= reserved_q + 2'(read_go) - 2'(word_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Rows pending per buffer
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic [3:0] pending_q;
    logic       row_opened;
    logic       row_read;

    assign row_opened = row_start & (row_act_sel == 1'(b));
    assign row_read   = read_go & read_final & (head_sel == 1'(b));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_q <= '0;
      end else begin
        pending_q <= pending_q + 4'(row_opened) - 4'(row_read);
      end
    end

    assign act_rows_pending[b] = pending_q != 4'd0;
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------
  // Loads and prefetch reads of one buffer never meet, because a load starts
  // only when no row of that buffer is waiting for reads, and a row started
  // after the last load beat reaches the SRAM a cycle later.
  logic [1:0]        buffer_write;
  logic [1:0][127:0] buffer_data;

  assign buffer_write = {load_write & load_target[1], load_write & (load_target == 2'b01)};

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic buffer_read;

    assign buffer_read = read_go & (head_sel == 1'(b));

    vqe_sram_256x128 u_buffer (
      .clk       (clk),
      .enable    (buffer_write[b] | buffer_read),
      .write     (buffer_write[b]),
      .address   (buffer_write[b] ? load_address[7:0] : read_beat_q[8:1]),
      .write_data(load_data),
      .read_data (buffer_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------
  logic       flight_q;
  logic       flight_sel_q;
  logic       flight_low_q;
  logic       flight_two_q;

  logic [1:0] word_write_q;
  logic [1:0] word_read_q;
  logic [1:0] words_q;

  logic [127:0] read_word;

  logic [WORDS-1:0][127:0] word_data;
  logic [WORDS-1:0]        word_low;
  logic [WORDS-1:0]        word_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_q <= 1'b0;
    end else begin
      flight_q <= read_go;
    end
  end

  assign read_word = buffer_data[flight_sel_q];

  always_ff @(posedge clk) begin
    if (read_go) begin
      flight_sel_q <= head_sel;
      flight_low_q <= ~read_beat_q[0];
      flight_two_q <= read_pair;
    end
  end

  // A word read for a single odd beat captures only its high half, and a
  // final even beat only its low half.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic         capture;
    logic         low_gclk;
    logic         high_gclk;
    logic [63:0]  low_q;
    logic [63:0]  high_q;
    logic         first_low_q;
    logic         two_q;

    assign capture = flight_q & (word_write_q == 2'(w));

    vqe_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (capture & flight_low_q),
      .scan_en  (scan_en),
      .gated_clk(low_gclk)
    );

    vqe_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (capture & (~flight_low_q | flight_two_q)),
      .scan_en  (scan_en),
      .gated_clk(high_gclk)
    );

    always_ff @(posedge low_gclk) begin
      low_q <= read_word[63:0];
    end

    always_ff @(posedge high_gclk) begin
      high_q <= read_word[127:64];
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        first_low_q <= flight_low_q;
        two_q       <= flight_two_q;
      end
    end

    assign word_data[w] = {high_q, low_q};
    assign word_low[w]  = first_low_q;
    assign word_two[w]  = two_q;
  end

  // --------------------------------------------------------------------------
  // Head slice
  // --------------------------------------------------------------------------
  logic         second_q;
  logic         slice_valid_q;
  logic         slice_load;
  logic         use_high;
  logic [127:0] head_word;
  logic [63:0]  next_slice;
  logic         west_gclk;
  logic         east_gclk;

  assign head_word  = word_data[word_read_q];
  assign use_high   = ~word_low[word_read_q] | second_q;
  assign next_slice = use_high ? head_word[127:64] : head_word[63:0];
  assign slice_load = (~slice_valid_q | slice_pop) & (words_q != 2'd0);
  assign word_pop   = slice_load & (~word_two[word_read_q] | second_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_write_q  <= '0;
      word_read_q   <= '0;
      words_q       <= '0;
      second_q      <= 1'b0;
      slice_valid_q <= 1'b0;
    end else begin
      if (flight_q) begin
        word_write_q <= (word_write_q == 2'(WORDS - 1)) ? 2'd0 : word_write_q + 2'd1;
      end
      if (word_pop) begin
        word_read_q <= (word_read_q == 2'(WORDS - 1)) ? 2'd0 : word_read_q + 2'd1;
      end
      words_q <= words_q + 2'(flight_q) - 2'(word_pop);
      if (slice_load) begin
        second_q <= ~word_pop;
      end
      slice_valid_q <= slice_load | (slice_valid_q & ~slice_pop);
    end
  end

  // Two copies of the head slice, one for each side of the lane array. Each
  // copy has its own gate, which also keeps synthesis from merging them.
  vqe_clock_gate u_west_gate (
    .clk      (clk),
    .enable   (slice_load),
    .scan_en  (scan_en),
    .gated_clk(west_gclk)
  );

  vqe_clock_gate u_east_gate (
    .clk      (clk),
    .enable   (slice_load),
    .scan_en  (scan_en),
    .gated_clk(east_gclk)
  );

  always_ff @(posedge west_gclk) begin
    slice_west <= next_slice;
  end

  always_ff @(posedge east_gclk) begin
    slice_east <= next_slice;
  end

  assign slice_valid = slice_valid_q;

endmodule
