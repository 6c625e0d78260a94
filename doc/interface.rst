Interface
=========

The block has six ports: fetch and redirect on the west edge, decode on the east edge, the fill pass-through from north to
south, and APB and scan on the south edge. Every port except APB and scan is on the core clock ``clk``. APB is on ``pclk``,
which is asynchronous to ``clk``. Inputs are sampled and outputs change at the rising edge of their clock, and every output is
driven from a register or from a gate of registers (the reset and flush qualification described under `Resets`_ and
`Flush`_, and the gate that zeroes an empty slot of ``dec_slot``).

Edge 0 of a block is the rising edge of ``clk`` at which it is accepted (``fetch_valid`` and ``fetch_ready`` both 1).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to both clocks.
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to both clocks.
   * - ``fetch_valid``
     - in
     - 1
     - A fetch block is offered.
   * - ``fetch_ready``
     - out
     - 1
     - The block can take a fetch block at the next edge.
   * - ``fetch_data``
     - in
     - 256
     - The 32 bytes of the block. Byte *i* is ``fetch_data[8i+7:8i]`` and lies at address ``{fetch_addr[47:5], i}``.
   * - ``fetch_addr``
     - in
     - 48
     - Byte address. Bits 47:5 name the block. For a start block, bits 4:0 give the byte where execution enters it.
   * - ``fetch_hist``
     - in
     - 64
     - Folded taken-branch history from the branch predictor.
   * - ``fetch_start``
     - in
     - 1
     - The block is the target of a taken branch, so execution enters it at ``fetch_addr[4:0]``. Otherwise it follows the
       previously accepted block in sequence and ``fetch_addr[4:0]`` is ignored.
   * - ``fetch_flush``
     - in
     - 1
     - Drop every block in flight.
   * - ``redirect_valid``
     - out
     - 1
     - One-cycle pulse: fetch must restart at ``redirect_addr``.
   * - ``redirect_addr``
     - out
     - 48
     - Byte address of the first instruction of the block to fetch again. Valid when ``redirect_valid`` is 1.
   * - ``dec_valid``
     - out
     - 1
     - A group of one to four instructions is offered to decode.
   * - ``dec_ready``
     - in
     - 1
     - Decode takes the group at the next edge.
   * - ``dec_slot_valid``
     - out
     - 4
     - Which slots hold an instruction. Always ``0001``, ``0011``, ``0111`` or ``1111`` when ``dec_valid`` is 1, and
       ``0000`` when it is 0.
   * - ``dec_slot``
     - out
     - 496
     - Four slots of 124 bits. Slot *s* is ``dec_slot[124s+123:124s]``.
   * - ``dec_addr``
     - out
     - 48
     - Byte address of the instruction in slot 0.
   * - ``dec_tag``
     - out
     - 4
     - Tag of the fetch block in which the group's instructions start.
   * - ``dec_kill``
     - out
     - 1
     - One-cycle pulse. Decode drops every instruction it has taken from every block after block ``dec_kill_tag``. From
       block ``dec_kill_tag`` itself it drops every instruction when ``dec_kill_straddle`` is 0, and only the straddling
       instruction when it is 1. The block is always one of the eight most recently accepted blocks.
   * - ``dec_kill_tag``
     - out
     - 4
     - Tag of the oldest block that loses instructions. Valid when ``dec_kill`` is 1.
   * - ``dec_kill_straddle``
     - out
     - 1
     - The block tagged ``dec_kill_tag`` keeps every instruction except its straddling instruction, the last one taken from
       it, which ends past the block's byte 31. Valid when ``dec_kill`` is 1.
   * - ``fill_in_valid``
     - in
     - 1
     - A fill beat arrives from the L2.
   * - ``fill_in_data``
     - in
     - 576
     - Fill data.
   * - ``fill_in_ctrl``
     - in
     - 8
     - Fill control, carried through unchanged.
   * - ``fill_out_valid``, ``fill_out_data``, ``fill_out_ctrl``
     - out
     - 1, 576, 8
     - The same beat, two cycles later.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB requester signals.
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB completer signals.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - Test mode: bypasses the reset synchronisers. 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on ``pclk``.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Fetch
-----

