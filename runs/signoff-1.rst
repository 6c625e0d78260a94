signoff-1: the whole sign-off on freeze-1
=========================================

``signoff run signoff/ibp.toml -j 6 --record`` on the final database and GDS of ``freeze-1``, at commit 67834f2, in both
modes (``func`` and ``shift``) at SS, TT and FF. The timing checks were then run again (``--only
slack,sdc,constrained,exceptions``) after one constraint was corrected, as the second part of this record says.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, macros, grid, routing, lvs, equiv, crossings, corners, parasitics
     - pass
   * - bench, gatesim, coverage, mutants, power
     - pass (gatesim 24 of 24 on both netlists; mutants 27 of 30 and 20 of 20)
   * - antenna, frozen, rebuilt
     - not applicable (the kit has no antenna rules; nothing is frozen or rebuilt)
   * - slack
     - fail: hold at SS on one scan input, and the resets' bypass path to the outputs in shift
   * - electrical
     - fail: slew at 37 to 67 pins per corner
   * - ir
     - fail: VDD 3.11%
   * - drc
     - fail: two rules in the grid's stacked vias
   * - rtl
     - fail: 1,444 registers not proved equal to the RTL
   * - clocks
     - fail: one clock pin at 71 ps of slew at TT
   * - exceptions
     - fail in this run only: the constraints were corrected while it ran, and its audit read the new file against the
       old one's line numbers. The rerun at the corrected constraints judges them.

::

    fail hold/func/SS: -0.001206 ns (at least 0), scan_in[5] to u_verify/carry_length_2[0][18]$_DFF_P_/SI; 1 of 18630 endpoints miss
    fail output_setup/shift/SS: -4.1591 ns (at least 0), rst_n to fetch_ready; 9 of 1244 endpoints miss, by 36.9 ns in all
    fail slew/func/SS: 53 pins over; worst u_retrain/_7756_/Y 0.4529 ns (at most 0.32), u_retrain/_7755_/Y 0.4448 ns (at most 0.32)
    fail drop/VDD: 3.1071 % (at most 3), 21.7 mV at u_base_table/g_bank[2].u_sram/u_macro (105.102, 32.64)
    fail rule/M6.W.2: 101 of 'Max. vertical width of M6 : 640nm' at (163.38, 67.88) in ibp, ...; stock blocks have none
    fail rule/V6.S.1-2-3: 6554 of 'Min. spacing between V6 : 45nm' at (168.94, 74.01) in ibp, ...; stock blocks have none
    fail registers: 1444 of 8608 registers' next states differ from the RTL: u_verify.block_length_2[1][0], ...
    fail slew/func/TT: 71.019 ps (at most 60), u_steer/g_entry[0].data[232]$_DFF_P_/CLK; 1 of 8508 pins over

Setup meets at every corner: +23.3 ps on ``clk`` at SS, the flow's own extracted figure to 0.1 ps. The worst hold path is
the scan input of chain 5 into its first flip-flop at SS, 1.2 ps short, which the flow's ECO read 6 ps better. In
``shift`` the synchroniser bypass carries ``rst_n`` to the nine gated handshake outputs, and the one-cycle bound that the
constraints put on every path from a reset pin (1.25 ns, less the 5 ns output delay) could not be met. The tester ignores
those outputs while it shifts, so the constraints now give that path the shift cycle's output budget, as they already did
for ``presetn`` into the APB outputs. The rerun of the timing checks at the corrected constraints leaves only the hold
miss:

::

    FAIL  slack        34 of 36 items passed, 564 s
        fail hold/func/SS: -0.001206 ns (at least 0), scan_in[5] to u_verify/carry_length_2[0][18]$_DFF_P_/SI; 1 of 18630 endpoints miss
        fail hold/shift/SS: -0.001206 ns (at least 0), scan_in[5] to u_verify/carry_length_2[0][18]$_DFF_P_/SI; 1 of 18630 endpoints miss

The slew misses sit on high-fanout nets such as the kill fan-out in ``u_retrain``. The flow's last slew repair runs at
global route on estimated wires, and the ECO stage repairs timing only, so the next run adds slew repair to the ECO. The
drop on VDD peaks at a base-table macro halfway between two rows of VDD bumps, 0.11 points over. The DRC markers are all in
the stacked vias from the M5 straps up to the M8 straps, whose default cut arrays break the V6 spacing and the M6 width
rules, and need a cut pitch of their own as the M8 to M9 connection has. The ``rtl`` check finds 208 registers whose next
state differs from the RTL, starting at lane 1's registered lengths in the verifier and running on through the start chain,
and 1,236 without a partner, while ``equiv`` proves the final netlist equal to the synthesised one and the bench passes on
both netlists. The difference therefore lies between the RTL and its synthesis, and it has not been analysed yet. Every
miss stands in ``signoff/pending`` with its figure. The figures of this run are in ``runs/signoff.csv``.
