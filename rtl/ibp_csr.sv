module ibp_csr (
  input  logic        clk,
  input  logic        rst_n,

  // handshake from the pclk side
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // control and status
  output logic        predict_enable,
  output logic        train_enable,
  output logic        clear_request,
  input  logic        sweep_busy,

  // events
  input  logic        ev_accept,
  input  logic        ev_used,
  input  logic        ev_mismatch,
  input  logic        ev_redirect,
  input  logic        ev_flush,
  input  logic [1:0]  ev_update,
  input  logic [1:0]  ev_drop,
  input  logic [2:0]  instr_count
);

  localparam int COUNTERS = 8;

  logic        req_seen;
  logic        fresh;
  logic        ack_q;
  logic        access;
  logic        stale;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        error;
  logic        ctrl_write;
  logic        zero_counters;
  logic        predict_q;
  logic        train_q;
  logic        clear_q;
  logic [31:0] counter [COUNTERS];
  logic [2:0]  counter_step [COUNTERS];

  ibp_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // handshake
  // a request that is already high when the reset ends may have begun before it, so it is
  // answered with an error and no access, which also releases a pclk side that missed a short reset
  assign access = req_seen && !ack_q && !fresh;
  assign stale  = req_seen && !ack_q && fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      // an answer the pclk side may already be taking is held through the reset, so its data cannot change under it
      if (!req_seen)
        ack_q <= 1'b0;
    end else begin
      if (!req_seen)
        fresh <= 1'b0;
      if (access || stale)
        ack_q <= 1'b1;
      else if (!req_seen)
        ack_q <= 1'b0;
    end
  end

  // register read and decode
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    unique case (req_addr)
      12'h000: begin
        read_value = {30'b0, train_q, predict_q};
        writable   = 1'b1;
      end
      12'h004: read_value = {31'b0, sweep_busy};
      12'h010: read_value = counter[0];
      12'h014: read_value = counter[1];
      12'h018: read_value = counter[2];
      12'h01C: read_value = counter[3];
      12'h020: read_value = counter[4];
      12'h024: read_value = counter[5];
      12'h028: read_value = counter[6];
      12'h02C: read_value = counter[7];
      default: mapped = 1'b0;
    endcase
  end

  assign error = !mapped || (req_write && !writable);

  always_ff @(posedge clk) begin
    if (rst_n && (access || stale)) begin
      ack_rdata <= read_value;
      ack_error <= error || stale;
    end
  end

  assign ack = ack_q;

  // control register
  assign ctrl_write    = access && req_write && req_addr == 12'h000;
  assign zero_counters = ctrl_write && req_wdata[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_q <= 1'b1;
      train_q   <= 1'b1;
      clear_q   <= 1'b0;
    end else begin
      if (ctrl_write) begin
        predict_q <= req_wdata[0];
        train_q   <= req_wdata[1];
      end
      clear_q <= ctrl_write && req_wdata[2];
    end
  end

  assign predict_enable = predict_q;
  assign train_enable   = train_q;
  assign clear_request  = clear_q;

  // event counters
  assign counter_step[0] = {2'b0, ev_accept};
  assign counter_step[1] = {2'b0, ev_used};
  assign counter_step[2] = {2'b0, ev_mismatch};
  assign counter_step[3] = {2'b0, ev_redirect};
  assign counter_step[4] = {2'b0, ev_flush};
  assign counter_step[5] = {1'b0, ev_update};
  assign counter_step[6] = {1'b0, ev_drop};
  assign counter_step[7] = instr_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || zero_counters)
        counter[i] <= '0;
      else
        counter[i] <= counter[i] + 32'(counter_step[i]);
    end
  end

endmodule
