cts-1: first clock tree
=======================

The first run of the clock tree stage, on the placed database of ``trial-1`` (RTL 4bd0d0e), at 8 threads, with a setup margin
of 50 ps and a hold margin of 15 ps, repairing setup at SS and hold at SS and FF in one session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS (ps)
     - -47.4, TNS -264; the clk group alone +60
   * - Hold WNS (ps)
     - +16.9 at SS, +8.6 at FF
   * - Hold buffers added
     - 13,557
   * - Cell area (um2)
     - 13,165 (50.5%)
   * - Register clock latency at SS (ps)
     - 273 to 355, mean 316, skew 82
   * - Macro clock pins at SS (ps)
     - 340 to 402
   * - Port registers against the mean at SS (ps)
     - -43 to +29
   * - Run time
     - 828 s

Every setup miss was a path from ``rst_n`` through the handshake gates to ``dec_valid``, ``fetch_ready`` and
``fill_out_valid``::

    u_index/flush_all ... dec_valid   (before the change, through rst_n)
    -65.9   slack (VIOLATED)          rst_n -> dec_valid, max_delay 1250 less 690 of output delay

The reset's input delay was set with ``at_mean_arrival``, so its arrival carried the tree's 316 ps of insertion delay while
its maximum delay ignores clock latency. The SDC now gives the two resets an input delay of zero on the ideal edge (commit
adbe872). On the same tree database the path then has 297 ps to spare, and the worst setup path is in steering at +60 ps.

What the run showed for the next one: 13,557 hold buffers are far too many, mostly on scan paths from one flip-flop's QN to
the next one's SI across the 82 ps of skew, at a hold margin of 15 ps. ``scan_en`` is an unbuffered net of 8,533 pins,
because repair skips a net under case analysis. Clock slew at the typical corner reached 93 ps at two flip-flops and 162 ps at
the macros' clock gates, over the kit's 60 ps. Not checked: routing and everything after it.
