module ibp_base_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [8:0]  read_index,
  output logic [63:0] read_word,
  input  logic        write_valid,
  input  logic        write_all,
  input  logic [8:0]  write_index,
  input  logic [63:0] write_word,
  input  logic [63:0] write_mask
);

  localparam int BANKS = 4;

  logic [63:0] bank_data [BANKS];
  logic [1:0]  read_bank;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ibp_sram_2p u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_valid && read_index[8:7] == 2'(b)),
      .read_addr    (read_index[6:0]),
      .read_data    (bank_data[b]),
      .write_enable (write_valid && (write_all || write_index[8:7] == 2'(b))),
      .write_addr   (write_index[6:0]),
      .write_data   (write_word),
      .write_mask   (write_mask)
    );
  end

  // bank select in stage 1
  always_ff @(posedge clk) begin
    read_bank <= read_index[8:7];
  end

  assign read_word = bank_data[read_bank];

endmodule
