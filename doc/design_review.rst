Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each fault
below was shown with its failing case, and the plan was fixed before the RTL was written. Bench runs are named by their
plusargs (``test=NAME``). Runs and records under ``runs/`` are named by their folder.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - No work was done in the cycle after acceptance, so a block that waits for the verifier reached decode after edge 7,
       one cycle over the limit. Every refetched block and every block after the sweep was hit.
     - serious
     - Work starts in stage 0. Used predictions reach decode after edge 4, waiting blocks after edge 6, the redirect leaves
       after edge 5.
     - Bench latency assertion on every block, in ``test=cold`` and ``test=mismatch``.
   * - R2
     - A four-entry queue behind a registered ``fetch_ready`` accepted four blocks in five edges, so a trained stream of
       short blocks ran at 80% and a waiting stream at 57%.
     - serious
     - An eight-entry block buffer, written at acceptance and freed at the block's last pick, with credits counted on free
       entries.
     - ``test=workload`` prints ``rate_pct``. ``test=cold`` asserts that ``fetch_ready`` never falls while decode is ready.
   * - R3
     - A straddling instruction sent with the next block made a pair of four-instruction blocks take three cycles, while the
       rate figure still printed 100.
     - serious
     - Every instruction is sent with the block where it starts, its window taken from the block and the next block's first
       14 bytes. The ideal in the rate figure counts instructions that start in each block.
     - The A/B pair in ``test=straddle``, and straddling blocks in ``test=workload``.
   * - R4
     - Every verified block queued a write, and a lookup that met a queued write was unconfident, so in a one-block loop
       every lookup met the previous instance's write and the loop never used its prediction.
     - serious
     - Updates are sent only when they change the entry, and the search covers the retrain request stage and the queue.
     - Trained loop in ``test=workload`` (four-cycle latency on every block after training).
   * - R5
     - With a registered ``dec_ready`` and one output register, a one-cycle decode stall let the next group overwrite the
       one that was held.
     - serious
     - A two-entry output stage, with the registered ``dec_ready`` stalling the pick one cycle later.
     - ``test=backpressure`` with single-cycle and long stalls, and the exactly-once scoreboard in every run.
   * - R6
     - A flush sampled at the edge where a mismatch's redirect was loaded let the redirect leave after fetch had flushed.
     - serious
     - A flush sampled at that edge, or held in the flush register at the next one, cancels the redirect.
     - ``test=flush``, with the flush in the same cycle as a mismatch and one cycle before and after it.
   * - R7
     - A block predicted with carry 0 whose last instruction straddled sent it with a short length. Only the next block
       mismatched, its kill kept the wrong slot, and the refetch repeated it. The reverse case dropped the instruction.
     - serious
     - Each block's compare checks its own straddle flag, and a wrong carried-in length is charged to the block where the
       instruction starts, which is removed, fetched again and retrained.
     - Straddle mispredictions in both directions in ``test=mismatch``, with the exactly-once scoreboard.
   * - R8
     - A ``clk`` reset during an APB write answered ``pslverr``, yet the stale request wrote CTRL after the reset. A read
       returned a value that the register never held.
     - serious
     - The ``clk`` reset reaches the APB side through its own synchroniser, which ends the transfer with ``pslverr`` and
       ignores the acknowledge and data. The ``clk`` side waits for the request to fall after its reset.
     - ``test=reset``: APB transfers overlapping ``rst_n``, and an access in the first cycle after it ends.
   * - R9
     - Registers behind clock gates missed their synchronous reset. A gated counter read X after reset, and a held
       ``dec_valid`` survived a reset and delivered a stale block.
     - serious
     - Clock gates hold only payload without reset. Valids, pointers, counters and state are on ungated clocks.
     - The four-state reset simulation, and reset during decode backpressure in ``test=reset``.
   * - R10
     - ``fetch_ready`` high in the cycle when ``rst_n`` fell completed a transfer into a register being reset.
     - minor
     - Handshake outputs are gated by the raw reset.
     - Bench assertion that no transfer completes at or after the reset edge, in ``test=reset`` and ``test=preset``.
   * - R11
     - A base-table mismatch whose tagged allocation met a saturated victim only decremented the victim, so the refetch
       repeated the mismatch.
     - minor
     - A mismatch update always lowers the providing entry's counter.
     - ``test=mismatch``: every refetched block waits for the verifier and never repeats its mismatch.
   * - R12
     - Choosing the lane count by cell count could give 16 lanes, which halves acceptance and puts waiting blocks at seven
       cycles.
     - serious
     - LANES is 32, and the planned size is corrected to the count at 32.
     - First synthesis count in ``runs/``, and ``rate_pct`` from ``test=workload``.
   * - R13
     - Two rows of six macros with 14 um channels needed 92 um of height against 58 um available.
     - serious
     - A block of four columns and three rows at the centre, pairs facing shared 14 um channels, about 66 um by 105 um.
     - The floorplan check in CI (macro positions, orientations and channels), and the taps in ``signoff run --early``.
   * - R14
     - The outline was sized before the scan swap, so the placed design started at 49% instead of 46%.
     - serious
     - The core is sized with the scan swap and the taps added, and the starting utilisation is taken on the placed design.
     - The floorplan check in CI measures the starting utilisation on the placed database.
   * - R15
     - The south macro row needed R180, which the plan's orientations excluded.
     - minor
     - Replaced by R13. Orientations are R0 and MY, never rotated by 90 degrees.
     - The floorplan check in CI holds the orientations.
   * - R16
     - Scan ports had no delays, leaving unconstrained endpoints in ``shift``.
     - minor
     - ``scan_in`` and ``scan_out`` have 5 ns each way in ``shift``, and ``scan_en`` and ``scan_mode`` are held by case
       analysis.
     - The flow fails on an unconstrained endpoint, and ``signoff run --early`` checks both modes.
   * - R17
     - The kit's flow marks the scan flip-flops and clock gates don't-use, and the set-up script may only remove cells.
     - minor
     - Scan flip-flops come from the scan swap and clock gates from instantiation, and both stay don't-use for synthesis
       and repair.
     - The scan shift simulation through every chain.
   * - R18
     - Sign-off adds 1.5 mW to each macro's Liberty power, so the grid must carry about 5.8 mW a macro with ungated clocks.
     - minor
     - Macro clocks are gated by their enables, and the grid is sized for the sum.
     - ``signoff`` power and ir on the routed design.
   * - R19
     - The kit's model of the macro is single-ported and ORs writes.
     - minor
     - The project's own two-port model stands behind ``ibp_sram_2p``.
     - Every bench run, and gate-level simulation, use that model.
   * - R20
     - The carry loop (straddle start, select, add, group composition) was estimated at 950 ps over a tall lane column.
     - note
     - The verifier is placed compactly, in four groups of eight lanes around the composition.
     - Placed timing at the slow corner on the trial netlist, in ``runs/``.

APB handshake change
--------------------

