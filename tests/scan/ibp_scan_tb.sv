`timescale 1ns/10ps

module ibp_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_PATTERN = 4096;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int    length [CHAINS];
  bit    inverted [CHAINS];
  string clock_name [CHAINS];
  string note [CHAINS];
  int    unchained;
  int    shared;

  bit pattern [CHAINS][MAX_PATTERN];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];

  ibp dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .fetch_valid    (1'b0),
    .fetch_ready    (),
    .fetch_data     ('0),
    .fetch_addr     ('0),
    .fetch_hist     ('0),
    .fetch_start    (1'b0),
    .fetch_flush    (1'b0),
    .redirect_valid (),
    .redirect_addr  (),
    .dec_valid      (),
    .dec_ready      (1'b0),
    .dec_slot_valid (),
    .dec_slot       (),
    .dec_addr       (),
    .dec_tag        (),
    .dec_kill       (),
    .dec_kill_tag   (),
    .fill_in_valid  (1'b0),
    .fill_in_data   ('0),
    .fill_in_ctrl   ('0),
    .fill_out_valid (),
    .fill_out_data  (),
    .fill_out_ctrl  (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 10 ns in shift mode
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    int longest;
    int bits;
    int cycles;
    int state;
    bit pass;
    logic expected;

    `include "chains.svh"

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    bits = longest + 32;
    cycles = longest + bits;
    if (bits > MAX_PATTERN) begin
      $display("chain longer than the bench allows (%0d)", longest);
      $display("SCAN FAIL");
      $finish;
    end

    // a different pseudo-random pattern per chain, so that a crossed chain shows
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5678 + 32'h9e37_79b9 * (c + 1);
      for (int i = 0; i < bits; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >>> 17 & 32'h0000_7fff);
        state = state ^ (state << 5);
        pattern[c][i] = state[0];
      end
      mismatches[c] = 0;
      unknown[c] = 0;
      first_error[c] = -1;
    end

    // scan_in changes and scan_out is sampled at the falling edges, half a cycle from the shifting edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
            if (first_error[c] < 0) first_error[c] = cycle;
          end else if (cycle - length[c] < bits) begin
            expected = pattern[c][cycle - length[c]] ^ inverted[c];
            if (scan_out[c] !== expected) begin
              mismatches[c]++;
              if (first_error[c] < 0) first_error[c] = cycle;
            end
          end
        end
        scan_in[c] = cycle < bits ? pattern[c][cycle] : 1'b0;
      end
    end

    pass = unchained == 0 && shared == 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      string detail;
      ok = mismatches[c] == 0 && unknown[c] == 0 && note[c] == "" && length[c] > 0;
      pass &= ok;
      detail = "";
      if (first_error[c] >= 0)
        detail = $sformatf("  first error at cycle %0d", first_error[c]);
      $display("chain %2d  %-4s  length %4d  %s  mismatches %0d  unknown %0d%s%s  %s", c, clock_name[c], length[c],
               inverted[c] ? "inverted" : "true    ", mismatches[c], unknown[c], detail, note[c], ok ? "PASS" : "FAIL");
    end
    if (unchained)
      $display("unchained scan flip-flops: %0d", unchained);
    if (shared)
      $display("scan flip-flops on more than one chain: %0d", shared);
    $display("pattern %0d bits, %0d cycles", bits, cycles);
    if (pass)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
