Integration notes
=================

``ibp`` is a flat hard block with one instance per core. It is placed between the branch predictor and fetch on its west
side and decode on its east side, with the L2-to-instruction-cache fill bus passing through it from north to south. The port
behaviour is given in the interface description, and the design in the specification.

Clocks
------

``clk`` is the core clock at 800 MHz, one quarter of the DDR5-6400 memory clock, and enters at the middle of the south edge.
``pclk`` is the 100 MHz APB clock, asynchronous to ``clk``, and enters at the south-west with the APB pins. Both run at
10 ns in scan shift. Port budgets count from the mean clock arrival at the block's port registers, so the core's clock
distribution must deliver ``clk`` to the block's pin with the insertion delay that the block's timing views give.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released asynchronously, and each is synchronised inside the block. A reset
must be held for at least three cycles of its own clock, and ``rst_n`` must be held while ``pclk`` runs at least three cycles
at power-on, so that the APB side sees it. After ``rst_n`` is released, ``fetch_ready`` stays low for the 128-cycle table
sweep and a few cycles of synchroniser delay. ``presetn`` alone leaves the predictor running. The requester keeps
``apb_psel`` low while ``presetn`` is low.

Fill bus
--------

The fill bus (``fill_in_*`` to ``fill_out_*``) is a plain two-register pipeline with no backpressure, on ``clk``. Its pins are
at the same x positions on the north and south edges, in bit order, so the neighbours' pins line up. It is reset only in its
valid bit. A beat in flight when ``rst_n`` is asserted is lost.

Decode and fetch
----------------

Decode must implement ``dec_kill``: drop every instruction taken from the block tagged ``dec_kill_tag`` and every block taken
after it. With ``dec_kill_straddle`` at 1 the block tagged ``dec_kill_tag`` keeps its instructions except the last one, which
straddles into the next block, and decode drops only that instruction and every later block. Such a kill never reaches an
instruction taken before the acceptance of the block whose check raised it. Decode is not sent ``dec_kill`` for a ``fetch_flush``, because the same flush reaches it. Fetch must restart at
``redirect_addr`` after ``redirect_valid``, and must present the same history for the block it fetches again.

Scan
----

The block has 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. In shift mode ``scan_en`` and
``scan_mode`` are 1, both clocks run at 10 ns, and ``scan_in`` and ``scan_out`` have 5 ns each way. ``scan_mode`` bypasses
the reset synchronisers, so the resets are controlled from their pins during test. The chains are stitched by placement.
Their order, length and polarity are traced from the database by ``tests/scan/write_scan.tcl``. ASAP7's scan flip-flop has
only an inverting output, so a chain of odd length inverts, and every chain of run ``trial-2`` does (14 of 561 flip-flops,
one of 555 and one of 85).

Power
-----

The block's supply pins are the M8 and M9 straps of its grid. M1 to M7 carry signals only. The static drop inside the
block is held to 3% per rail, counting each SRAM macro at 1.5 mW on top of its Liberty power. The chip's own drop down to
the block's pins adds to this, so the chip-level budget must leave the block its 3%.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty timing views at the slow, typical and fast corners (each written
in a session with that corner alone), the gate-level netlist, SPEF at each corner and the SDC for each mode. The README
states which of them the flow builds at a given commit.
