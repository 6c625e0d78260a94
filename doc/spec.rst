Instruction-boundary predictor
==============================

The instruction-boundary predictor (``ibp``) sits in the front end of each of the chip's 64 cores, between the branch
predictor and fetch on the west and decode on the east. It takes one 32-byte fetch block a cycle, predicts which of its bytes
start x86-64 instructions, and steers up to four instructions a cycle to decode as 15-byte windows with their lengths. A
length-decode verifier checks every block a few cycles behind the prediction. A prediction is used only when its confidence
counter is saturated, as in the branch sequence predictor of "Caching and Predicting Branch Sequences for Improved Fetch
Effectiveness", section 3. Otherwise the block waits for the verifier. When a used prediction turns out wrong, the block in
which the first wrong instruction starts and every younger block are removed and fetch is redirected to it.

The block also carries the L2-to-instruction-cache fill bus through two register stages from its north edge to its south edge,
and holds configuration and event counters behind APB.

The port behaviour is specified in the interface description (doc/interface.rst gives the ports, the decode slot format, the
register map and the outcome wherever requests meet). This document gives the design behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Index and history folding
     - ``ibp_index``
     - Fetch port registers, block tags, ``fetch_ready`` credits, history folding and hashing, SRAM read addresses, the
       search for pending table writes.
   * - Base table
     - ``ibp_base_table``
     - 512 entries indexed by address, in four SRAM banks of 128 words.
   * - Tagged table
     - ``ibp_tagged_table``
     - 1,024 entries indexed by address and history, in eight SRAM banks of 128 words, with the tag compare.
   * - Verifier
     - ``ibp_verify``, ``ibp_length_lane``
     - Byte classification, 32 block lanes and 14 carry lanes, the start chain, the compare with the used prediction.
   * - Steering
     - ``ibp_steer``
     - Eight-entry block buffer, slot pick, the 46-byte to four-slot crossbar, the two-entry decode output stage.
   * - Flush and retrain control
     - ``ibp_retrain``
     - Prediction select, kill and redirect, the update policy, a four-entry write queue and the table sweep.
   * - Fill pass-through
     - ``ibp_fill_pipe``
     - Two register stages on the 576-bit fill bus and its control.
   * - Configuration and counters
     - ``ibp_apb``, ``ibp_csr``
     - APB completer in the ``pclk`` domain, a four-phase handshake into the ``clk`` domain, control and status registers and
       32-bit event counters.
   * - Wrappers
     - ``ibp_sram_2p``, ``ibp_clock_gate``, ``ibp_sync``, ``ibp_reset_sync``
     - The SRAM macro, the kit's integrated clock gate, two-flop synchronisers and reset synchronisers.

Pipeline
--------

Edge 0 is the rising edge of ``clk`` at which a block is accepted into the fetch port registers, and stage *n* is the cycle
between edge *n* and edge *n+1*.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Prediction
     - Verification
   * - 0
     - Fold and hash, search the write queue, present the SRAM read addresses
     - Classify each byte of the block and of the previous block's 14-byte tail
   * - 1
     - SRAM read, bank select, tag compare, provider, counters, entry byte, register the prediction
     - Lengths at the 32 block lanes and the 14 carry lanes
   * - 2
     - Pick the block's next four instructions and their lengths
     - Start chain inside groups of eight lanes, for every entry byte
   * - 3
     - Crossbar into the output stage, ``dec_valid`` after edge 4
     - Carry-in select, group composition, verified start mask, straddle flag and straddle start
   * - 4
     - Decode holds the first group
     - Compare with the used prediction, kill, retrain request
   * - 5
     -
     - ``redirect_valid`` after edge 5

A block whose prediction is used offers its first group to decode after edge 4. A block that waits for the verifier is picked
in stage 4 and offers its first group after edge 6, within the limit of six cycles. A mismatch redirects fetch after edge 5 of
the block whose bytes reveal it, within the limit of eight.

Each block in flight carries a 4-bit tag, assigned at acceptance from a counter that counts up by one per block and returns to
the charged block's tag after a kill. The block buffer entry of a block is the low three bits of its tag. At most eight blocks
are in flight, so the tags of live blocks span at most eight consecutive values and their age order follows from the tag of
the oldest.

