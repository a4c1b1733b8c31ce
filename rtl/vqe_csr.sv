// ============================================================================
// vqe_csr.sv
// AXI4-Lite register file and event counters
// ============================================================================

module vqe_csr #(
  parameter int LANES = 4
) (
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [7:0]  cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [7:0]  cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic [3:0]  lane_enable,
  output logic [1:0]  load_select,

  input  logic        ev_beat,
  input  logic        ev_issue,
  input  logic        ev_row_done,
  input  logic        ev_row_error,
  input  logic        ev_load_done,
  input  logic        ev_load_error,
  input  logic        busy,
  input  logic [2:0]  load_open
);

  localparam logic [31:0] BLOCK_ID  = 32'h5651_4501;
  localparam logic [3:0]  LANE_MASK = 4'((1 << LANES) - 1);
  localparam int          COUNTERS  = 6;

  // Mapped addresses
  function automatic logic mapped(input logic [7:0] address);
    return (address[1:0] == 2'b00) & (address[7:2] <= 6'd8);
  endfunction

  // --------------------------------------------------------------------------
  // Event counters (clk_core)
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter_value;


  assign counter_event = {busy, ev_load_done, ev_row_error | ev_load_error, ev_row_done, ev_issue, ev_beat};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        gclk;
    logic [31:0] count_q;
    logic [31:0] count_next;

    // ERROR_COUNT can take two events at once. Both sums are formed ahead so
    // that the late event only selects one of them.
    if (c == 3) begin : g_double
      assign count_next = (ev_row_error & ev_load_error) ? {count_q[31:1] + 31'd1, count_q[0]}
                                                         : count_q + 32'd1;
    end else begin : g_single
      assign count_next = count_q + 32'd1;
    end

    vqe_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (counter_event[c] | core_reset),
      .scan_en  (scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_reset) begin
        count_q <= '0;
      end else begin
        count_q <= count_next;
      end
    end

    assign counter_value[c] = count_q;
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  logic             awready_q;
  logic             wready_q;
  logic             bvalid_q;
  logic             address_held_q;
  logic             data_held_q;
  logic [7:0]       write_address_q;
  logic [3:0]       write_lanes_q;
  logic [1:0]       write_select_q;
  logic             write_strobe_q;
  logic             write_error_q;

  logic             address_take;
  logic             data_take;
  logic             write_go;
  logic             control_write;
  logic             address_held_next;
  logic             data_held_next;

  assign address_take = cfg_awvalid & cfg_awready;
  assign data_take    = cfg_wvalid & cfg_wready;

  // A write waits for the previous response to be taken.
  assign write_go          = address_held_q & data_held_q & ~bvalid_q;
  assign address_held_next = address_take | (address_held_q & ~write_go);
  assign data_held_next    = data_take | (data_held_q & ~write_go);
  assign control_write     = write_go & (write_address_q == 8'h00) & write_strobe_q;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      awready_q      <= 1'b1;
      wready_q       <= 1'b1;
      bvalid_q       <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
    end else begin
      awready_q      <= ~address_held_next;
      wready_q       <= ~data_held_next;
      bvalid_q       <= write_go | (bvalid_q & ~cfg_bready);
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (address_take) begin
      write_address_q <= cfg_awaddr;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (data_take) begin
      write_lanes_q  <= cfg_wdata[3:0];
      write_select_q <= cfg_wdata[5:4];
      write_strobe_q <= cfg_wstrb[0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_go) begin
      write_error_q <= ~mapped(write_address_q);
    end
  end

  assign cfg_awready = awready_q & ~cfg_reset;
  assign cfg_wready  = wready_q & ~cfg_reset;
  assign cfg_bvalid  = bvalid_q & ~cfg_reset;
  assign cfg_bresp   = {write_error_q, 1'b0};

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------
  logic [3:0] lane_enable_q;
  logic [1:0] load_select_q;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      lane_enable_q <= LANE_MASK;
      load_select_q <= 2'b00;
    end else if (control_write) begin
      lane_enable_q <= write_lanes_q & LANE_MASK;
      load_select_q <= write_select_q;
    end
  end

  // The core sees the reset values from the cycle in which the domain
  // enters reset, one clk_cfg edge before the registers take them.
  assign lane_enable = cfg_reset ? LANE_MASK : lane_enable_q;
  assign load_select = cfg_reset ? 2'b00 : load_select_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        arready_q;
  logic        rvalid_q;
  logic        read_error_q;
  logic [31:0] rdata_q;
  logic        read_gclk;

  logic        read_take;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign read_take   = cfg_arvalid & cfg_arready;
  assign rvalid_next = read_take | (rvalid_q & ~cfg_rready);

  // Counters are sampled straight from clk_core, whose edges align with
  // clk_cfg, so the path is timed as synchronous.
  always_comb begin
    case (cfg_araddr)
      8'h00:   read_value = {26'b0, load_select_q, lane_enable};
      8'h04:   read_value = {28'b0, load_open, busy};
      8'h08:   read_value = counter_value[0];
      8'h0C:   read_value = counter_value[1];
      8'h10:   read_value = counter_value[2];
      8'h14:   read_value = counter_value[3];
      8'h18:   read_value = counter_value[4];
      8'h1C:   read_value = counter_value[5];
      8'h20:   read_value = BLOCK_ID;
      default: read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q  <= rvalid_next;
    end
  end

  vqe_clock_gate u_read_gate (
    .clk      (clk_cfg),
    .enable   (read_take),
    .scan_en  (scan_en),
    .gated_clk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rdata_q      <= read_value;
    read_error_q <= ~mapped(cfg_araddr);
  end

  assign cfg_arready = arready_q & ~cfg_reset;
  assign cfg_rvalid  = rvalid_q & ~cfg_reset;
  assign cfg_rdata   = rdata_q;
  assign cfg_rresp   = {read_error_q, 1'b0};

endmodule
