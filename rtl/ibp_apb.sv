module ibp_apb (
  input  logic        pclk,
  input  logic        presetn_sync_n,
  input  logic        core_rst_sync_n,

  // APB completer
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake to the clk side
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        req_q;
  logic [1:0]  age;
  logic        settled;
  logic        reject;
  logic        start;
  logic        abort;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  ibp_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // the synchronised acknowledge and clk reset lag by two edges, so they describe the
  // request only from the third edge after it changed
  assign settled = age[1];

  assign reject = state == IDLE && psel && !pready_q && !core_rst_sync_n;
  assign start  = state == IDLE && psel && !pready_q && core_rst_sync_n && !ack_seen;

  // an earlier clk reset may have ended before the request reached the clk side, which
  // then serves it, so its answer is awaited instead of an abort
  assign abort  = state == REQUEST && settled && !core_rst_sync_n;

  always_ff @(posedge pclk) begin
    if (!presetn_sync_n) begin
      state     <= RETURN;
      req_q     <= 1'b0;
      age       <= '0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      if (!settled)
        age <= age + 2'd1;
      unique case (state)
        IDLE: begin
          if (reject) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (start) begin
            req_q <= 1'b1;
            age   <= '0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (abort) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            req_q     <= 1'b0;
            age       <= '0;
            state     <= RETURN;
          end else if (ack_seen) begin
            pready_q  <= 1'b1;
            pslverr_q <= ack_error;
            prdata_q  <= (req_write || ack_error) ? '0 : ack_rdata;
            req_q     <= 1'b0;
            age       <= '0;
            state     <= RETURN;
          end
        end
        RETURN: begin
          if (settled && !ack_seen)
            state <= IDLE;
        end
      endcase
    end
  end

  // request payload, held while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // the request leaves from its own flop, because it crosses into clk
  assign req = req_q;

  // the answer registers take the reset one edge after the synchronised reset falls, so the outputs are gated by it
  // too, and no transfer completes at the edge where the reset takes hold
  assign prdata  = presetn_sync_n ? prdata_q : '0;
  assign pready  = pready_q && presetn_sync_n;
  assign pslverr = pslverr_q && presetn_sync_n;

endmodule
