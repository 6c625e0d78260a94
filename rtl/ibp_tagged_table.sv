module ibp_tagged_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [9:0]  read_index,
  input  logic [11:0] read_tag,
  output logic [63:0] read_word,
  output logic        read_hit,
  input  logic        write_valid,
  input  logic        write_all,
  input  logic [9:0]  write_index,
  input  logic [63:0] write_word,
  input  logic [63:0] write_mask
);

  localparam int BANKS = 8;

  logic [63:0] bank_data [BANKS];
  logic [2:0]  read_bank;
  logic [11:0] read_tag_q;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ibp_sram_2p u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_valid && read_index[9:7] == 3'(b)),
      .read_addr    (read_index[6:0]),
      .read_data    (bank_data[b]),
      .write_enable (write_valid && (write_all || write_index[9:7] == 3'(b))),
      .write_addr   (write_index[6:0]),
      .write_data   (write_word),
      .write_mask   (write_mask)
    );
  end

  // bank select and tag compare in stage 1
  always_ff @(posedge clk) begin
    read_bank  <= read_index[9:7];
    read_tag_q <= read_tag;
  end

  assign read_word = bank_data[read_bank];
  assign read_hit  = read_word[47:36] == read_tag_q;

endmodule
