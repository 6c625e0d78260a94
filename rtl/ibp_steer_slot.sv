module ibp_steer_slot (
  input  logic [367:0] source,
  input  logic         valid,
  input  logic [4:0]   start_byte,
  input  logic [5:0]   end_byte,
  output logic [123:0] slot
);

  logic [5:0]   distance;
  logic [3:0]   length;
  logic [119:0] window;

  // length, held at 15 when a wrong prediction spreads two starts further apart
  assign distance = end_byte - {1'b0, start_byte};

  always_comb begin
    if (!valid) begin
      length = 4'd0;
    end else if (distance[5:4] != 2'b00) begin
      length = 4'd15;
    end else begin
      length = distance[3:0];
    end
  end

  // byte select
  assign window = source[{1'b0, start_byte, 3'b000} +: 120];

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      slot[8*j +: 8] = (4'(j) < length) ? window[8*j +: 8] : 8'h00;
    end
    slot[123:120] = length;
  end

endmodule
