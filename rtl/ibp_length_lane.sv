module ibp_length_lane (
  input  logic       all_prefix,
  input  logic [3:0] prefix_count,
  input  logic       operand_size,
  input  logic       address_size,
  input  logic       rex_w,
  input  logic [3:0] body_length,
  input  logic [1:0] body_kind,
  output logic [3:0] length
);

  localparam logic [1:0] KIND_IZ = 2'd1;
  localparam logic [1:0] KIND_IV = 2'd2;
  localparam logic [1:0] KIND_MOFFS = 2'd3;

  logic       narrow;
  logic [4:0] immediate_adjust;
  logic [4:0] total;

  // immediate size from the prefixes
  assign narrow = operand_size & ~rex_w;

  always_comb begin
    immediate_adjust = 5'd0;
    if (body_kind == KIND_IZ && narrow) begin
      immediate_adjust = -5'd2;
    end
    if (body_kind == KIND_IV && rex_w) begin
      immediate_adjust = 5'd4;
    end
    if (body_kind == KIND_IV && narrow) begin
      immediate_adjust = -5'd2;
    end
    if (body_kind == KIND_MOFFS && address_size) begin
      immediate_adjust = -5'd4;
    end
  end

  // an adjusted body is at least 3 bytes long, so the sum never wraps
  assign total = 5'(prefix_count) + 5'(body_length) + immediate_adjust;

  assign length = (all_prefix || total > 5'd15) ? 4'd15 : total[3:0];

endmodule