A block is accepted at an edge where ``fetch_valid`` and ``fetch_ready`` are 1 and ``fetch_flush`` is 0.
``fetch_ready`` is a registered credit signal. It does not depend on ``fetch_valid`` in the same cycle. While decode takes
every group it is offered and every block holds at most four instruction starts, ``fetch_ready`` stays 1 for a stream of one
block per cycle, whether the blocks use a prediction or wait for the verifier. It is 0 while the core reset is held (from
the second ``clk`` edge after ``rst_n`` falls, or the third when the first sample is metastable), during the table sweep (at
least 128 cycles after the core reset ends, and after a clear command), in the cycle after a redirect is issued (the redirect
cycle), and in the cycle after an edge at which ``fetch_flush`` was 1.

The stream of accepted blocks defines the instruction stream. A start block is entered at ``fetch_addr[4:0]``. A block
without ``fetch_start`` is entered where the previous block's last instruction ends, at byte 0 when that instruction ends in the
previous block, and otherwise at the first byte after it. The first block accepted after a reset, a redirect or a flush is
taken as a start block whatever ``fetch_start`` says. Every instruction that starts in a block at or after its entry byte
belongs to that block. An instruction that starts in a block and continues into the next one (it straddles) belongs to the
block where it starts. When the next accepted block is a start block, the straddling instruction is dropped, since it lay past
a taken branch. The one exception is the block fetched again after a redirect with ``dec_kill_straddle`` at 0 that removed a
sequential block: the removed block's verified entry byte gave the straddling instruction's length before it was removed, so
that instruction belongs to the older block, which is kept, and it is delivered, with its bytes past byte 31 taken from the
block fetched again. After a redirect with ``dec_kill_straddle`` at 1, the straddling instruction is fetched again as the
first instruction of the block fetched from ``redirect_addr``.

Instruction lengths follow the rules of section `Instruction length rules` of the specification. An instruction that those
rules would make longer than 15 bytes is given length 15, and the next instruction starts 15 bytes after it.

Tags are assigned to accepted blocks from a 4-bit counter that is 0 after the core reset and counts up by one per accepted
block. After a kill the counter returns to the tag of the oldest block removed whole, so the block fetched from
``redirect_addr`` gets that tag. It is one more than ``dec_kill_tag`` when ``dec_kill_straddle`` is 1, and ``dec_kill_tag``
otherwise. A flush does not reset the counter.

Decode
------

Every instruction of the instruction stream is delivered to decode exactly once, in order, except instructions removed by a
kill, which are delivered again after the redirect. A group holds one to four instructions of one block, in address order,
in slots 0 upward. A block takes one group for each four of its instructions, counting a remainder as a group, and may take
one more group when its last instruction straddles and its length is not yet known when the rest leaves.

A slot holds the instruction's bytes and its length:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot bits
     - Content
   * - ``[8j+7:8j]``, j = 0 to 14
     - Byte *j* of the instruction. Bytes at *j* equal to or above the length are 0.
   * - ``[123:120]``
     - Length in bytes, 1 to 15.

Slots that ``dec_slot_valid`` marks empty are 0. While ``dec_valid`` is 0, ``dec_addr``, ``dec_tag`` and slot 0 of
``dec_slot`` hold their values and slots 1 to 3 are 0, except in the cycle of ``dec_kill``, the two cycles after an edge at
which ``fetch_flush`` is sampled 1 and the first two cycles in which the core reset holds, when they may take the values of
a group that the kill, flush or reset removed (in the first flush cycle and the first reset cycle slots 1 to 3 may show its
bytes too). From power-up they are undefined until the first group is offered. A group is taken at an edge where ``dec_valid`` and ``dec_ready`` are 1. A group that is offered stays unchanged
until it is taken, unless a kill or a flush removes it. A kill with ``dec_kill_straddle`` instead removes only the last
instruction of a group that ends with the straddling instruction of block ``dec_kill_tag``: its highest ``dec_slot_valid``
bit falls and that slot reads 0, and a group left without instructions is removed.

