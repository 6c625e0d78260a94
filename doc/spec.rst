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

The port behaviour is specified in the interface description, which gives the ports, the decode slot format, the register
map and the outcome wherever requests meet. This document gives the design behind it.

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
in stage 4 and offers its first group after edge 6, within the limit of six cycles. Its straddling instruction goes with its
last group, because the next block of a back-to-back stream is then in stage 3, and its carry-in select gives the length to
the pick in the same cycle. A mismatch redirects fetch after edge 5 of the block whose bytes reveal it, within the limit of
eight.

Each block in flight carries a 4-bit tag, assigned at acceptance from a counter that counts up by one per block and returns to
``kill_tag`` after a kill. The block buffer entry of a block is the low three bits of its tag. At most eight blocks
are in flight, and with the groups in the pick register and the two output entries the tags in use span at most eleven
consecutive values, so their age order follows from the tag of the oldest.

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
     - Bytes of the block's last instruction that lie in the next block, 0 to 14, or 15 for an instruction that straddles
       and whose length has not been seen yet (the next block was never a sequential one).
   * - 47:36
     - tag
     - Partial tag.
   * - 49:48
     - mask counter
     - Confidence of the mask and of the straddle flag (carry not 0).
   * - 51:50
     - carry counter
     - Confidence of the carry.
   * - 63:52
     - reserved
     - Written as zero, never read.

The tagged table provides when its tag matches, and the base table otherwise. A block's mask, and with it the straddle flag,
is used only when the mask counter is 3, the entry byte is known and the mask has a start at the entry byte. Its carry, and
with it the length of the straddling instruction and the next block's entry byte, is used only when the carry counter is 3
and the carry is a count (0 to 14, not 15). The straddle flag is checked at the block's own compare only when the mask was
used, because only then has it steered delivery before the verifier. A block whose mask was not used is picked no earlier
than its own verification, which replaces its straddle flag in that cycle. A carry used without the mask is checked by the
next block's carried-in compare, whether or not that block's own mask is used. The straddle flag belongs to the mask because
a block that is always followed by a taken branch never learns its carry, yet its straddling instruction must be dropped at
once to keep the rate. A lookup that finds a pending write to either of its entries (in the retrain request stage or in the
write queue) is unconfident, which also covers a read and a write of one row at the same edge, where the SRAM returns the
old word.

Index and history folding
-------------------------

The 64-bit history is folded by exclusive-or into 10 and 12 bits:

- ``fold10 = h[9:0] ^ h[19:10] ^ h[29:20] ^ h[39:30] ^ h[49:40] ^ h[59:50] ^ h[63:60]``
- ``fold12 = h[11:0] ^ h[23:12] ^ h[35:24] ^ h[47:36] ^ h[59:48] ^ h[63:60]``

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Value
     - Source
   * - Tagged index
     - ``addr[14:5] ^ addr[24:15] ^ fold10``. Bank ``index[9:7]``, row ``index[6:0]``.
   * - Tagged tag
     - ``addr[26:15] ^ {fold12[10:0], fold12[11]}``. The odd rotation keeps a one-bit difference in the address and a
       one-bit difference in the history from colliding in both index and tag. The two folds of one history are not
       independent (together they span 20 of their 22 bits), so two histories that meet on one index share the tag once
       in 1,024 rather than once in 4,096.
   * - Base index
     - ``addr[13:5]``. Bank ``index[8:7]``, row ``index[6:0]``.
   * - Base tag
     - ``addr[25:14]``, written but not compared, since the base table always provides when the tagged table misses.

The read addresses go from the fetch port registers through the hash straight to the macro address pins in stage 0, and only
the addressed bank of each table is read. The pending-write search compares both indices with the three words of the retrain
request register and the four places of the write queue in stage 0, and with the request register again in stage 1, because a
word can enter it at edge 1.

Update policy
-------------

Every block that reaches its stage 4 updates the entry that provided its prediction, also when its own mismatch removes it
or the flush register is 1 in that cycle, unless rule 1 holds it back. An update is sent only when it changes the entry, so a
trained loop writes nothing. Counters saturate at 0 and 3.

1. A block whose lookup met a pending write to either of its rows, or overlapped a sweep, sends neither its own word nor an
   allocation, and leaves its carry closed, because its read word may be stale. With CTRL.TRAIN at 0 no update is sent
   either, except the counter lowering of a mismatch.
2. Mask. The provider's stored mask and straddle flag are compared with the verified ones, the mask at and after the
   verified entry byte. When they agree the mask counter rises. When they disagree it falls, or, when it is already 0, the
   mask is replaced by the verified one (zero below the verified entry byte) with the block's tag, and a wrong straddle flag
   with carry 0 or 15 and a carry counter of 0.
