module ibp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_meta;
  logic sync_out;

  // both edges of the reset are sampled, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    sync_meta <= rst_in_n;
    sync_out  <= sync_meta;
  end

  assign rst_out_n = scan_mode ? rst_in_n : sync_out;

endmodule