Latency. The figures below hold with decode ready and no older block's group waiting. The first group of a block is offered
no later than the cycle after its edge 6. It is offered in the cycle after its edge 4 when its start prediction is used and
no older block's straddling instruction waits for its length. A block that waits for the verifier takes no extra group for
its straddling instruction when the next block is accepted at the block's edge 1. A straddling instruction that leaves in a
group of its own is offered no later than the cycle after edge 5 of the next block (after a kill, of the block fetched in
place of the removed one), or the cycle after the block's previous group is offered, whichever is later. The registers
behind ``dec_ready`` add one cycle of delay to a stall: after ``dec_ready`` falls, at most one more group is loaded into the
two-entry output stage, and none is lost. A block that delivers nothing (its one instruction straddles and the next block
is a start block) still takes one pick cycle, and counts as an older block's group for the figures of younger blocks.

Rate. With decode always ready and every prediction used, a block takes one cycle per group, so the east port delivers four
instructions a cycle when blocks hold four or more instruction starts.

Mismatch and redirect
---------------------

Blocks are checked against the verifier at their stage 4, the cycle after edge 4. For a block whose start prediction was
used, the check covers the predicted starts at and after the entry byte and whether the last instruction straddles. For a
block that followed its predecessor in sequence with an entry byte predicted from the predecessor's used carry, it covers
the entry byte (that is the length of the instruction carried in from the previous block), whether or not the block's own
start prediction was used. A wrong entry byte takes priority over a wrong start or straddle. At edge 5 of the checked block,
the checked block and every younger block are removed from the block, and ``redirect_valid`` and ``dec_kill`` rise for one
cycle with these values:

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - Mismatch
     - ``redirect_addr``
     - ``dec_kill_tag``
     - ``dec_kill_straddle``
   * - Wrong start or straddle
     - Entry address of the checked block (``{block address, entry byte}``)
     - Checked block
     - 0
   * - Wrong entry byte, previous block's last instruction straddles
     - Address of that straddling instruction
     - Previous block
     - 1
   * - Wrong entry byte, previous block's last instruction ends inside it
     - Byte 0 of the checked block
     - Checked block
     - 0

A wrong entry byte means that the previous block's straddling instruction was given the wrong length, while the previous
block's other instructions are right and may have been taken by decode long before the checked block was accepted. Only the
straddling instruction is therefore removed with the checked block, wherever it is in the block, and decode drops it if it
has taken it. It is the previous block's instruction whose bytes run past the end of that block. The previous block's other
instructions are still delivered. Older blocks are still delivered too, and groups of older blocks may be offered in the
cycle of ``dec_kill``.

The redirect leaves 5 cycles after the acceptance of the block whose bytes reveal the mismatch, within the limit of 8, and no
instruction that decode took before that acceptance is ever dropped. Fetch is expected to send a start block from
``redirect_addr``. The mismatch lowers the confidence of the entry that made the wrong prediction, so the same mismatch is
never repeated. After a wrong start or straddle, and after a wrong entry byte with a straddling previous block, the block
fetched again reads that entry and waits for the verifier. After a wrong entry byte with a previous block that does not
straddle, the block fetched again is the checked block, entered at byte 0 as a start block, and it may use its own
prediction.

Flush
-----

``fetch_flush`` sampled 1 at an edge drops every block in flight, of every age. At that edge no block is accepted and no
redirect is loaded, and a kill at the same edge does not return the tag counter to the tag of the block it removes, so tags
continue from the last block accepted. In the next cycle ``dec_valid``, ``dec_kill``, ``redirect_valid`` and ``fetch_ready``
are 0, and from the next edge on nothing of the dropped blocks remains. No redirect ever follows a flush, including one that
a mismatch found in the same cycle. Decode is not sent ``dec_kill`` for a flush, because the flush reaches it directly.
Table writes already queued survive a flush.