The planned handshake was changed during design, because a ``clk`` reset of three cycles can fall between two ``pclk`` edges
and leave the two sides waiting for each other, and because a short reset in the setup phase let a write be made that was then
answered with ``pslverr``. In the change, the ``clk`` side answers a request that is already high when its reset ends with an
error and no access, and the ``pclk`` side follows the answer it gets. The change was reviewed against the requirements alone,
by cycle-level simulation of each reset in each phase of a transfer.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - A read is answered, and a minimum ``rst_n`` pulse that no ``pclk`` edge sees then changes the held read data and
       error 20 ps before the ``pclk`` edge that takes them, so ``prdata`` can mix two values.
     - serious
     - The answer and its data are held through the ``clk`` reset while the request is still high.
     - ``test=reset`` (APB transfers overlapping ``rst_n``, checked for a value the register never held).
   * - A2
     - A requester that keeps ``psel`` high after ``presetn`` falls can start a CTRL write in the two ``pclk`` cycles before
       the synchronised reset takes hold.
     - minor
     - None in the design. APB keeps ``psel`` low during reset, and the interface description states the window.
     - None.
   * - A3
     - A write made just before a ``clk`` reset is answered with ``pslverr``, and CTRL holds the written value until the reset
       reaches it, for up to 36 ns.
     - note
     - The interface description promises no effect that remains after the ``clk`` reset.
     - ``test=reset``.

Straddle flag change
--------------------

The plan tied the straddle flag to the carry counter. A block that is always followed by a taken branch never learns its
carry, because only a sequential next block reveals it, so its straddle flag was never predicted and dropping its straddling
instruction cost a pick cycle (``rate_pct`` 99 on seven of a hundred bench seeds). A straddle or carry mismatch also left the
mask counter at 3, so the refetched block still used its mask. In the change the straddle flag is predicted with the mask, a
carry of 15 records a straddle of unknown length, and every mismatch lowers the charged entry's counters. The change was
reviewed against the requirements alone by working blocks, table words and updates through it by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A mismatch word built from the lookup's read is written before an older ordinary word to the same entry, which then
       restores a saturated carry counter, and the carried-in mismatch repeats.
     - serious
     - None needed: the write queue is in order, so the mismatch word is always written after every older word. The order is
       now stated in the specification.
     - ``test=mismatch`` (no refetched block repeats its mismatch).
   * - S2
     - A mask mismatch lowered only the mask counter, so the refetched block still used its carry, which its removed next
       block had never checked, and could be charged again.
     - serious
     - A mismatch lowers both counters of the charged entry.
     - ``test=mismatch`` (every refetched block waits for the verifier).
   * - S3
     - A straddle flag predicted by the carry alone killed a block whose every start came from the verifier.
     - minor
     - The block's own compare checks the flag only when the mask was used. A used carry is checked by the next block.
     - ``test=mismatch`` and ``test=branch``.
   * - S4
     - A tagged victim whose carry never trains (always followed by a taken branch) was never protected from eviction.
     - minor
     - The mask counter alone protects a victim.
     - None beyond the bench's training runs. The hash makes a directed case hard to build from the ports.
   * - S5
     - A stored carry of 15 on a block that no longer straddles seemed to wait for the mask counter to decay.
     - note
     - None: a carry counter of 0 already replaces the carry with 0 at the block's own stage 4. The rule is stated.
     - ``test=mismatch`` (straddle goes).
   * - S6
     - Whether a mismatch's lowering adds to the update's own counter change was not stated.
     - note
     - The specification states that it replaces it.
     - None.

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five cases, none of them run at the time. Each was then worked
through the design as built and given a directed bench run or a structural check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A block killed by its own mask mismatch while the older block's straddling instruction still waits for it seemed to
       leave that instruction with no next block, so that the refetched start block would drop it.
     - serious
     - None needed: the pick keeps the older straddler after a kill that removes a sequential next block, and the killed
       block's verified entry byte already gave the carry, so the straddler leaves with the refetched block.
     - ``test=kill_straddle``, with and without a decode stall.
   * - C2
     - A wrong carried-in length charged the previous block, whose other instructions decode may have taken any number of
       cycles before, since its straddling instruction waits for the next block, which can miss in the cache. The kill then
       replayed them.
     - serious
     - The kill removes the checked block, every younger block and only the previous block's straddling instruction, and
       the redirect goes to that instruction's own address. ``dec_kill_straddle`` tells decode to drop only that
       instruction of the block tagged ``dec_kill_tag``.
     - ``test=late_carry``, and a decode-side assertion in every run that no kill reaches an instruction taken before the
       acceptance of the block whose check raised it.
   * - C3
     - A loop block that ends in a taken branch with a straddling instruction after it never learns its carry, so a
       straddle flag kept in the carry count mismatched on every iteration.
     - serious
     - None needed: the straddle flag is predicted with the mask counter, and a carry of 15 stands for a straddle of
       unknown length, as recorded in S3 and S4 above.
     - ``test=loop_straddle`` (no mismatch after training, rate at its ideal).
   * - C4
     - Two waiting blocks back to back, the first ending in a straddling instruction: the carry came from the second
       block's stage 3 in the cycle of the first block's pick, so the straddler left alone a cycle later and the second
       block reached decode seven cycles after its acceptance.
     - serious
     - The second block's stage-3 entry byte is forwarded to the pick in the same cycle, so the straddler joins its
       block's last group and the second block is picked in the next cycle.
     - ``test=wait_straddle``, and the latency assertion on every block (blocks at seven cycles in ``test=straddle`` fell
       from 214 to 0).
   * - C5
     - The outputs ``fetch_ready``, ``dec_valid``, ``dec_slot_valid``, ``redirect_valid`` and ``fill_out_valid`` were gated
       with the raw ``rst_n`` and ``apb_pready`` with the raw ``presetn``, so they could change at any point of the
       neighbours' cycle. The APB part of the case does not hold: the ``clk`` reset reaches the ``pclk`` logic only as a
       level of a two-flop synchroniser that samples both edges.
     - serious
     - The outputs, and ``dec_kill``, are gated with the synchronised reset of their domain, so they change only after a
       clock edge. The ports run as usual for the two or three cycles before the synchronised reset takes hold.
     - ``test=reset_phases`` and the four-state reset simulation (minimum-length resets at several phases of an APB read),
       and the ``crossings`` check, whose entries list every crossing. The check does not see a reset pin that reaches an
       output port, because no register lies behind it in the block, so that part rests on the simulation.

Straddle kill, straddler forwarding and reset gating
----------------------------------------------------

