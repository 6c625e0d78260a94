Instruction length rules
========================

The verifier finds the length of an x86-64 instruction in 64-bit mode from its first 15 bytes.
An instruction is read in this order: legacy prefixes and REX, the opcode with its escape bytes or its VEX or EVEX payload, the ModRM byte, the SIB byte, the displacement and the immediate.
Its length is the number of bytes that these rules give, limited to 15.
The rules below are complete, so every byte sequence has exactly one length.
Where they differ from a processor (an undefined opcode, a prefix that the processor would reject), the rule here is the one the hardware follows.

Prefixes
--------

The legacy prefixes are F0, F2, F3, 2E, 36, 3E, 26, 64, 65, 66 and 67, and the REX prefixes are 40 to 4F.
Any number of them may precede the opcode, in any order and with repeats, and each one adds a byte to the length.
The first byte that is neither is the opcode byte (or the first byte of an escape, VEX or EVEX sequence).

A 66 or a 67 anywhere among the prefixes has its effect, and only these two legacy prefixes change a length.
REX.W (bit 3 of a REX byte) counts only when its REX byte is the last prefix, directly before the opcode byte.
A REX followed by another prefix, legacy or REX, is ignored.

Opcode maps
-----------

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
---------------------------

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
----------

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
-------------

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
------------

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
------------

When the rules give more than 15 bytes, the length is 15 and the next instruction is taken to start 15 bytes after this one.
This can happen only with redundant prefixes.
Note that the rules read the instruction's bytes in order, and a byte that they need at offset 15 or beyond already makes the length greater than 15.
The length is therefore a function of the instruction's first 15 bytes, and 15 prefix bytes in a row give a length of 15.

Starts in a fetch block
-----------------------

A fetch block holds 32 bytes, numbered 0 to 31, and the byte stream of consecutive sequential blocks is continuous.
The first start of a block is its entry offset.
Each later start lies at the previous start plus that instruction's length, as long as it is below 32.
The last instruction of the block starts at the last such start s and has length L.
It straddles into the next block when s + L is greater than 32, and its carry count is then s + L - 32 (1 to 14), otherwise the carry count is 0.
Only starts from 18 to 31 can straddle.
A start block takes its entry offset from its address, and a block that follows without a start takes the previous block's carry count as its entry offset.

The verified mask has a 1 at each start, at or after the entry offset, and 0 elsewhere.
For example, a block with entry 30 and bytes 48 89 at 30 and 31 straddles at 30, and if the next block begins with E5 the instruction MOV r/m64, r64 with ModRM E5 has length 3, so the next block's entry offset is 1.
