// ============================================================================
// vqe_codebook.sv
// Eight codebook banks with load write path
// ============================================================================

module vqe_codebook (
  input  logic             clk,
  input  logic [7:0]       bank_read,
  input  logic [7:0][6:0]  bank_row,
  input  logic             load_write,
  input  logic [1:0]       load_target,
  input  logic [8:0]       load_address,
  input  logic [127:0]     load_data,
  output logic [7:0][63:0] bank_data
);

  // Load beat k carries codewords 2k and 2k+1, which sit in banks
  // 2*(k%4) and 2*(k%4)+1 at row k/4. Loads and gather reads never overlap.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write;

    assign write = load_write & (load_target == 2'b00) & (load_address[1:0] == 2'(bank / 2));

    vqe_sram_128x64 u_bank (
      .clk       (clk),
      .enable    (write | bank_read[bank]),
      .write     (write),
      .address   (write ? load_address[8:2] : bank_row[bank]),
      .write_data(load_data[64*(bank%2) +: 64]),
      .read_data (bank_data[bank])
    );
  end

endmodule