The fixes for C2, C4 and C5 change the architecture, so they were reviewed the same way, against the requirements and the
changed documents alone. A further fault was found while the documents were settled against the RTL (D8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A waiting block whose carry prediction was used and disagrees with its own verified straddle flag seemed to deliver
       its last instruction with a length that the straddle kill could not find.
     - note
     - None needed in the RTL: a waiting block is picked no earlier than its own verification, which replaces the flag,
       and keeps a predicted carry only when the prediction also said it straddles. The documents now state which
       source wins.
     - ``test=carry_only``: a waiting block whose used carry 0 meets a straddle and whose used carry 3 meets none. One
       straddle kill and one kill from byte 0 of the next block, with every length checked.
   * - D2
     - The ``dec_kill`` text could be read as keeping the younger blocks when ``dec_kill_straddle`` is 1.
     - minor
     - The port text says what decode drops from block ``dec_kill_tag`` and from every later block.
     - ``test=late_carry``.
   * - D3
     - The interface checked the entry byte only when the checked block's own prediction was used, which would lose bytes
       after a wrong used carry followed by a waiting block.
     - note
     - None needed in the RTL, which checks every sequential block whose entry byte came from a used carry. The interface
       says so.
     - ``test=mismatch`` (wrong carries followed by waiting blocks).
   * - D4
     - A lone straddler behind a group of the same block is offered a cycle after the figure that the change stated.
     - minor
     - The figure counts from the later of the next block's edge 5 and the block's previous group.
     - The latency assertion of the bench.
   * - D5
     - At power-up the gated outputs are unknown for two edges, while the text called outputs in that window valid.
     - minor
     - The documents limit that claim to a reset asserted while the block runs and state that the outputs are undefined
       until the second edge after power-up.
     - Four-state reset simulation, which checks the outputs from that edge.
   * - D6
     - Several reset figures left out the third edge of a metastable first sample.
     - minor
     - Every figure gives the second edge, or the third.
     - None; a timing fact of the synchroniser.
   * - D7
     - Smaller gaps: the flush and reset effect on the keep flag, the fill bus during reset, the APB start rule after
       ``presetn``, the whole-block kill of the pick register, the live tag span.
     - note
     - Each is now stated in the documents as the RTL does it.
     - ``test=flush``, ``test=fill``, ``test=preset``.
   * - D8
     - A wrong entry byte sent no lowering word when the previous block's own check had closed its carry (a stored carry
       of 0 on a block that straddles, or a block that does not straddle). With CTRL.TRAIN at 0 the refetched straddler
       used the same carry, and the kill repeated without end.
     - serious
     - A wrong entry byte always sends the lowering word of the previous block's entry, as a priority word.
     - ``test=train_off``: with CTRL.TRAIN at 0 the wrong entry byte is killed once and the refetched block waits. With
       the old condition the kill repeats every eight cycles.

Sign-off misses of freeze-1
---------------------------

Run ``freeze-1`` reached GDS and its sign-off (``signoff-1``) failed on eight classes. Each was traced to its cause before
the next run, ``freeze-2``, which carries every fix below on the frozen RTL. K9 was found by the sign-off of that run,
and ``eco-2`` reran the ECO stage of ``freeze-2`` with the fixes of K4 and K9. K10 was found by the sign-off of
``eco-2`` and K11 by the ECO of ``freeze-3``, which carries the fixes of K7 and K9 from a clean checkout. K12 is the
cause of K11, traced on the databases of ``freeze-4``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The rtl check found 1,444 of 8,608 registers unproved. Yosys's memory pass had widened seven arrays into wide
       words (``u_verify.block_length_2`` by 16, the event counters by 4), so the register named
       ``block_length_2[1][0]`` held word 16 and was compared with the RTL's word 1. The logic was right, which is why
       the bench and equiv passed. Everything fed by those registers then differed too.
     - serious
     - Synthesis maps every array to flip-flops before the memory pass (``flow/synth_keep_names.tcl``), so each
       register keeps its word's name.
     - ``tests/synth_names/run.sh``, which fails without the hook. The rtl check of ``signoff-2`` proves every register.
   * - K2
     - Register latency at SS spread by 85 ps and the macros' clock pins came 90 ps after the registers' mean, because
       the macro gates hung one level above a leaf behind a buffer and their own gate delay. Macro inputs then needed
       hold buffers.
     - serious
     - Targets in the settings (clock slew 55 ps, skew 100 ps, latency 420 ps at SS on estimated wires), level
       balancing, and each macro gate beside its macro pin, moved up the register tree until the macro pin is no later
       than the registers' mean plus 10 ps. ``scripts/clock_report.tcl`` reports every run.
     - ``freeze-2``: skew 97.0 ps, latency 264.8 to 361.8 ps, macro pins 268.4 to 295.2 ps at SS extracted, clock
       slew 34.8 ps at TT.
   * - K3
     - ``scan_in[5]`` missed hold by 1.2 ps at SS, and 2,143 of 3,440 hold endpoints after the tree were scan inputs,
       because chains were stitched by location before the tree existed.
     - serious
     - Chains are stitched again by clock leaf after the tree. Hold repair keeps each stage's setup margin, and the ECO
       keeps 10 ps of hold for the step to sign-off's extraction. The constraints now choose their reference register
       for port delays after the parasitics are loaded.
     - ``freeze-2``: 241 hold cells in all, against about 4,870. ``signoff-2``: hold +14.1 ps at SS and +8.8 ps at FF.
   * - K4
     - 53 pins over 320 ps at SS, worst on the kill fan-out in ``u_retrain``, because the last slew repair ran on
       global-route estimates and the constraints set no slew limit.
     - serious
     - The SDC limits data to 280 ps and clocks to 65 ps, so every stage repairs to them, and the ECO repairs design
       rules on the extracted route before setup and hold. That was not enough in ``freeze-2``: the ECO ran its repair
       after the incremental global route had started, on estimated wires, and 114 pins on the tagged table's write
       data stayed over 280 ps at SS. The ECO now lists the slow nets on the extracted wires and buffers their loads in
       groups before the incremental route starts.
     - ``signoff-2``: 114 pins over. ``eco-2`` and ``signoff-3``: none.
   * - K5
     - Static drop on VDD was 3.11% at a base-table macro halfway between two rows of VDD bumps, mostly along the one M9
       strap that carried the bump's current.
     - serious
     - M9 at three times the strap density with the rails alternating every 3.6 um, M8 at twice, and M7 straps that join
       M8 to M6 over the whole core. The bumps stay where the integration notes put them.
     - ``signoff-2``: VDD 0.97%, VSS 0.98%.
   * - K6
     - 6,655 DRC markers (M6.W.2, V6.S.1-2-3) in the stacked vias from M5 straight to M8, whose M6 landing took the
       M8 strap's 1.6 um width and whose default cut arrays stood 34 nm apart.
     - serious
     - No stacked via from M5 to M8. M7 straps take M8 down to M6, and every array from M6 up has a cut pitch of
       0.11 um, checked with the kit's deck on a window of the new grid before the run.
     - ``signoff-2``: no marker.
   * - K7
     - 48 of the 500 worst endpoints differed by more than 5% between the global-route estimate and the extracted
       route, all paths into output ports. ``freeze-2`` showed the cause: data paths agree within about 1 ps, and the
       clock nets, on sparse M5 to M7 and partly under the tree's double-spacing rule, are estimated with 12 to 30% more
       capacitance than routed, so every clock arrival is estimated about 40 ps late.
     - minor
     - Measured on the route of ``freeze-2``, per clock net, the set-up's layer capacitance times the routed length
       against the extracted wire capacitance: the 53 nets under the double-spacing rule came out 35% high, the 882
       others 6% high. The tree is now built with ``-apply_ndr none``, so its wires have the neighbours that the layer
       capacitance counts. The layer RC stays as the set-up derives it.
     - ``make rc-check`` on ``freeze-2``: 126 of 500 over 5%. On ``freeze-3``: none over, median 1.05%, worst 4.62%.
       Detailed routing also fell from 90 to 27 minutes and from 28.3 to 13.6 GB.
   * - K8
     - The stage-margin result must still hold with the changed tree and repair.
     - note
     - None needed.
     - ``make margin-check`` on ``freeze-2``: +34.3 ps within +12.3 to +52.3 ps.
   * - K9
     - Three scan inputs meet their chain's first flip-flop with no buffer, found by ``signoff-2``: the chains are
       stitched again after the tree onto the port's own net, past the port buffer that placement added.
     - minor
     - The ECO gives every input port that meets logic directly a buffer at its pin. The stitch now starts from the
       output of the scan input's port buffer, so the tree stage keeps the buffer in the chain.
     - ``signoff-2``: three ports. ``eco-2`` and ``signoff-3``: none, by the ECO's buffers. ``freeze-3``: the ECO finds no bare scan input, only ``scan_en`` and ``scan_mode``, which placement's port
       buffering leaves bare; ``signoff-4``: a buffer at every port.
   * - K10
     - The planted fault ``scan_si_cross`` went uncaught in ``signoff-3``: that run named the build folder by an
       absolute path, so the fault crossed two scan inputs in the real database while the scan test read the
       project's default database, which was undamaged.
     - minor
     - The fault's command names the database that its build step damages (``SCAN_ODB=$build/place.odb``), and
       whole sign-off runs use the project's own build folder.
     - ``signoff-3``: fault missed. ``signoff-4``: all three faults caught.
   * - K11
     - The ECO's detailed route stopped with DRT-1231 on ``u_verify/lane[2].u_lane/_091_/B``, a pin without an access
       point, on a cell and a net that the ECO had not touched. Routing again in the same session passed the pin but
       kept 192 shorts through 64 iterations.
     - serious
     - The ECO writes its edited database and routes it in a session of its own (``flow/eco_route.tcl``); a route
       that stops on a pin without an access point runs again in a new session with that pin's net rerouted, never
       twice for one pin. The route's summary counts the router's markers.
     - ``freeze-3``: the second session routed clean in four iterations.
   * - K12
     - The stop of K11 needs no ECO edit. The first detailed route had cut the wire of ``u_verify/body_kind[117]`` at
       x = 63.840 um, where two of its routing windows met, and that joint lies inside the M2 pin B of the untouched
       XOR2x1 (63.409 to 63.869 um). An incremental route sets up every window with the stored wires, ties the pin to
       the window east of the joint, finds none of the pin's access points there and stops. ``5_2_route.odb`` with
       one far net unrouted stops the same way.
     - serious
     - Before the incremental route, ``flow/eco_route.tcl`` removes the wires of every net with a joint on a gcell line
       inside a pin of its own net (41 nets on the ECO of ``freeze-4``), so the router builds them from their access
       points. The retry of K11 stays for any other stop.
     - ``drt-1231``: that case stops, and routes clean with the one net unrouted. The ECO of ``freeze-4`` with the
       scan routes in one session.