Entry byte and carry
--------------------

A start block is entered at ``fetch_addr[4:0]``. A sequential block is entered at its carry-in, the number of bytes of the
previous block's last instruction that lie in it (0 to 14). The carry is the one recurrence between consecutive blocks.

The verifier breaks the recurrence by decoding the carried-in instruction at all 14 possible tail starts (bytes 18 to 31 of
the previous block) in stages 0 and 1 of the current block. Stage 3 then holds only a select by the previous block's straddle
start, an add, and the group composition, which yields the current block's verified starts and its own straddle start for
the next block. The block lanes at bytes 18 to 31 see only the block's own bytes, so they report either the length of an
instruction that ends inside the block or that it straddles.

The prediction side breaks the recurrence with the stored carry count: a sequential block's entry byte is predicted as the
previous block's predicted carry when that carry was used, and is otherwise unknown, in which case the block waits.

Table word
----------

Both tables use one 64-bit word format. The base table's tag comes from address bits above its index.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - mask
     - 1 at each byte where an instruction starts, at or after the entry byte with which the entry was trained.
   * - 35:32
     - carry
     - Bytes of the block's last instruction that lie in the next block, 0 to 14.
   * - 47:36
     - tag
     - Partial tag.
   * - 49:48
     - mask counter
     - Confidence of the mask and of the straddle flag that it implies.
   * - 51:50
     - carry counter
     - Confidence of the carry.
   * - 63:52
     - reserved
     - Written as zero, never read.

The tagged table provides when its tag matches, and the base table otherwise. A block's mask is used only when the mask counter
is 3, the entry byte is known and the mask has a start at the entry byte. Its carry, and with it the straddle flag and the
next block's entry byte, is used only when the carry counter is 3. A lookup that finds a pending write to either of its
entries (in the retrain request stage or in the write queue) is unconfident, which also covers a read and a write of one row
at the same edge, where the SRAM returns the old word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 36

   * - Clock
     - Port
     - Functional period
     - Scan shift period
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 40 ps, 8 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 300 ps, 8 ps

The core clock is one quarter of the chip's DDR5-6400 memory clock (3.2 GHz), as the chip's clocking plan gives it. The two
modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 by case analysis and both clocks run at
10 ns. In ``func`` both are 0.

Each domain's registers reset synchronously from its own reset synchroniser, because no ASAP7 scan flip-flop has an
asynchronous reset. ``fetch_ready``, ``dec_valid``, ``redirect_valid`` and ``fill_out_valid`` are gated with the raw
``rst_n``, and ``apb_pready`` with the raw ``presetn``, so that no transfer completes at the edge where a reset is asserted,
before the synchronised reset takes hold two edges later. The synchronisers are not scanned and are bypassed by
``scan_mode``. Clock gates are the kit's ICG cells behind ``ibp_clock_gate``, with the test enable on ``scan_en``. They gate
only payload registers that have no reset (block buffer data, slot data, fill data, and the macro clocks by their enables).
Valid bits, pointers, counters and state stay on ungated clocks, so every reset reaches them.

The ``clk`` reset alone clears the pipeline, the block buffer, the output stage and the write queue, keeps ``fetch_ready`` low
until the sweep ends, and leaves the APB side running. It also reaches the ``pclk`` domain through a reset synchroniser of its
own. While it is asserted there, or if it was asserted at any time during a transfer, the APB side ends the transfer with
``pslverr``, drops its request and ignores the acknowledge and read data. After its reset the ``clk`` side ignores a request
until it has seen the request low. A ``pclk`` reset alone leaves the ``clk`` side predicting with its control registers
unchanged, and the four-phase handshake returns to idle. APB address and data are held stable across the handshake and
crossed as qualified data.

Scan
----

Each domain has its own chains, 15 on ``clk`` and one on ``pclk``, with no chain crossing domains and none ending on a
synchroniser's first stage. Scan flip-flops replace the plain ones after synthesis, and the chains are stitched by location
after global placement.