Fill pass-through
-----------------

A beat sampled on ``fill_in_*`` at edge *n* appears on ``fill_out_*`` after edge *n+1*, unchanged, so the next block
samples it at edge *n+2*. The path has no
backpressure. ``fill_out_data`` and ``fill_out_ctrl`` are undefined when ``fill_out_valid`` is 0.

Configuration registers
-----------------------

APB follows the AMBA APB protocol with ``pready`` and ``pslverr``. A transfer completes in the access phase when
``apb_pready`` is 1, some cycles after it starts, because the request crosses into the ``clk`` domain and the answer crosses
back. ``apb_paddr`` is a byte address, and registers are 32 bits at word addresses. An access to an address that is not in the
table, a write to a read-only register, or an access with ``apb_paddr[1:0]`` other than 0 completes with ``apb_pslverr`` = 1
and has no effect. ``apb_prdata`` is 0 except in a cycle in which ``apb_pready`` is 1 for a read without error, which includes the answer
to a read that ``presetn`` abandoned in the two or three ``pclk`` cycles before the reset takes hold.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x3
     - Bit 0 PREDICT: predictions may be used. Bit 1 TRAIN: table updates are written. Bit 2 CLEAR: writing 1 starts a table
       sweep; reads 0. Bit 3 ZERO: writing 1 clears every counter; reads 0. Other bits read 0 and ignore writes.
   * - 0x004
     - STATUS
     - RO
     - 0x1
     - Bit 0 SWEEP: a table sweep is running. Other bits 0.
   * - 0x010
     - BLOCKS
     - RO
     - 0
     - Blocks accepted.
   * - 0x014
     - USED
     - RO
     - 0
     - Blocks whose start prediction was used, counted when the prediction is made.
   * - 0x018
     - MISMATCH
     - RO
     - 0
     - Mismatches found, including any whose redirect a flush cancelled.
   * - 0x01C
     - REDIRECT
     - RO
     - 0
     - Redirects issued.
   * - 0x020
     - FLUSH
     - RO
     - 0
     - Edges at which ``fetch_flush`` was sampled 1.
   * - 0x024
     - UPDATE
     - RO
     - 0
     - Table words written by the retraining logic (the sweep is not counted).
   * - 0x028
     - DROP
     - RO
     - 0
     - Table updates dropped because the write queue was full.
   * - 0x02C
     - INSTR
     - RO
     - 0
     - Instructions taken by decode, counted one cycle after they are taken.

Counters are 32 bits and wrap. They count in the ``clk`` domain, each no later than the second ``clk`` edge after its event,
and a read returns the value at one edge during the transfer.
A write of CTRL takes effect in the ``clk`` domain before the transfer completes.