Review of release 1.0
---------------------

A review of release 1.0 found seven faults, H1 to H7, each fixed at its cause for release 1.1. Run ``freeze-6``
carries every fix from a clean clone, and ``signoff-8`` is its sign-off run. The build itself showed three more, H8 to
H10. Run ``freeze-7``, a second build from a clean clone, carries the fixes of H8 and H10 and the first of H9; H9 is
open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The release's SDC could not be read by the chip's flow. ``make release`` copied the block's own constraints, which
       source the sign-off command's ``/opt/signoff/sdc.tcl`` and count every port delay from a register's clock pin
       inside the block (``at_mean_arrival``), so a reader without that script stops at the first ``source``, and one
       with it measures the registers of whatever design it has loaded.
     - serious
     - ``make views`` writes each mode's SDC for each corner from the final database (``flow/release_sdc.tcl``) as plain
       SDC that stands alone: clocks on the ``clk`` and ``pclk`` ports, case analysis, uncertainty, drivers, loads, slew
       limits, derates and the exceptions with their reasons, and port delays against the port clocks with the
       reference register's late arrival folded into each ``-max`` and its early arrival into each ``-min``. A limit
       that leaves clock latency out is lowered by the same arrival on the outputs it names. The release carries these
       four files instead of the block's own, which are unchanged.
     - ``make views-test`` (``RELEASE-SDC``) on ``freeze-4``: each of the four files reads without an error or a warning
       in ``sta`` with the Liberty, ``ibp.v`` and the SPEF, and every port's setup and hold slack and the block's worst
       slacks equal those of the block's own constraints within 1 ps (largest difference 0.044 ps). Copies with the
       ``fetch_`` setup budget 10 ps tighter, with the script sourced, with ``dec_ready`` misspelled, and the block's
       own func SDC each fail.
   * - H2
     - Hold at FF was +4.1 ps at sign-off on ``fill_in_data[317]`` into ``u_fill_pipe/stage1_data[317]``, under the
       ECO's own 10 ps margin, and the integration notes asked the top level to repair it. The ECO repaired hold to
       10 ps on the estimated wires of its new cells, and its route then took 7.5 ps (+2.5 ps at FF on its extraction).
     - minor
     - When the ECO's extraction leaves setup or hold under the stage's margins, the stage runs a second round of
       repair on that extraction, with its own route (``flow/eco.tcl``). The ask is dropped from the integration notes.
     - ``eco-3``, the ECO of ``freeze-4``'s route with the fix: the second round was taken, and its repair could not move the setup-limited ``fill_in_data[317]`` path on release 1.0's tree (+2.5 ps at FF). ``freeze-5``: the first round left +9.2 ps at FF, the second repaired 17 endpoints and left +10.0 ps.
       ``freeze-6``: the first round left +9.4 ps, the second edited 6 cells and left +10.0 ps, which ``signoff-8``
       reports as the block's hold at FF.
   * - H3
     - Placement left ``scan_en`` and ``scan_mode`` without a port buffer, because ``buffer_ports`` passes over inputs
       that case analysis holds, and only the ECO added them.
     - minor
     - Placement buffers both ports itself with ``insert_buffer`` at each pin (``scan(held_ports)``), ahead of repair.
     - ``freeze-5`` and ``freeze-6``: each of the two ports drives one BUFx2 from placement on, and the ECO finds no
       bare input port (``input ports without a buffer: 0`` in its log). ``signoff-8``: a buffer at every port.
   * - H4
     - The ECO's route stopped on DRT-1231 at ``u_verify/lane[2].u_lane/_091_/B``, a cell the ECO had not touched,
       and was started again.
     - serious
     - The cause is a stored wire joint inside the pin, a router fault shown on the smallest case; see K12.
     - ``drt-1231``; ``freeze-5`` and ``freeze-6``: both rounds of each ECO routed in one session each, with no stop.
   * - H5
     - The top declares ``LANES`` and reads it nowhere, so a top level that sets it to 16 gets the 32 lanes without a
       warning.
     - minor
     - The top stops elaboration on any ``LANES`` other than 32 with a ``$fatal`` that gives the reason, and with an
       instance of a module that does not exist, which also stops Verilator where its warnings are not fatal. The
       synthesised netlist is unchanged byte for byte.
     - ``tests/lanes/run.sh`` in ``make ci``: ``LANES`` at 32 elaborates and at 16 stops, in Yosys's ``read_slang``,
       Verilator and Icarus. On the RTL before the fix, LANES at 16 elaborates in all three and the test fails.
   * - H6
     - The block had no spare cells, so a metal-only change after tape-out would have had no gates to use.
     - minor
     - Placement puts a group of two INVx2, two NAND2x1, two NOR2x1, a BUFx2 and a DFFHQNx1, inputs tied to a
       TIELOx1 of their own and the flop on ``clk``, at each point of a 30 um grid outside the macros' halos: 20 groups,
       180 cells. A 30 um grid keeps every cell within 30 um of a group. The integration notes list the groups with
       their locations.
     - ``scripts/spare_list.tcl`` on ``freeze-6``'s final database: 20 groups, 180 cells (40 each of INVx2, NAND2x1
       and NOR2x1, 20 each of BUFx2, DFFHQNx1 and TIELOx1), at the places of ``freeze-5``. The cells count in
       ``signoff-8``'s cell and power figures (``runs/power-2.rst``).
   * - H7
     - CI took 1,669 s at the last landing of release 1.0, over its 20-minute aim.
     - minor
     - Each CI check is a make target of its own under ``make -j8``, synthesis and placement run with jemalloc, the
       grid check runs beside global placement, and two repeated constraint checks are removed. No check was dropped
       and every database through placement is unchanged byte for byte.
     - ``.ci/run`` from a fresh clone with an empty ``HOME``: 1,696 s before, 1,080 s after (flow description, section
       "Continuous integration").
   * - H8
     - ``signoff-7`` failed on two of its faults, which could not run their clean case on ``freeze-6``: the scan
       shift on the placed database stopped because that netlist does not compile (placement names each spare group's
       tie net like its tie cell, ``spare_08_tie``), and the SLVT fault's swap was refused by the spare cells'
       dont_touch.
     - serious
     - Both faults break the final database, which ``make signoff`` judges with the same two checks, and the SLVT fault
       clears dont_touch in its copy before the swap. Placement names each tie net apart from its tie cell
       (``spare_08_tie_net``) from commit ``10a3e13`` on, so every database's netlist compiles, and the final stage
       stops on a net named like an instance in place of renaming it.
     - ``signoff run --only faults`` at ``fb343f4`` on ``freeze-6``: 3 of 3 pass, each clean case passing and each
       fault caught. ``signoff-8`` at ``dfc01ff``. ``freeze-7`` at ``87eff96``: the final stage found no such net,
       and ``signoff-9`` passes ``faults``.
   * - H9
     - The RC correlation check fails on ``freeze-6``: worst 7.52% against 5%, 39 of 500 endpoints over, median
       2.81% (4.62% and 1.05% in release 1.0).
     - minor
     - Open. The technology set-up's layer RC now takes the extraction rules' wire resistance, where the kit's
       ``setRC.tcl`` gave M2 to M4 up to half as much again, which had put long M2 to M4 nets up to 17 ps over their
       extracted delay (commit ``6a64d5f``). On ``freeze-6``'s route that leaves one endpoint over (6.34%), and
       ``freeze-7`` misses with 5 over (7.89%). The rest is the clock nets, which extract at 0.83 of their
       global-route estimate (about 25 ps at a register), and long upright wires to the east edge's output buffers,
       which extract at about 0.1 fF/um against the table's 0.15 to 0.17. A capacitance fitted on the signal nets
       makes it worse on both routes; scaling the clock nets apart passes on ``freeze-7``'s route and leaves 13 over on
       ``freeze-6``'s.
     - ``make signoff`` on ``freeze-7`` (``rc_correlation`` FAIL); ``make rc-study`` on both builds
       (``runs/rc-study-1.rst``, ``runs/rc-study-2.rst``); ``tb/pending``.
   * - H10
     - The rebuilt tree's skew at SS is 61.1 ps on ``freeze-6`` against its 60 ps target (59.2 ps on ``freeze-5``).
     - minor
     - The stage-two fill gate's trunk, 24 ps late on the root net and 46 ps early on the entry net, now hangs on a
       feed line of two BUFx4 from the entry net, which the tree stage chooses for the least register spread among the
       root net and the feed lines it tries (commits ``0623481`` and ``87eff96``). The leaf of two registers under
       ``u_steer``'s pick gate stays, at the early end.
     - ``cts-5``: 40.3 ps of spread at the tree stage, 55.6 ps on the root net. ``freeze-7``: skew 58.7 ps at SS
       on the extracted route, ``make clock-check`` passing; the early end is that leaf (245.0 ps) and the late end the
       stage-one fill registers (303.7 ps), so the margin to the target is small.

