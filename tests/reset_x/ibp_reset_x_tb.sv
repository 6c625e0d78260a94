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
  logic           dec_kill_straddle;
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
  real reset_offsets [] = '{8.6, 12.0, 18.95, 28.95};

  ibp dut (.*);

  always #0.625 clk = !clk;
  always #5 pclk = !pclk;

  int core_low_edges = 0;
  int apb_low_edges = 0;
  bit core_released = 0;
  bit apb_released = 0;

  always @(posedge clk) begin
    if (rst_n) core_low_edges = 0;
    else core_low_edges++;
  end

  always @(posedge pclk) begin
    if (presetn) apb_low_edges = 0;
    else apb_low_edges++;
  end

  // any register without a reset shows up here, since the inputs are unknown while the resets are first held, and a later
  // reset in mid-traffic leaves the outputs to the registers until its synchronised form takes hold at the second edge
  always @(negedge clk) begin
    if (core_released) begin
      // a reduction XOR, since Icarus misreads $isunknown on a concatenation
      if ((^{fetch_ready, redirect_valid, dec_valid, dec_slot_valid, dec_kill, fill_out_valid}) === 1'bx) begin
        $display("X on a core control output at %0t: fetch_ready %b redirect_valid %b dec_valid %b dec_slot_valid %b dec_kill %b fill_out_valid %b",
                 $time, fetch_ready, redirect_valid, dec_valid, dec_slot_valid, dec_kill, fill_out_valid);
        errors++;
      end
      if (core_low_edges >= 2 && {fetch_ready, redirect_valid, dec_valid, dec_slot_valid, dec_kill, fill_out_valid} != 0) begin
        $display("core transfer output high %0d edges into rst_n at %0t", core_low_edges, $time);
        errors++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      if ((^{apb_pready, apb_pslverr, apb_prdata}) === 1'bx) begin
        $display("X on an APB output at %0t: pready %b pslverr %b prdata %h", $time, apb_pready, apb_pslverr, apb_prdata);
        errors++;
      end
      if (apb_low_edges >= 2 && {apb_pready, apb_pslverr, apb_prdata} != 0) begin
        $display("APB output high %0d edges into presetn at %0t", apb_low_edges, $time);
        errors++;
      end
    end
  end

  // apb read of CTRL, given up after a presetn
  task automatic apb_read(output logic [31:0] data, output logic error, output bit done);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    done = 0;
    repeat (40) begin
      @(posedge pclk);
      if (!presetn) break;
      if (apb_pready) begin
        data = apb_prdata;
        error = apb_pslverr;
        done = 1;
        break;
      end
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = 'x;
  endtask

  task automatic expect_read(string where, bit error_allowed);
    logic [31:0] data;
    logic error;
    bit done;
    apb_read(data, error, done);
    $display("APB read %s at %0t: done %b pslverr %b prdata %h", where, $time, done, error, data);
    if (!done || error === 1'bx || (!error && data !== 32'h3) || (error && !error_allowed)) begin
      $display("unexpected answer");
      errors++;
    end
  endtask

  initial begin
    // both resets held over several edges of their clocks, and the inputs unknown until the synchronised resets end
    // two edges after the raw ones
    #40;
    presetn = 1;
    apb_released = 1;
    fork
      begin
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        apb_psel = 0;
        apb_penable = 0;
      end
      begin
        #3;
        rst_n = 1;
        core_released = 1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        fetch_valid = 0;
        fetch_flush = 0;
        dec_ready = 1;
        fill_in_valid = 0;
      end
    join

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
    expect_read("after reset", 0);

    // minimum clk resets in mid-traffic, off the clock edges, at several points of a read: before its request rises,
    // while it waits, and just before the pclk edges that take the answer
    fetch_data = {32{8'h90}};
    fetch_addr = 48'h2000;
    fetch_hist = '0;
    fetch_start = 1;
    fetch_valid = 1;
    foreach (reset_offsets[i]) begin
      fork
        expect_read("across a clk reset", 1);
        begin
          @(posedge pclk);
          #(reset_offsets[i]);
          rst_n = 0;
          #3.75;
          rst_n = 1;
        end
      join
      repeat (200) @(posedge clk);
    end
    fetch_valid = 0;
    repeat (20) @(posedge clk);
    expect_read("after the clk resets", 0);

    // presetn alone while a read waits
    fork
      begin
        logic [31:0] data;
        logic error;
        bit done;
        apb_read(data, error, done);
      end
      begin
        #27.1;
        presetn = 0;
        #30;
        presetn = 1;
      end
    join
    expect_read("after presetn", 1);
    expect_read("after presetn settled", 0);

    if (errors == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL %0d", errors);
    $finish;
  end

endmodule