3. Carry, at the block's own stage 4. A block that does not straddle has carry 0, which raises or lowers the carry counter
   or, with the counter already 0, replaces the carry. A block that straddles while its stored carry is 0 and its carry
   counter above 0 closes its carry, with the counter lowered at once, or set to 0 by the straddle-flag fix of rule 2. At
   counter 0 the carry is set to 15, and it stays open until the next block, as every other carry of a block that straddles
   does.
4. Carry, at the next block's stage 4, when that block is sequential: its verified entry byte is the carry. When it equals
   the stored carry the carry counter rises, otherwise the counter falls or, with the counter already 0, the carry is
   replaced. The word is computed from the word that the previous block read, and only the previous block's own lookup
   holds it back under rule 1, not the lookup of the block that sends it. A start block closes the open carry with no
   update.
5. Allocation. When the base table provided and the mask or straddle flag disagreed, the tagged entry at the block's tagged
   index is written with the block's tag, the verified mask, carry 0 (15 when the block straddles) and both counters 0.
   When that victim's mask counter is 3, only its counters are written, the mask counter at 2 and the carry counter at 2 if
   it was 3, as in the branch sequence predictor of "Caching and Predicting Branch Sequences for Improved Fetch
   Effectiveness", section 3. The mask counter alone protects the victim because a block that is always followed by a
   taken branch never trains its carry.
6. A mismatch always lowers both counters of the entry that made the wrong prediction by one, in addition to any
   allocation, so that entry predicts neither its mask nor its carry until it is trained again. The lowering takes the
   place of the word's own change to the counter, and is not added to it. This holds with CTRL.TRAIN at 0 too. A wrong
   start or straddle lowers the checked block's providing entry, in the block's own word. A wrong entry byte alone lowers
   only the previous block's entry, in the carry word of rule 4, which is then sent even when the previous block closed
   its carry. That word lowers the mask counter from its value after the previous block's own update, and the carry
   counter from the word that the previous block read. A block fetched again that reads a lowered entry therefore waits
   for the verifier. After a wrong entry byte whose previous block does not straddle, the block fetched again is the
   checked block, entered as a start block, so its entry byte is not predicted, and it may use its own prediction. Every
   word of a mismatch cycle except the allocation is a priority word. A lookup that met a pending write is never
   confident, so it never mismatches.

The words of one cycle (the previous block's carry word, the block's own word, the allocation) enter the retrain request
register at edge 5 and then the four-place write queue, in that order. Each word enables in the write mask only the fields
that its rule sets (the mask with its tag, the carry, either counter), and an allocation enables the whole word unless it
protects its victim. A counter that rises, falls or is lowered is enabled only when its value changes, so one that stays
at 0 or 3 keeps what the table holds. The queue writes the oldest word and, when it targets the other table, the next one,
at each edge. Words are never reordered, so a priority word is never overtaken by an older word to the same entry. Free
places are counted after the oldest word's write at that edge, and a second word written at the same edge frees its place
from the next edge. A priority word needs one free place and any other word two, so other words never take the last place
and are dropped and counted in DROP instead. A priority word always finds a place: a mismatch removes every younger block,
so priority cycles are at least seven cycles apart, other words leave at most three places taken, and the queue writes at
least one word at the edge where priority words arrive.

Sweep
-----

After the ``clk`` reset and on a clear command, the retrain logic writes a zero word with a full mask to row *r* of all twelve
banks in cycle *r*, for 128 cycles. ``fetch_ready`` is low while it runs, lookups during it are unconfident, the request
register and the queue are discarded at its start, and updates made during it are dropped without being counted. The
queue's write at the edge where a clear command starts the sweep is still made and counted in UPDATE. A zero word has both
counters at 0, so nothing is predicted from a swept entry.

Block buffer and credits
------------------------

The eight-entry block buffer is written at edge 1 from the fetch port registers, into the entry named by the block's tag.
Each entry learns its starts from the prediction register at edge 2 when the mask is used, or from the verifier at edge 4.
Its straddle flag and carry are set at edge 2 from the used mask or carry, replaced at edge 4 by its own verification, and
replaced again by the next block's verified entry byte. At its verification a block that does not straddle gets flag 0 and
carry 0. A block that straddles keeps a predicted carry only when the prediction also said that it straddles, with a count,
and otherwise gets flag 1 with the carry unknown, so that its straddling instruction waits for the next block's entry byte.
An entry is freed when its last group leaves the pick.

``fetch_ready`` is a register whose next value is 1 when the occupied entries, the block in the port registers and a block that
may be accepted at this edge leave room for one more (``buffer_used + s0_valid + fetch_ready <= 7``). It never depends on
``fetch_valid`` in the same cycle. In a stream of one block a cycle whose predictions are used a block holds its entry for two
edges, and a waiting block for four, so the buffer holds at most six blocks and ``fetch_ready`` stays high. The remaining
places absorb blocks of more than four instructions and decode stalls.

Steering
--------