A clear command (CLEAR) during traffic sets ``fetch_ready`` to 0 until the sweep ends, 128 cycles later. Blocks already in
flight are still delivered, with no prediction used for any lookup during the sweep. Queued table writes are discarded when the
sweep starts, and updates made during it are dropped (not counted in DROP).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A lookup and a pending table write to the same entry (in the retrain request stage or the write queue)
     - The lookup is treated as having no confident prediction, so the block waits for the verifier.
   * - A read and a write of one SRAM row at the same edge
     - The read returns the old word, and the lookup is unconfident by the previous row.
   * - A mismatch and ``fetch_flush`` at the same edge, or a flush at the edge after the mismatch
     - The flush wins. No redirect and no ``dec_kill`` are issued, and every block is dropped.
   * - Two mismatches in one cycle (a wrong entry of block k and a wrong start of block k)
     - The wrong entry is taken, with the outcome that the table under `Mismatch and redirect`_ gives for it.
   * - A lookup made within three edges after an older block's acceptance (the younger block accepted at the older
       block's edge 1, 2 or 3), of an entry that the older block will update
     - The lookup reads the word before that update and is not made unconfident, because the update is not pending yet. The
       younger block's own update starts from that word.
   * - A mismatch update and a full write queue
     - One queue place is kept for the words of a mismatch cycle other than the allocation, which are never dropped. Other
       words, the allocation among them, are dropped and counted in DROP when they would take that place.
   * - An APB access and the ``clk`` reset
     - An access that completes with ``pslverr`` = 1 has no effect that remains after the ``clk`` reset. An access that the ``clk`` reset overlaps completes
       with ``pslverr`` unless the reset ended before the request reached the ``clk`` side, or was asserted only after the
       access was made (a register write is then undone by the reset). An access that completes without error was made exactly
       once. An access that starts within three ``pclk`` cycles after ``rst_n`` rises may still see the reset and complete with
       ``pslverr``.
   * - An APB access and ``presetn``
     - The access is abandoned and its handshake returns to idle. The ``clk`` side keeps its registers. While ``presetn`` is
       low the requester keeps ``apb_psel`` low, as APB expects, since a transfer still selected in the two ``pclk`` cycles
       after ``presetn`` falls, or three when the first sample is metastable, may be made before the synchronised reset
       takes hold.
   * - A clear command and traffic
     - As described above. Blocks in flight complete without predictions.
   * - Two APB accesses
     - Served one at a time in order, since APB has one outstanding transfer.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released asynchronously. Each is synchronised in its own clock
domain by two flip-flops, which synchronise both the assertion and the release, and the registers behind it are reset
synchronously, so a reset must be held for at least three cycles of its clock. A reset takes hold after the second rising
edge of its clock at which the pin is low, or the third when the first sample is metastable. From then until the
synchronised release, ``fetch_ready``, ``dec_valid``, ``dec_slot_valid``, ``dec_kill``, ``redirect_valid`` and
``fill_out_valid`` are 0, and so are ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` for ``presetn``. No output follows a
reset pin directly, so every output changes only just after an edge of its own clock.

When a reset is asserted while the block runs, the ports work as usual in the two or three cycles before it takes hold. A
block accepted then is dropped by the reset with the other blocks in flight, a group, redirect or fill beat offered then is
valid, and an APB transfer completed then was served in full. At power-up the synchronisers start in an unknown state, so
with the reset pins low the outputs listed above are undefined until the second edge of their clock, and the neighbours
ignore them until then.

``rst_n`` alone clears the pipeline, the block buffer, the output stage, the write queue and the counters, restores CTRL,
and starts the sweep, during which ``fetch_ready`` stays 0. The fill pass-through drops its beats. The fill bus has no
ready, so the L2 side, which shares the core reset, sends no beat while ``rst_n`` is low or in the first three ``clk``
cycles after it rises, when a beat would be dropped. The APB side keeps running: a transfer that overlaps the ``clk`` reset
completes with ``pslverr`` as the table above states. A request that is already high when the ``clk`` reset ends is answered
with an error and no access, and the ``clk`` side then takes no request until it has seen the request low.

``presetn`` alone resets the APB side. The ``clk`` side keeps predicting with its registers unchanged. After ``presetn``
rises the completer takes no transfer for five ``pclk`` edges (six when the first sample is metastable), and longer while
the ``clk`` side still answers a transfer that the reset abandoned. It then starts a transfer at the first edge at which
``apb_psel`` is 1, even when ``apb_penable`` is already 1, so a transfer begun earlier waits in its access phase with
``apb_pready`` at 0.

In scan shift mode (``scan_mode`` = 1, ``scan_en`` = 1) both clocks run at 10 ns, the reset synchronisers are bypassed and the
chains shift one bit per cycle from ``scan_in[c]`` to ``scan_out[c]``. Each chain's order, length and polarity are traced
from the placed database by ``tests/scan/write_scan.tcl``, which writes them to the chain description.