Review of release 1.1's second build
------------------------------------

A review of the two flow changes that ``freeze-7`` carries, the tree stage's feed line and the layer RC's resistance,
with the RC study's scripts, read the code and worked each case on paper and on ``freeze-7``'s stored results. It
found no fault that stops the flow or builds a wrong netlist, and these:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The feed line's choice depends on the order of its trials: each trial is set against the best so far, so the
       1 ps band can drift. Trials of spread and error (40.0, 20), (40.9, 10), (41.8, 5) after the root net keep the
       third, 1.8 ps above the least spread, where the stated rule keeps the second.
     - minor
     - Open. Keep every trial's result, take the least spread, then the least error within 1 ps of it. The stage
       script is left as ``freeze-7`` built it until its next change, since an edit restarts the stage.
     - The review replayed ``cts-5``'s logged trials under both rules: the same choice, two BUFx4 and ICGx1. No test
       of the order yet.
   * - J2
     - The feed line's trials run before the tree's slew repair, which may resize the feed buffers afterwards, and the
       second buffer's halfway point is not kept out of the macros: for a trunk at (155.5, 66.4) it would fall inside
       the macro of column 3, row 0, and detailed placement would move it about 4.5 um.
     - note
     - Open: leave the feed buffers out of the slew repair or repair inside each trial, and keep the halfway point out
       of the macros' halos.
     - ``freeze-7``: both feed buffers stayed BUFx4, at (99.9, 2.4) and (132.5, 4.1), outside every macro.
   * - J3
     - The stage's comment and the flow description said the feed line is tried only where the entry net would make
       the trunk early, which no code checks; the settings' comment says the feed is chosen for the free-running mean,
       where the rule takes the least spread first; the flow description's settings table lacked
       ``cts(feed_buffers)``.
     - minor
     - The flow description now states the rule as coded and lists ``cts(feed_buffers)``. The comments in the stage
       script and the settings wait for their next change, since an edit to either restarts stages.
     - Reading ``doc/flow.rst``, section "Stages", against ``flow/cts.tcl``.
   * - J4
     - From before the feed line: the tree stage divides by the number of macro clock gates, so a block without
       macros stops, and it places the entry buffer and the first feed buffer just above the clock pin, which assumes
       a pin on the south edge.
     - note
     - Open; ibp has twelve macros and its clock pin on the south edge.
     - None.
   * - J5
     - The technology set-up's comment quoted the study's 6.34% beside the check's 39 endpoints as one result, and
       cited a run record that holds neither.
     - minor
     - The comment now gives the check's figures on both builds and the study's on ``freeze-6``'s route, each with
       its run. The set-up's output is unchanged byte for byte.
     - The set-up run again on the kit gives the same seven files as ``freeze-7``'s.
   * - J6
     - The vias keep ``setRC.tcl``'s resistance while the wires take the extraction rules', since the rules have no
       via figure and the technology LEF none either; the effect on the estimate is not measured.
     - note
     - Open.
     - None.
   * - J7
     - The RC study chose its 500 endpoints afresh, on port budgets counted from another reference register, so its
       counts differed from the check's (58 against 39 on ``freeze-6`` with the kit's RC, 3 against 5 on
       ``freeze-7``), and it dropped endpoints that the extracted list lacked without a word.
     - minor
     - ``scripts/rc_estimate.tcl`` now times the stage's own listed endpoints, and ``scripts/rc_study.py`` takes the
       check's 500 by the stage's slack and fails on one without an extracted delay.
     - ``rc-study-1``: the ``kit`` line repeats the check on ``freeze-6`` (7.52%, 39 over); ``rc-study-2``: the
       ``rules`` line repeats it on ``freeze-7`` (7.89%, 5 over).
   * - J8
     - 33 endpoints stand twice in the global-route stage's list with different arrivals (``u_apb/prdata_q[0]``: 318.2
       and 488.9 ps), and the RC correlation check keeps the last line of each. All of them sit above 900 ps of slack,
       outside the 500 today; one inside would be judged on the wrong path.
     - minor
     - Open in the check: keep each endpoint's lowest slack, with a failing case in ``tests/cases``. The study already
       keeps the lowest.
     - None yet.
   * - J9
     - The study printed a signed median beside the check's median of the absolute error under one name.
     - note
     - The study's lines now say ``signed median``.
     - ``rc-study-1``, ``rc-study-2``.