Each cycle the pick takes the oldest block with instructions left and its next four starts. It reads the prediction register
directly, so that a used prediction registered at edge 2 is picked in stage 2. An instruction's length is the distance to
the next start, and the last instruction's length is ``32 - start`` when it does not straddle and ``32 - start + carry``
when it does. The straddling instruction joins the block's last group only when the next block is in the buffer and the
carry is known. Otherwise the group leaves without it and it follows in a group of its own. The pick takes the flag and the
carry from the block's buffer entry, including what the entry learns in the same cycle, so a waiting block is delivered on
its verified flag. A carry that the entry does not know is taken from the next block's entry byte in its verification stage
3 (the carry-in select, taken by the pick in the same cycle), or from its verified entry byte in its stage 4. A next block
that is a start block drops the straddling instruction, except after a kill that removed a sequential next block whole,
whose verified entry byte already gave the carry. The pick register holds the 46-byte source of the group (the block
followed by the next block's first 14 bytes), so the crossbar in stage 3 depends on no buffer entry that may be freed. Each
slot's window comes from a five-level byte shifter, and bytes at or past the length are zero. The two-entry output stage
holds the groups for decode. Its second entry's fill state, registered with ``dec_ready``, stalls the pick, so that after
``dec_ready`` falls at most one more group is loaded. The pick register and both output entries keep a flag for a group
whose last slot is a straddling instruction. Slots 1 to 3 of ``dec_slot`` are zeroed by their ``dec_slot_valid`` bits at the
port, because a slot emptied by a kill keeps its bytes in the register.

Kill, redirect and flush
------------------------

The compare in stage 4 gives ``mismatch_prev`` (the entry byte, that is the previous block's carry, was wrong) and
``mismatch_self`` (the stored mask at and after the verified entry byte, or the used straddle flag, was wrong).
``mismatch_prev`` is checked for every sequential block whose entry byte came from the previous block's used carry, whether
or not its own mask was used, and ``mismatch_self`` only for a block whose mask was used. The kill is their OR, gated by the
flush register, and ``kill_tag`` is the tag of the block in stage 4. The kill reaches every valid bit of every unit in the
same cycle and clears them at edge 5: the port registers, every prediction and verification stage, the buffer entries from
``kill_tag`` on, and the groups of those blocks in the pick, the pick register and both output entries. At the same edge
the redirect register takes the block's entry address, ``dec_kill`` and ``dec_kill_tag`` are loaded, and the tag counter
returns to ``kill_tag``. ``fetch_ready`` is low in the redirect cycle, and the next block accepted is a start block whatever
``fetch_start`` says.

A wrong entry byte is not charged to the whole previous block, whose older instructions decode may have taken any number of
cycles before this block came. When the previous block's verified straddle flag is 1, ``kill_straddle`` is set with the
kill, and only the previous block's straddling instruction is removed with the younger blocks. Steering clears its slot in
the group being picked, in the pick register and in both output entries (the highest slot valid of a flagged group of tag
``kill_tag - 1``), removes a group left empty, and never sets the keep flag below, so the start block fetched again drops it
from the buffer. The redirect register takes the straddling instruction's address, held from the previous block's stage 4,
``dec_kill_tag`` takes the previous block's tag and ``dec_kill_straddle`` is 1. When the previous block does not straddle,
its last instruction was delivered as ending inside it, on the flag of its own verification or on a used flag that its own
compare confirmed, and is right, so only the checked block is removed and fetched again from byte 0.

A kill that removes a sequential block whole while its predecessor is kept sets a keep flag with the block's tag, and the
block fetched again under that tag is entered in the buffer as a sequential block. Its predecessor's straddling instruction
is then delivered with the carry that the removed block's verification gave. The flag is cleared when that block is entered,
and by a flush or a reset, so the first block after either is entered as a start block.

``fetch_flush`` goes into a register at the west pins. At the edge where it is sampled, the redirect register is not loaded,
the tag counter does not return to ``kill_tag`` after a kill at that edge, and no block is accepted. In the next cycle the
flush register is 1. It gates ``dec_valid``, ``dec_slot_valid`` and ``dec_kill`` at the east pins and the redirect load,
and clears every valid of every unit at the following edge. The write queue is kept.

Instruction length rules
------------------------

The verifier finds the length of an x86-64 instruction in 64-bit mode from its first 15 bytes.
An instruction is read in this order: legacy prefixes and REX, the opcode with its escape bytes or its VEX or EVEX payload, the ModRM byte, the SIB byte, the displacement and the immediate.
Its length is the number of bytes that these rules give, limited to 15.
The rules below are complete, so every byte sequence has exactly one length.
Where they differ from a processor (an undefined opcode, a prefix that the processor would reject), the rule here is the one the hardware follows.

Prefixes
~~~~~~~~

The legacy prefixes are F0, F2, F3, 2E, 36, 3E, 26, 64, 65, 66 and 67, and the REX prefixes are 40 to 4F.
Any number of them may precede the opcode, in any order and with repeats, and each one adds a byte to the length.
The first byte that is neither is the opcode byte (or the first byte of an escape, VEX or EVEX sequence).

A 66 or a 67 anywhere among the prefixes has its effect, and only these two legacy prefixes change a length.
REX.W (bit 3 of a REX byte) counts only when its REX byte is the last prefix, directly before the opcode byte.
A REX followed by another prefix, legacy or REX, is ignored.

Opcode maps
~~~~~~~~~~~

The opcode byte selects one of the following forms.

.. list-table::
   :header-rows: 1

   * - First opcode byte
     - Bytes up to and including the opcode
     - Map of the opcode
   * - 0F, then 38
     - 3 (0F 38 op)
     - 0F38
   * - 0F, then 3A
     - 3 (0F 3A op)
     - 0F3A
   * - 0F, then any other byte
     - 2 (0F op)
     - 0F
   * - C5
     - 3 (C5, one payload byte, op)
     - VEX map 1
   * - C4
     - 4 (C4, two payload bytes, op)
     - VEX map given by bits 4:0 of the first payload byte
   * - 62
     - 5 (62, three payload bytes, op)
     - EVEX map given by bits 2:0 of the first payload byte
   * - any other byte
     - 1
     - one-byte map

C4, C5 and 62 always start VEX and EVEX sequences in 64-bit mode, and their payload bytes are taken whatever their values.
XOP is not supported, so 8F is always POP with a ModRM byte.
The sequence 0F 0F is a 3DNow! instruction and is listed in the 0F map: a ModRM byte follows the second 0F, and a one-byte immediate ends the instruction.

ModRM, SIB and displacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ModRM byte directly follows the opcode byte.
The bytes that follow it depend on its mod (bits 7:6) and rm (bits 2:0) fields.

.. list-table::
   :header-rows: 1

   * - mod
     - rm
     - SIB
     - Displacement
   * - 11
     - any
     - no
     - none
   * - 00
     - 100
     - yes
     - 4 bytes when SIB.base (bits 2:0) is 101, else none
   * - 00
     - 101
     - no
     - 4 bytes (RIP-relative)
   * - 00
     - other
     - no
     - none
   * - 01
     - 100
     - yes
     - 1 byte
   * - 01
     - other
     - no
     - 1 byte
   * - 10
     - 100
     - yes
     - 4 bytes
   * - 10
     - other
     - no
     - 4 bytes

A 67 prefix selects 32-bit addressing, which has the same ModRM and SIB forms in 64-bit mode, so it never changes these bytes.
The moves to and from control and debug registers (0F 20 to 0F 23, marked ``mr``) take their ModRM byte as a register form whatever its mod field, with neither SIB nor displacement.

Immediates
~~~~~~~~~~

The immediate follows the displacement.
Its size is given by the class in the opcode tables.

.. list-table::
   :header-rows: 1

   * - Class
     - Bytes
   * - ib
     - 1
   * - iw
     - 2
   * - iw ib
     - 3 (ENTER)
   * - iz
     - 4, or 2 when a 66 prefix is present and REX.W is 0
   * - iv
     - 8 when REX.W is 1, otherwise 4, or 2 when a 66 prefix is present
   * - mo
     - 8, or 4 when a 67 prefix is present (the moffs of A0 to A3)
   * - rel32
     - 4 whatever the prefixes, because near branches have a 32-bit displacement in 64-bit mode
   * - g3b
     - 1 when ModRM.reg (bits 5:3) is 000 or 001, otherwise none (F6)
   * - g3z
     - as iz when ModRM.reg is 000 or 001, otherwise none (F7)

Opcode tables
~~~~~~~~~~~~~

In the tables below the row gives the high hex digit of the opcode byte and the column its low digit.
Each cell gives the ModRM byte and the immediate class with this key.

.. list-table::
   :header-rows: 1

   * - Entry
     - Meaning
   * - m
     - ModRM follows the opcode, no immediate
   * - m ib, m iz, m g3b, m g3z
     - ModRM follows, then the immediate of the class
   * - mr
     - ModRM follows and is always a register form
   * - ib, iw, iz, iv, mo, iw ib, rel32
     - no ModRM, immediate of the class
   * - \-
     - neither ModRM nor immediate
   * - inv
     - invalid in 64-bit mode, neither ModRM nor immediate
   * - pfx, rex
     - legacy prefix, REX prefix
   * - esc, vex2, vex3, evex
     - start of a longer opcode (see Opcode maps)

An opcode marked ``inv`` takes its prefixes and its opcode bytes (one byte in the one-byte map, 0F and the opcode byte in the 0F map) and nothing more.
This covers the opcodes that are invalid in 64-bit mode and the undefined ones.

.. list-table:: One-byte map (map 0)
   :header-rows: 1
   :stub-columns: 1

   * -
     - x0
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
     - x8
     - x9
     - xA
     - xB
     - xC
     - xD
     - xE
     - xF
   * - 0x
     - m
     - m
     - m
     - m
     - ib
     - iz
     - inv
     - inv
     - m
     - m
     - m
     - m
     - ib
     - iz
     - inv
     - esc
   * - 1x
     - m
     - m
     - m
     - m
     - ib
     - iz
     - inv
     - inv
     - m
     - m
     - m
     - m
     - ib
     - iz
     - inv
     - inv
   * - 2x
     - m
     - m
     - m
     - m
     - ib
     - iz
     - pfx
     - inv
     - m
     - m
     - m
     - m
     - ib
     - iz
     - pfx
     - inv
   * - 3x
     - m
     - m
     - m
     - m
     - ib
     - iz
     - pfx
     - inv
     - m
     - m
     - m
     - m
     - ib
     - iz
     - pfx
     - inv
   * - 4x
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
     - rex
   * - 5x
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 6x
     - inv
     - inv
     - evex
     - m
     - pfx
     - pfx
     - pfx
     - pfx
     - iz
     - m iz
     - ib
     - m ib
     - \-
     - \-
     - \-
     - \-
   * - 7x
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
   * - 8x
     - m ib
     - m iz
     - inv
     - m ib
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - 9x
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - inv
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Ax
     - mo
     - mo
     - mo
     - mo
     - \-
     - \-
     - \-
     - \-
     - ib
     - iz
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Bx
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - iv
     - iv
     - iv
     - iv
     - iv
     - iv
     - iv
     - iv
   * - Cx
     - m ib
     - m ib
     - iw
     - \-
     - vex3
     - vex2
     - m ib
     - m iz
     - iw ib
     - \-
     - iw
     - \-
     - \-
     - ib
     - inv
     - \-
   * - Dx
     - m
     - m
     - m
     - m
     - inv
     - inv
     - inv
     - \-
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - Ex
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - ib
     - rel32
     - rel32
     - inv
     - ib
     - \-
     - \-
     - \-
     - \-
   * - Fx
     - pfx
     - \-
     - pfx
     - pfx
     - \-
     - \-
     - m g3b
     - m g3z
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - m
     - m

.. list-table:: Two-byte map (0F)
   :header-rows: 1
   :stub-columns: 1

   * -
     - x0
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
     - x8
     - x9
     - xA
     - xB
     - xC
     - xD
     - xE
     - xF
   * - 0x
     - m
     - m
     - m
     - m
     - inv
     - \-
     - \-
     - \-
     - \-
     - \-
     - inv
     - \-
     - inv
     - m
     - \-
     - m ib
   * - 1x
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - 2x
     - mr
     - mr
     - mr
     - mr
     - inv
     - inv
     - inv
     - inv
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - 3x
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - inv
     - \-
     - esc
     - inv
     - esc
     - inv
     - inv
     - inv
     - inv
     - inv
   * - 4x
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - 5x
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - 6x
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - 7x
     - m ib
     - m ib
     - m ib
     - m ib
     - m
     - m
     - m
     - \-
     - m
     - m
     - inv
     - inv
     - m
     - m
     - m
     - m
   * - 8x
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
     - rel32
   * - 9x
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - Ax
     - \-
     - \-
     - \-
     - m
     - m ib
     - m
     - inv
     - inv
     - \-
     - \-
     - \-
     - m
     - m ib
     - m
     - m
     - m
   * - Bx
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m ib
     - m
     - m
     - m
     - m
     - m
   * - Cx
     - m
     - m
     - m ib
     - m
     - m ib
     - m ib
     - m ib
     - m
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Dx
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - Ex
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
   * - Fx
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m
     - m

Every opcode in the 0F38 map takes a ModRM byte and no immediate.
Every opcode in the 0F3A map takes a ModRM byte and an ib.
This holds for the undefined opcodes of these maps too.

VEX and EVEX
~~~~~~~~~~~~

After a VEX or EVEX payload every opcode takes a ModRM byte, except VZEROUPPER and VZEROALL (VEX map 1, opcode 77), which have none.
The immediate depends on the map alone, with no 66 or REX.W effect.

.. list-table::
   :header-rows: 1

   * - Map
     - Opcodes with an ib
     - Opcodes without ModRM
   * - VEX map 1 (C5, or C4 with map 00001)
     - 70, 71, 72, 73, C2, C4, C5, C6
     - 77
   * - VEX map 3 (C4 with map 00011)
     - all
     - none
   * - VEX, any other map value (00000, 00010, 00100 to 11111)
     - none
     - none
   * - EVEX map 1 (001)
     - 70, 71, 72, 73, C2, C4, C5, C6
     - none
   * - EVEX map 3 (011)
     - all
     - none
   * - EVEX, any other map value
     - none
     - none

The EVEX compressed displacement is still one byte.

Length limit
~~~~~~~~~~~~

When the rules give more than 15 bytes, the length is 15 and the next instruction is taken to start 15 bytes after this one.
This can happen only with redundant prefixes.
Note that the rules read the instruction's bytes in order, and a byte that they need at offset 15 or beyond already makes the length greater than 15.
The length is therefore a function of the instruction's first 15 bytes, and 15 prefix bytes in a row give a length of 15.

Starts in a fetch block
~~~~~~~~~~~~~~~~~~~~~~~

A fetch block holds 32 bytes, numbered 0 to 31, and the byte stream of consecutive sequential blocks is continuous.
The first start of a block is its entry offset.
Each later start lies at the previous start plus that instruction's length, as long as it is below 32.
The last instruction of the block starts at the last such start s and has length L.
It straddles into the next block when s + L is greater than 32, and its carry count is then s + L - 32 (1 to 14), otherwise the carry count is 0.
Only starts from 18 to 31 can straddle.
A start block takes its entry offset from its address, and a block that follows without a start takes the previous block's carry count as its entry offset.

The verified mask has a 1 at each start, at or after the entry offset, and 0 elsewhere.
For example, a block with entry 30 and bytes 48 89 at 30 and 31 straddles at 30, and if the next block begins with E5 the instruction MOV r/m64, r64 with ModRM E5 has length 3, so the next block's entry offset is 1.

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
asynchronous reset. The synchroniser samples the reset pin with two flip-flops of the domain's clock, so both the assertion
and the release reach the logic as levels of that clock, and no logic reads a raw reset. A reset takes hold after the
second rising edge at which its pin is sampled low (the third if the first sample is metastable), and the registers take
their reset values at the next edge. Until then the domain runs as normal. The synchronisers are not scanned and are
bypassed by ``scan_mode``, which hands the raw resets to the registers in ``shift``.

The transfer outputs are gated with the synchronised reset of their domain: ``fetch_ready``, ``dec_valid``,
``dec_slot_valid``, ``dec_kill``, ``redirect_valid`` and ``fill_out_valid`` with that of ``rst_n``, and ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` with that of ``presetn``. No transfer therefore completes at the edge where the registers
behind a port take their reset or while the reset is held, and every output still changes only just after an edge of its
clock. When ``rst_n`` falls while the block runs, the ports work as usual in the two or three cycles before the synchronised
assertion. A block accepted in them is dropped by the reset with every other block in flight, and a group, redirect or fill
beat offered in them is valid. An APB transfer that completes in the matching ``pclk`` cycles after ``presetn`` falls was
served in full. At power-up the synchroniser flip-flops start unknown, so the gated outputs are undefined until the second
edge of their clock with the reset pin low, and the neighbours ignore them until then.

Clock gates are the kit's ICG cells behind ``ibp_clock_gate``, with the test enable on ``scan_en``. They gate only payload
registers that have no reset (block buffer data, slot data, fill data, and the macro clocks by their enables). Valid bits,
pointers, counters and state stay on ungated clocks, so every reset reaches them.

The ``clk`` reset alone clears the pipeline, the block buffer, the output stage, the write queue and the counters, restores
CTRL, keeps ``fetch_ready`` low until the sweep ends, and leaves the APB side running. It also reaches the ``pclk`` domain
through a reset synchroniser of its own, clocked by ``pclk``. The APB side rejects with ``pslverr`` a transfer that starts
while it sees the ``clk`` reset, and ends with ``pslverr`` a transfer whose request is up when it sees the reset from the
third ``pclk`` edge after the request rose. A ``clk`` reset shorter than a ``pclk`` cycle may pass between two ``pclk``
edges unseen, so the ``clk`` side covers it. A request that is already high when its reset ends is answered with an error
and no access, and the ``clk`` side then takes no request until it has seen the request low. An answer given before the
reset is held through it, so its data cannot change while the APB side takes it. The outcomes for the requester are listed
in the interface description.

A ``pclk`` reset alone returns the handshake to idle after three settling edges and leaves the ``clk`` side predicting with
its control registers unchanged, as long as the requester drops ``apb_psel`` when ``presetn`` falls. A transfer still
selected at the first two ``pclk`` edges after ``presetn`` falls, or the first three when the first sample is metastable,
may be made.

The table lists every crossing between the two clocks and from the asynchronous reset pins.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - pin
     - ``clk``, ``pclk``
     - A two-flop reset synchroniser in each domain
   * - ``presetn``
     - pin
     - ``pclk``
     - A two-flop reset synchroniser
   * - APB request
     - ``pclk``
     - ``clk``
     - A level from its own flip-flop into a two-flop synchroniser
   * - APB acknowledge
     - ``clk``
     - ``pclk``
     - A level from its own flip-flop into a two-flop synchroniser
   * - Address, write flag, write data
     - ``pclk``
     - ``clk``
     - Held while the request is high and read only under the synchronised request
   * - Read data, error
     - ``clk``
     - ``pclk``
     - Held while the acknowledge is high and taken only under the synchronised acknowledge

Clock tree
----------

The ``clk`` tree is an H-tree for the ungated registers with a tree of its own below each payload clock gate, each gate
placed at the centre of its registers. The macros' clock gates stay out of the tree while it is built. Each is then placed
beside its macro clock pin, the two gates of each macro are hung on a buffer of their own, and those buffers on one trunk
for each of the two channels between the macro columns, placed at the centre of the channel's gates. Each trunk joins the
register tree as a branch, on the net from which its macro clock pins arrive nearest the registers' mean, so that they
meet the macro rule in the table below. Each macro clock gate is then sized for its 25 fF pin (ICGx8DC), which keeps the
pin inside the tree's slew target.

No clock net has a load farther than the clock reach from its driver. A far load in the tree builder's own nets moves
to a new buffer at its parent's level, halfway between the buffer above the parent and the load. A far load of the nets
above the branches (the entry, root, trunk and feed nets) takes a lead buffer halfway along its run, after the branches
are balanced, and late trunks' gates are upsized again with the leads in place. The tree is routed on M5 to M7 and
estimated with M5's RC. Its wires keep the default width and spacing, with no non-default rule, so that the extracted
wires have the neighbours that the set-up's layer capacitance counts and the global-route estimate of clock arrival
holds.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Target, at SS on estimated wires
     - Value
     - Reason
   * - Clock slew at every pin of the clock network, buffer and gate pins as well as register and macro pins
     - 55 ps
     - The constraints hold every clock pin to 65 ps at every corner (the kit's clock limit is 60 ps at TT), and
       routing moves a pin's slew by up to a tenth of the estimate either way.
   * - Clock reach, from a clock driver to each of its loads (Manhattan)
     - 60 um
     - On the extracted route a load up to 63 um from a BUFx12 or BUFx16f saw at most 54 ps at SS, and loads 68 to
       121 um out saw 64 to 82 ps, while the estimate read such runs up to 30 ps fast (run ``freeze-9``).
   * - Skew between the registers of ``clk``
     - 60 ps
     - Port budgets count from the mean arrival, and sign-off holds every port register within 62.5 ps of it. Skew also
       sets the hold buffers.
   * - Latency at registers and macro pins
     - 420 ps
     - The 5% early and late derates cost a tenth of the tree's uncommon part on every path.
   * - Macro clock pins (``rclk`` and ``wclk`` of each of the 12 macros, 24 pins)
     - A propagated clock, no later than the mean arrival at the ``clk`` registers plus 10 ps
     - A late macro clock eats into the hold of the data written into the macro, whose view has a flat 50 ps input hold, and
       delays the read data into the registers. A macro pin may arrive earlier, because an early clock costs only setup on
       the writes into the macro, which have large slack.

``scripts/clock_report.tcl`` gives each clock's latency range, mean and skew, the macro pins apart, and the worst clock
slew, and it is run after the tree and on the extracted route. It fails when the slow corner misses the skew, latency or
macro target. The SDC holds the clock pins to 65 ps and data pins to 280 ps at every corner, 40 ps inside the kit's 320 ps,
so that each repair step works to them. ``scripts/check_clock_slew.tcl`` holds every pin of the clock network, from the
clock ports through buffers and gates to the register and macro clock pins, to the SDC's clock-path limit on the routed
design, in both modes at SS, TT and FF (``make clock-slew-check``). The timer's own slew check leaves the clock-path
limit out on a propagated clock, so that check is the one that sees it.

Scan
----

Each domain has its own chains, 15 on ``clk`` and one on ``pclk``, with no chain crossing domains and none ending on a
synchroniser's first stage. Scan flip-flops replace the plain ones after synthesis, and the chains are stitched by location
after global placement. Once the tree is built they are stitched again by clock leaf: the leaves follow a snake over the
die and each leaf's flip-flops follow it in turn, so that most shift paths start and end on one leaf and need no hold
buffer.

Size
----

The RTL is frozen at the synthesis of run ``freeze-1`` in ``runs/``. Later RTL changes need a reason from a report, a
review or a failing test, and each is recorded with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - At RTL freeze
   * - Cells after synthesis
     - 64,642 standard cells, of which 8,508 flip-flops, and 12 macros
   * - Standard-cell area, plain flip-flops
     - 7,770 um2
   * - Standard-cell area, scan flip-flops
     - 8,458 um2
   * - Macro area
     - 3,371 um2
   * - Taps
     - 2,875
   * - Core, for 46% starting utilisation at 1.5 to 1
     - 197.69 um by 131.76 um (26,048 um2)
   * - Die, with a 1.08 um margin on each side
     - 199.85 um by 133.92 um (26,764 um2)

The planned size of 50,000 cells and 9,500 flip-flops is corrected to this count. Steering takes most of the cells, in the
four slot windows, and the verifier most of the rest, in the stage-0 byte classification that all 46 lanes read. LANES at
16 is not built, because it would pace acceptance to one block in two cycles and put waiting blocks at seven cycles, which
the rate and latency targets do not allow. The top stops elaboration on any LANES other than 32.

Floorplan
---------

The outline is a 1.5 to 1 rectangle sized for 46% starting utilisation, counted on the placed design before the clock tree
with scan flip-flops, taps and macros over the core. The core and die at RTL freeze are given under `Size`_, and
``freeze-1`` placed at 46.6%. Data flows from west to east.

- The twelve macros form a block of four columns and three rows at the centre, 63.4 um by 104.9 um. Columns face in pairs, MY
  on the left and R0 on the right, so each pair's pins (all on the macro's left edge, on M4) face a shared channel of 14 um
  for the read select, the write drivers and the macros' hold buffers. The two pairs stand back to back. No macro is
  rotated by 90 degrees. Each macro has a 1 um hard halo.
- The west region holds the fetch port registers, the index and folding logic, the redirect register and the verifier.
- Steering takes the east region, with the output registers at the east edge, and the prediction registers and the retrain
  control sit between it and the macro block.
- The fill pins lie over the steering region, bit for bit at the same x on the north and south edges on M5, so each fill
  wire runs straight down. Stage 1 is placed along the north edge and stage 2 along the south edge.
- APB, resets and the scan ports sit at the south-west, and ``clk`` enters at the middle of the south edge.

Signal routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, M7 straps of 0.544 um
on a 10.8 um pitch that carry M8 down to M6, M8 straps of 1.6 um on a 10.8 um pitch, and M9 straps of 1.6 um on a 7.2 um
pitch, the two rails alternating every 3.6 um. M8 and M9 are the block's supply pins. The macros' M4 supply pins are joined
by M5 straps on a 2.16 um pitch. Every via array from M6 upwards has a cut pitch of 0.11 um (0.114 um from M8 to M9), since
the default arrays break the kit's 45 nm via spacing. The connection from M5 straight to M8 through stacked vias, which
broke the M6 width and V6 spacing rules in ``freeze-1``, is gone.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its M9 straps continue the chip's top mesh and are
fed by the flip-chip bumps above the block. Each rail has a row of bumps every 50 um, the ``VSS`` rows halfway between the
``VDD`` rows, and a bump every 43.2 um along a row, which puts each bump on every sixth M9 strap of its rail. The block
therefore sees 15 ``VDD`` and 10 ``VSS`` bumps over its outline, and each 16 um bump pad feeds its strap at three points
along the pad. The static drop of 3% per rail is the block's own share, from the bumps to the cells, and is judged at the
sign-off workload's power with each SRAM counted at 1.5 mW on top of its Liberty power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap x (um)
     - Bump rows y (um)
   * - ``VDD``
     - 16.88, 60.08, 103.28, 146.48, 189.68
     - 16.7, 66.7, 116.7
   * - ``VSS``
     - 6.08, 49.28, 92.48, 135.68, 178.88
     - 41.7, 91.7

Timing budgets
--------------

A port budget is the part of the cycle that the block may use between the port and its first or last register, so the SDC's
external delay is the period less the budget, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - External delay
   * - ``fetch_*`` inputs, ``dec_ready``
     - 560 ps
     - 690 ps
   * - ``fetch_ready``, ``redirect_*``
     - 625 ps
     - 625 ps
   * - ``dec_*`` outputs
     - 560 ps
     - 690 ps
   * - ``fill_in_*``, ``fill_out_*``
     - 500 ps
     - 750 ps
   * - ``apb_*``
     - 4 ns
     - 6 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5 ns
     - 5 ns

Every budgeted port meets a register near its pin, through at most a gate or two of logic (the flush into the redirect
register, the reset and flush gates on the handshake outputs, the slot zeroing on ``dec_slot``, ``dec_ready`` into the
output stage). Ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF. Each stage from placement through route
carries a setup margin on top of the 40 ps uncertainty, removed step by step so that route closes on the sign-off figure.
The margins cover what each later step costs: the clock tree's skew and the move from ideal to propagated clocks after
placement, the hold buffers and routing detours after the tree, and the step from estimated to extracted wires after global
route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
   * - Placement
     - 80 ps
     - none (ideal clocks)
   * - Clock tree
     - 50 ps
     - 5 ps
   * - Global route
     - 25 ps
     - 5 ps
   * - Detailed route
     - none (sign-off figure)
     - none
   * - ECO on the extracted route
     - 5 ps
     - 10 ps

Hold repair at each stage keeps that stage's setup margin, since a delay cell on a shared input net would otherwise take
setup down to zero on another load of the net. The ECO's margins cover the step from the flow's extraction to sign-off's.
In ``freeze-1`` sign-off read the hold of a scan input 6.4 ps worse than the ECO had, so its hold margin is 10 ps.

The result required at the end is that the extracted slow-corner WNS after route is no worse than the post-tree WNS less the
tree's margin, and no more than 40 ps better.
