cts-2: clock tree with the reset paths timed from the pin
=========================================================

The clock tree stage on the placed database of ``trial-2`` (RTL 4b96a81), at 8 threads, after the SDC change that times the
resets from the ideal edge and with the hold margin lowered from 15 to 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-2
   * - Setup WNS at SS (ps)
     - -47.4 (reset paths)
     - +65.8, TNS 0
   * - Hold WNS at SS and FF (ps)
     - +16.9, +8.6
     - +13.1, -17.5
   * - Hold buffers
     - 13,557
     - 7,611
   * - Cell area (um2)
     - 13,165
     - 12,714
   * - Run time
     - 828 s
     - 265 s

::

    summary cts: setup WNS 65.8 TNS 0.0 (SS) clk paths 65.8, hold WNS 13.1 (SS) -17.5 (FF), mean clk arrival 312.5 (SS)
    146.17         network latency u_retrain/s3_block[22]$_DFF_P_/CLK
             443.94 network latency u_tagged_table/g_bank[7].u_sram/u_macro/rclk
    u_tagged_table/g_bank[0].u_sram/u_macro/waddr_in[5] (fakeregfile_128x64)  276.97  259.46  -17.51 (VIOLATED)

Setup now meets with the 50 ps tree margin to spare. Hold repair at SS and FF together left the write inputs of one tagged
bank 17.5 ps short at FF after the last legalisation, which the global-route stage repairs again. The tree itself is the next
problem: register latencies spread from 146 ps to 355 ps and the macros' clock pins reach 444 ps, so the 7,611 hold buffers
still come mostly from skew rather than from short paths. Not checked in this run: routing, and the clock slew at the
typical corner.