Findings after release 1.1's second build
-----------------------------------------

Reading ``freeze-7``'s RTL, clock reports and constraints against the specification gave the findings below. The RTL
mend and the flow changes go into one new build from synthesis, run ``freeze-8``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A wrong entry byte lowered the checked block's own entry. Stage 1 cut the provider's stored mask at the
       predicted entry byte, so at stage 4 every stored start below that byte looked missing: the own word lowered the
       mask counter, a base-table provider allocated a tagged entry, and the verifier's mask compare raised
       ``mismatch_self`` for a used mask. A block fetched again after a wrong entry byte then waited for the verifier
       (first group after edge 6, where its own trained entry allows edge 4), and a straddle case wrote two more table
       words than the rules give.
     - serious
     - Stage 1 keeps the stored mask, so the block's own update, its allocation and the verifier's compare judge it
       at and after the verified entry byte (commit ``e2e7ec1``). Steering still takes the predicted starts from the
       predicted entry byte.
     - Bench tests ``wrong_entry`` and ``wrong_entry_straddle`` on the mismatch line: on the RTL before the mend, the
       block fetched again offers its first group 6 cycles after acceptance, UPDATE grows by 3 where 2 are expected,
       and the straddle case writes 21 words where the rules give 19; all pass after it. ``signoff-10`` on
       ``freeze-8``.
   * - L2
     - The clock report read 12 of the 24 macro clock pins, because ``all_registers -clock_pins`` gives only
       ``rclk`` on this macro, and the specification's macro row asked for pins within the registers' range, which no
       check read and ``freeze-7`` missed (macro pins from 237.8 ps against registers from 245.0 ps at SS).
     - minor
     - The clock report and the clock tree record take ``rclk`` and ``wclk`` of every macro by name, the report fails
       when one has no propagated clock, takes them into the slew, and holds them at SS to no later than the
       registers' mean plus 10 ps, the rule the specification now states (commits ``c0a3dfd`` and ``99be3b8``).
     - The fault ``macro_clock_late`` (eight delay cells ahead of the macros' trunk) makes the report fail with
       ``macro pins late``. ``make clock-check`` on ``freeze-8``: 24 pins from 240.3 to 256.8 ps at SS, against the registers' mean of 271.0 ps plus 10 ps, CLOCK PASS.
   * - L3
     - Setup at SS and hold at FF through the macros rest on the macro's typical-only view, derated by 10%, and the
       documents gave them as signed-off results. The kit's cells slow by a factor of 1.36 from TT to SS, and a read
       that slowed the same way would come out about 56 ps later than the timer assumes.
     - serious
     - The README, release notes and integration notes mark every figure that depends on the macro's timing at SS or
       FF as an estimate and say what the derate leaves out. ``make macro-timing`` gives the margin through a macro
       pin (commit ``4c20aca``).
     - ``make macro-timing`` on ``freeze-8``: setup at SS +278.9 ps out of the macros and +67.4 ps into them, hold at FF +187.5 ps out and +14.6 ps in.
   * - L4
     - The specification called the macro read into steering the block's longest path, and rested the macro clock rule
       on it.
     - minor
     - The specification no longer says so and rests the rule on the macro's 50 ps input hold.
     - ``freeze-8``: the worst setup path out of the macros has +278.9 ps at SS, and the block's worst path,
       +37.8 ps (``u_retrain/s2_block[80]`` to ``u_steer/pick_end[13]``), runs from ``u_retrain`` into ``u_steer``.
   * - L5
     - On ``freeze-8``'s placement the tree builder left two registers, ``u_steer/g_entry[0].data[48]`` and
       ``u_steer/g_entry[7].start``, on inner nets of their gated branches beside the leaf buffers those nets drive, a
       whole leaf stage early: 219.5 ps against a register mean of 277.0 ps, and a skew of 82.1 ps at the tree stage.
     - serious
     - The tree stage moves each register on an inner net to the output of the nearest leaf on the same net, behind
       its own gate (commits ``297bb77`` and ``f54e2d8``).
     - ``freeze-8``: 2 registers moved, skew 53.0 ps at the tree stage and 52.9 ps at SS on the extracted route. The
       82.1 ps is the clock report on the tree stage's database with the two registers put back
       (``runs/freeze-8.rst``).
   * - L6
     - The ECO's second round repaired hold to the stage's 10 ps margin on estimated wires, and its few new cells,
       once routed, left hold at FF just under it.
     - minor
     - The second round repairs hold to 1 ps over the margin (commit ``84e4da6``).
     - ``freeze-8``: the first round left hold at FF at +9.7 ps on its extraction, and the second, 66 cells, +11.0 ps; sign-off reads +11.1 ps at FF.
   * - L7
     - A clear command leaves the record of the previous block's carry (``previous_valid``, ``previous_carry_open``,
       ``last_carry_used``) as it was, and no start block is forced after the sweep. The first sequential block after
       the sweep can predict its entry byte from the table as it was before, and write a carry word built from the old
       word into a swept entry: a carry counter that goes from 2 to 3 leaves a confident carry 0 in a zero word.
     - minor
     - Open. Clearing those registers at the clear command would mend it.
     - None: found by reading the RTL, not simulated.
   * - L8
     - A mismatch that finds the carry counter at 0 applies the ordinary carry rule (the counter rises to 1 or the
       carry is replaced), also with TRAIN at 0, where rule 6 says the lowering takes the place of the update's own
       change and TRAIN 0 sends only the lowering.
     - note
     - Open. The effect is limited to a carry that is not confident either way.
     - None: found by reading the RTL.
   * - L9
     - After a wrong entry byte the lowering word takes the previous block's mask counter from its value after that
       block's own update, even where the write queue dropped that own word, so the lowering can start from a value
       that was never written.
     - note
     - Open.
     - None: found by reading the RTL.
   * - L10
     - Up to four blocks accepted within three edges of each other compute their step from one word read before any
       of their updates, so a short loop trains more slowly than one visit a step.
     - note
     - Open. The interface states the case under "Requests that meet".
     - None.
   * - L11
     - The tree stage's opening comment still says that the macros' gates join the tree at the level above a register
       leaf, where the stage builds one trunk for them. The stage's change for ``freeze-8`` (L5) left this comment
       and J1 to J3 as they were.
     - note
     - The comment now says that the gates join the tree as one branch, with the clock-path slew change (N rows).
       J1 to J3 stay open.
     - None.

