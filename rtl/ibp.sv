module ibp #(
  parameter int LANES = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,

  // west: fetch
  input  logic           fetch_valid,
  output logic           fetch_ready,
  input  logic [255:0]   fetch_data,
  input  logic [47:0]    fetch_addr,
  input  logic [63:0]    fetch_hist,
  input  logic           fetch_start,
  input  logic           fetch_flush,

  // west: redirect
  output logic           redirect_valid,
  output logic [47:0]    redirect_addr,

  // east: decode
  output logic           dec_valid,
  input  logic           dec_ready,
  output logic [3:0]     dec_slot_valid,
  output logic [495:0]   dec_slot,
  output logic [47:0]    dec_addr,
  output logic [3:0]     dec_tag,
  output logic           dec_kill,
  output logic [3:0]     dec_kill_tag,

  // north and south: fill pass-through
  input  logic           fill_in_valid,
  input  logic [575:0]   fill_in_data,
  input  logic [7:0]     fill_in_ctrl,
  output logic           fill_out_valid,
  output logic [575:0]   fill_out_data,
  output logic [7:0]     fill_out_ctrl,

  // south: APB
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // south: scan
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

endmodule
