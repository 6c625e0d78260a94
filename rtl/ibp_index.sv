module ibp_index (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fetch_valid,
  output logic                 fetch_ready,
  input  logic [255:0]         fetch_data,
  input  logic [47:0]          fetch_addr,
  input  logic [63:0]          fetch_hist,
  input  logic                 fetch_start,
  input  logic                 fetch_flush,

  input  logic [3:0]           buffer_used,
  input  logic                 sweep_busy,
  input  logic                 kill,
  input  logic [3:0]           kill_tag,
  output logic                 flush_all,

  output logic                 s0_valid,
  output logic [3:0]           s0_tag,
  output logic [255:0]         s0_data,
  output logic [47:0]          s0_addr,
  output logic                 s0_start,
  output logic [4:0]           s0_entry,

  output logic                 base_read_valid,
  output logic [8:0]           base_read_index,
  output logic                 tagged_read_valid,
  output logic [9:0]           tagged_read_index,
  output logic [11:0]          tagged_read_tag,

  input  logic [6:0]           pending_valid,
  input  logic [6:0]           pending_tagged,
  input  logic [69:0]          pending_index,
  output logic                 lookup_pending,

  output logic                 ev_accept
);

  logic        fetch_ready_q;
  logic        flush_q;
  logic        force_start;
  logic [3:0]  tag_count;
  logic [63:0] s0_hist;
  logic        accept;

  assign accept = fetch_valid && fetch_ready_q && !fetch_flush;

  // port registers
  always_ff @(posedge clk) begin
    s0_data <= fetch_data;
    s0_addr <= fetch_addr;
    s0_hist <= fetch_hist;
    s0_start <= fetch_start || force_start;
    s0_tag <= tag_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      ev_accept <= 1'b0;
    end else begin
      s0_valid <= accept && !kill && !flush_q;
      ev_accept <= accept;
    end
  end

  assign s0_entry = s0_addr[4:0];

  // tag counter and start forcing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
      force_start <= 1'b1;
    end else begin
      // a flush at the kill edge cancels the kill, so tags run on
      if (kill && !fetch_flush) begin
        tag_count <= kill_tag;
      end else if (accept) begin
        tag_count <= tag_count + 4'd1;
      end

      if (kill || flush_q || fetch_flush) begin
        force_start <= 1'b1;
      end else if (accept) begin
        force_start <= 1'b0;
      end
    end
  end

  // flush and fetch credit
  logic [4:0] credit_used;

  assign credit_used = 5'(buffer_used) + 5'(s0_valid) + 5'(fetch_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      fetch_ready_q <= 1'b0;
    end else begin
      flush_q <= fetch_flush;
      fetch_ready_q <= !kill && !fetch_flush && !flush_q && !sweep_busy && credit_used <= 5'd7;
    end
  end

  assign flush_all = flush_q;
  assign fetch_ready = fetch_ready_q;

  // history folding
  logic [9:0]  fold10;
  logic [11:0] fold12;

  always_comb begin
    fold10 = {6'd0, s0_hist[63:60]};
    for (int i = 0; i < 6; i++) begin
      fold10 = fold10 ^ s0_hist[10*i +: 10];
    end

    fold12 = {8'd0, s0_hist[63:60]};
    for (int i = 0; i < 5; i++) begin
      fold12 = fold12 ^ s0_hist[12*i +: 12];
    end
  end

  // table lookup
  assign base_read_valid = s0_valid;
  assign base_read_index = s0_addr[13:5];
  assign tagged_read_valid = s0_valid;
  assign tagged_read_index = s0_addr[14:5] ^ s0_addr[24:15] ^ fold10;
  assign tagged_read_tag = s0_addr[26:15] ^ {fold12[10:0], fold12[11]};

  // pending write search
  logic [6:0] pending_match;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (pending_tagged[i]) begin
        pending_match[i] = pending_valid[i] && pending_index[10*i +: 10] == tagged_read_index;
      end else begin
        pending_match[i] = pending_valid[i] && pending_index[10*i +: 9] == base_read_index;
      end
    end
  end

  assign lookup_pending = |pending_match;

endmodule