Bench gaps found by fault reports
---------------------------------

A one-line fault in the RTL that passes every bench run shows a case that the bench does not reach. The RTL is not
changed for such a fault; the bench gains the test that it lacked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - In the retrain unit, the pending-write search's valid bits for the three words of the retrain request register
       were written to the wrong places (``pending_valid[4 - i]`` for ``pending_valid[4 + i]``): the block's own word
       and its allocation were no longer searched in stage 0, and two places of the write queue were searched with the
       request register's valid bits. Every bench run passed: no run counted the table words of a block looked up
       again while its own earlier words stood in the request register or the queue.
     - bench gap
     - Bench test ``pending_write`` on the clear line: pairs of visits of a cold start block, the second accepted 1 to 8
       cycles after the first, each pair on a fresh block, with UPDATE counted against the update policy: 4 words at
       1 to 3 cycles (the second lookup reads the swept words before any write is pending), 2 at 4 to 6 cycles (it
       meets the first visit's words in the request register or the queue and sends nothing, rule 1) and 3 at 7 and 8
       cycles (it reads the written words and the tagged entry raises both counters). The case at 6 cycles is made
       five times, so that the first visit's words stand at each of the queue's four places. No RTL change.
     - On the fault, the case at 5 cycles and the first two cases at 6 cycles fail (UPDATE grows by 4 where the rules
       give 2), so the run ``test=clear,pending_write`` fails; on the RTL every case passes. The case at 4 cycles passes
       on the fault, because the search in stage 1 does not use these valid bits.

Clock-path slew change
----------------------

The constraints hold every clock pin to 65 ps at every corner (``set_max_transition -clock_path``). On ``freeze-8``'s
routed design 28 clock pins were over it at SS, and one at TT and FF. The worst were the input of the steering gates'
trunk, which had joined the entry net 121 um from the entry buffer (79.2 ps at SS, 75.9 and 75.3 ps at TT and FF), and
the outputs of the macro clock gates, each an ICGx5 driving a 25 fF macro clock pin (up to 72.1 ps). On the tree
stage's estimate of the same flow, 26 pins were over at SS: all 24 macro clock gate outputs, that trunk input and the
root buffer's input. The sign-off command passed it, and so did the project's clock report, which read only register
and macro clock pins. The timer's own slew check (``report_check_types -max_slew``) leaves the clock-path limit out on
a propagated clock: on the tree stage's database of the ``freeze-8`` flow it listed no clock pin, while the trunk's
input stood at 87.3 ps against 65 ps.

The change (run ``freeze-9``) sizes each macro clock gate for its pin once the branches are balanced, reports the slew
of every clock-network pin at the end of the tree stage, and adds a check of its own, ``scripts/check_clock_slew.tcl``
(``make clock-slew-check``), which traces the clock network from the ports and holds every pin of it to the
constraints' clock-path limit in both modes at SS, TT and FF. Two earlier versions, one with repeaters on the long nets
above the branches and one with a buffer at each macro clock pin and the macros' branch aimed 10 ps early, were tried
to the tree stage or the detailed route and taken out (run ``cts-6``). The first version was reviewed against the
requirements by working concrete cases through it, on the tree stage's log of a trial run; the rows below give what
that review and the trials found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The repeater pass ran after balancing. On the entry net the far loads gained unequal stages (49.1 ps on the
       steering gates' trunk, 43.1 ps on the root), and nothing balanced again. The steering gates' trunk, which also
       carries the stage-one fill gate, went from 6.6 to 17.7 ps late at the tree stage.
     - serious
     - The repeater pass was taken out.
     - Run ``cts-6``: skew 84.6 ps at SS on the detailed route's extraction against 60 ps.
   * - N2
     - The repeaters stood at the midpoint of driver and load, and five of the eight midpoints fell on a macro or its
       halo, so legalization moved one by up to 11.2 um. The macro trunk's net was repeated one load a round, so four
       of the twelve macros sat one repeater below the other eight.
     - moderate
     - The repeater pass was taken out.
     - Run ``cts-6``.
   * - N3
     - ``insert_buffer`` names a macro pin buffer inside the macro's hierarchy
       (``u_tagged_table/g_bank[4].u_sram/clkbuf_macro_pin8845``), so a match on the bare name found none. The macros'
       branch then read no sinks and an arrival of 0.0 ps, and balancing hung the macro trunk on a register leaf.
     - serious
     - The pin buffers were taken out.
     - Run ``cts-6``.
   * - N4
     - With a buffer at each macro clock pin and the macros' branch aimed 10 ps ahead of the registers' mean,
       balancing hung the macro trunk on the entry net 93 um from the entry buffer, which put the steering gates'
       trunk input at 127.9 ps and the skew at 63.1 ps at the tree stage.
     - serious
     - The macro gates keep the ICGx5 size through balancing and take the ICGx8DC size after it, with no pin buffer
       and no lead.
     - Run ``freeze-9``: the tree stage repeats ``freeze-8``'s branches, with skew 53.0 ps and the macro pins at 240.1 to
       252.6 ps against the rule's 286.9 ps.
   * - N5
     - The entry net still carries the root buffer 70 um away and the steering gates' trunk 121 um away, and the
       stage-one fill tree hangs a leaf at the south edge 81 um below a level-two buffer that stands with its other
       leaves at the north. Nothing repairs these inputs: the buffer sizing reads only the rising slew and stops at
       BUFx16f, and the routes extract slower than the estimate (84.9 ps at the leaf in ``cts-6``, about 55 ps
       estimated).
     - serious
     - The clock reach (section "Clock reach change" below): far loads of the builder's nets move to a new buffer at
       their parent's level, and far loads of the entry, root, trunk and feed nets take a lead halfway.
     - Run ``freeze-10``: every clock-network pin within 65 ps in both modes at SS, TT and FF on the ECO's extraction
       (worst 58.5 ps at SS), against 4 pins over at SS on ``freeze-9``.
   * - N6
     - A clock net left out of the SPEF is timed with its pin loads alone, so the slew check would pass it.
     - moderate
     - The check fails when a driver or load of the clock network has no extracted parasitics.
     - On ``cts-6``'s route, a copy of the extraction without the entry net fails the check, naming
       ``clkbuf_entry8852/Y``.
   * - N7
     - A clock pin cut off the tree (a macro gate's clock input left open, say) drops out of the trace, and the check
       would pass without it.
     - moderate
     - The check fails when a register clock pin or either clock pin of a macro is not reached from a clock port.
     - With one macro read gate's clock input disconnected on the tree stage's database of the ``freeze-8`` flow, the
       check fails naming ``u_base_table/g_bank[0].u_sram/u_macro/rclk``.
   * - N8
     - A fault for the check in the sign-off run needs the check to pass on the clean build. It passes on
       ``freeze-10``, but no such fault stands in the configuration yet.
     - minor
     - None. The check is shown failing on recorded bad inputs instead.
     - The tree stage's database of the ``freeze-8`` flow fails it with 26 pins over at SS estimated (the trunk, root
       and macro gate outputs among them), and the cases of N6 and N7 fail it too.
   * - N9
     - The check applies the constraints' 65 ps at every corner, looser at TT than the kit's 60 ps clock limit.
     - note
     - None. The sign-off command's clock check holds only the register clock pins to 60 ps at TT (8,525 pins, the
       ``slew/func/TT`` and ``slew/shift/TT`` items); the buffer, gate and macro clock pins are held to 65 ps by the
       project's check alone.
     - Run ``freeze-10``: register clock pins at most 41.7 ps at TT in the clock report, and every clock-network pin at
       most 47.0 ps at TT in the project's check.
   * - N10
     - The trace starts only at ports and follows every input of a cell it reaches: a generated clock makes it stop
       with an error (in the tree stage too), a clock used as data would pull data pins into the check, and an output
       port on a clock net is not listed.
     - note
     - None. The design has no generated clock, no clock used as data and no clock output.
     - None.

Clock reach change
------------------

On ``freeze-9``'s route the clock pins over the constraints' 65 ps limit, and the late end of its skew, all sat at the
far end of a long clock net: the entry net's 121 um and 70 um runs, the root net's 95 um run and a fill-tree leaf 85 um
below its level-two buffer. The change (run ``freeze-10``) holds every clock net to a clock reach of 60 um. Far loads of
the tree builder's nets move to a new buffer at their parent's level, far loads of the entry, root, trunk and feed nets
take a BUFx12 lead halfway once the branches are balanced, and the macros join through one trunk per channel between
the macro columns. The change was reviewed against the requirements by working concrete cases through it on the tree
stage's database of that run; the rows below give what the review found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A lead halfway keeps both halves inside the reach only on a run up to twice the reach. The steering trunk's run
       is 120.9 um, so its lead stands 60.3 um from the entry buffer, inside a macro. Legalization moved it out of the
       halo, and the entry net ends with a load 65.3 um from its buffer. Runs from the entry buffer to the north-east
       corner would be about 200 um.
     - serious
     - None yet. The fix is a chain of leads spaced inside the reach and kept off the macros.
     - Run ``freeze-10``: the entry net's far load is 65.3 um out and sees 36.3 ps at SS on the extraction, inside the
       limit.
   * - P2
     - The reach is measured before the final legalization and with no margin, and nothing checks it afterwards. The
       second macro trunk stands 59.7 um from the root buffer before legalization and 60.3 um after it.
     - moderate
     - None yet. A check of every clock load against the reach at the end of the stage would report P1 and P2.
     - Run ``freeze-10``: the root net's far load sees 50.2 ps at SS on the extraction.
   * - P3
     - A lead on a macro trunk is never balanced back. Adding the lead that a trunk 0.3 um farther out would get puts
       that channel's macro pins 11.4 ps after the registers' mean at the tree stage, over the macro rule, and the
       stage does not fail on it.
     - moderate
     - None yet. Balancing with the leads in place, or a stage failure on the macro rule, would cover it.
     - The clock report on the ECO's extraction checks the macro rule. On ``freeze-10`` the pins are 23.9 ps inside
       it.
   * - P4
     - The leads are added after balancing and the feed choice. On ``freeze-10``'s placement they moved the branches by
       11 to 14 ps and the spread from 40.7 to 48.0 ps, and the slew repair's upsizing of the steering trunk brought it
       back to 39.5 ps.
     - moderate
     - None yet. Balancing again after the leads would remove the dependence on the slew repair.
     - Run ``freeze-10``: skew 39.5 ps at the tree stage and 51.0 ps on the ECO's extraction, against 60 ps.
   * - P5
     - The fault ``macro_clock_late`` named the single macro trunk, which the change replaces by two, so the fault
       could not be built.
     - serious
     - The fault now delays the input of every macro trunk.
     - A run of the fault on ``freeze-10``'s ECO database puts all 24 macro pins at 767.4 to 776.7 ps and the clock
       report fails; the sign-off run's ``faults`` check on ``freeze-10`` passes, 4 of 4 (``signoff-13``).
   * - P6
     - A split buffer is not measured again. Far loads on opposite sides of their parent, or more than twice the
       reach from the buffer above, would leave a split net over the reach.
     - minor
     - None. The five splits on ``freeze-10`` are 29.3 to 40.4 um from both ends.
     - Run ``freeze-10``.
   * - P7
     - The lead pass orders its nets by database handle, so lead names can change from run to run on the same
       placement.
     - minor
     - None. Nothing names a lead.
     - None.
   * - P8
     - The macro gates are grouped into channels by a gap in x wider than the macro channel (14 um). The gaps are
       9.1 um inside a channel and 23.6 um between channels here; a channel wider than about 20.7 um would merge the
       groups.
     - note
     - None. The floorplan fixes the channel at 14 um.
     - None.
   * - P9
     - The reach's figures in the settings leave out that slew depends on the driver and its load count as well:
       a BUFx16f load 93.0 um out saw 54.7 ps on ``freeze-9``.
     - note
     - None.
     - None.
