module ibp_fill_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  input  logic [7:0]   in_ctrl,
  output logic         out_valid,
  output logic [575:0] out_data,
  output logic [7:0]   out_ctrl
);

  logic         stage1_valid;
  logic [575:0] stage1_data;
  logic [7:0]   stage1_ctrl;
  logic         stage1_clk;
  logic         stage2_valid;
  logic [575:0] stage2_data;
  logic [7:0]   stage2_ctrl;
  logic         stage2_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // stage 1 payload, north edge
  ibp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
    stage1_ctrl <= in_ctrl;
  end

  // stage 2 payload, south edge
  ibp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
    stage2_ctrl <= stage1_ctrl;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;
  assign out_ctrl  = stage2_ctrl;

endmodule
