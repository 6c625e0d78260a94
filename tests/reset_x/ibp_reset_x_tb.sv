`timescale 1ns/1ps

module ibp_reset_x_tb;

  logic           clk = 0;
  logic           pclk = 0;
  logic           rst_n = 0;
  logic           presetn = 0;
  logic           fetch_valid = 'x;
  logic           fetch_ready;
  logic [255:0]   fetch_data = 'x;
  logic [47:0]    fetch_addr = 'x;
  logic [63:0]    fetch_hist = 'x;
  logic           fetch_start = 'x;
  logic           fetch_flush = 'x;
  logic           redirect_valid;
  logic [47:0]    redirect_addr;
  logic           dec_valid;
  logic           dec_ready = 'x;
  logic [3:0]     dec_slot_valid;
  logic [495:0]   dec_slot;
  logic [47:0]    dec_addr;
  logic [3:0]     dec_tag;
  logic           dec_kill;
  logic [3:0]     dec_kill_tag;
  logic           fill_in_valid = 'x;
  logic [575:0]   fill_in_data = 'x;
  logic [7:0]     fill_in_ctrl = 'x;
  logic           fill_out_valid;
  logic [575:0]   fill_out_data;
  logic [7:0]     fill_out_ctrl;
  logic           apb_psel = 'x;
  logic           apb_penable = 'x;
  logic           apb_pwrite = 'x;
  logic [11:0]    apb_paddr = 'x;
  logic [31:0]    apb_pwdata = 'x;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           scan_en = 0;
  logic           scan_mode = 0;
  logic [15:0]    scan_in = 'x;
  logic [15:0]    scan_out;

  int errors = 0;
  int cycle = 0;

  ibp dut (.*);

  always #0.625 clk = !clk;
  always #5 pclk = !pclk;

  // inputs are unknown while the resets are held, so any register without a reset shows up here
  always @(negedge clk) begin
    cycle++;
    if (rst_n && cycle > 0) begin
      // a reduction XOR, since Icarus misreads $isunknown on a concatenation
      if ((^{fetch_ready, redirect_valid, dec_valid, dec_slot_valid, dec_kill, fill_out_valid}) === 1'bx) begin
        $display("X on a core control output at %0t: fetch_ready %b redirect_valid %b dec_valid %b dec_slot_valid %b dec_kill %b fill_out_valid %b",
                 $time, fetch_ready, redirect_valid, dec_valid, dec_slot_valid, dec_kill, fill_out_valid);
        errors++;
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn && (^{apb_pready, apb_pslverr}) === 1'bx) begin
      $display("X on an APB control output at %0t: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
      errors++;
    end
  end

  initial begin
    // both resets held over several edges of their clocks
    #40;
    apb_psel = 0;
    apb_penable = 0;
    presetn = 1;
    #3;
    fetch_valid = 0;
    fetch_flush = 0;
    dec_ready = 1;
    fill_in_valid = 0;
    rst_n = 1;
    cycle = 0;

    // the sweep ends and fetch_ready rises with the tables still unwritten by traffic
    repeat (200) @(posedge clk);
    if (fetch_ready !== 1'b1) begin
      $display("fetch_ready is %b after the sweep", fetch_ready);
      errors++;
    end

    // one known block through the pipeline over the swept tables
    @(negedge clk);
    fetch_valid = 1;
    fetch_data = {32{8'h90}};
    fetch_addr = 48'h1000;
    fetch_hist = '0;
    fetch_start = 1;
    @(negedge clk);
    fetch_valid = 0;
    fetch_data = 'x;
    fetch_addr = 'x;
    fetch_hist = 'x;
    fetch_start = 'x;
    repeat (40) @(posedge clk);

    if (errors == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL %0d", errors);
    $finish;
  end

endmodule
