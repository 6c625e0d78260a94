Integration notes
=================

``ibp`` is a flat hard block with one instance in each of the chip's 64 cores. It is placed between the branch
predictor and fetch on its west side and decode on its east side, and the L2-to-instruction-cache fill bus passes
through it from north to south. The port behaviour is given in the interface description and the design in the
specification. The figures below are those of release 1.1's second build (release notes), run ``freeze-7``, unless a
section names another run, and the open items at the end of this note qualify them.

Views
-----

The top level takes the block from ``build/ibp/release/`` after ``make release``, whose contents and checks are listed
in the flow description, section "Views and release". ``MANIFEST`` names the commit that built them. The Liberty views
are written from the func constraints at SS and FF, with ideal drive and no load at the ports and without derates, so
the top level applies its own drivers, loads and derates. The late views (``ibp_slow.lib``, ``ibp_fast.lib``) serve max
analysis and the early views (``ibp_slow_early.lib``, ``ibp_fast_early.lib``) min analysis, because the late view's
clock-to-output is the latest path. ``scan_en`` and ``scan_mode`` have no arcs, since both are held by case analysis
in each mode, and ``apb_penable`` has none, because the block never reads it. The top level must hold the scan
controls static in the same way.

Constraints
-----------

The release holds one SDC file for each mode and corner, in ``constraints/``. Each stands alone and is plain SDC: the
clocks on the ``clk`` and ``pclk`` ports, the mode's case analysis, the uncertainty, propagated clocks, the port drivers
and loads, the slew limits, the derates, and the bounds and false paths on the resets and the clock crossings with their
reasons. Nothing is sourced and no object inside the block is named, so any SDC reader takes the files with the Liberty,
the netlist and the SPEF alone. Times are in ps and loads in fF, as ``set_units`` at the top of each file states.

The block's own constraints count each port delay from a register inside the block whose clock arrival is nearest the
mean of all its registers. In the release files the delay counts from the clock port instead, and that register's
arrival at the file's corner is folded into the value. Because the block is timed with 5% derates, the register has an
early and a late arrival, and each file uses the same one that the block's own analysis uses, the late arrival in every
``-max`` delay and the early arrival in every ``-min`` delay. The arrival is added to input delays and subtracted from
output delays, so a release file times each port as the block's own constraints do (the ``fetch_`` inputs at SS, for
example, get 690 ps plus 265.7 ps, or 955.7 ps, for ``-max``). The figures below are those of run ``freeze-7``. A
later build changes them, and the header of each file states its own. The mean is taken midway between each register's
early and late arrival, whereas the insertion delays under "Clocks" are late arrivals. The 10 ns bound from the resets
to the handshake outputs in shift leaves clock latency out, so in the release files it is lowered on those outputs by
the arrival that their delays hold (to 9,736.4 ps on the ``clk`` outputs and 9,918.7 ps on the APB outputs in the
shift file at SS).

.. list-table:: Release constraints and the clock arrival folded into their port delays (run ``freeze-7``)
   :header-rows: 1
   :widths: 22 8 10 30 30

   * - File
     - Mode
     - Corner
     - ``clk`` early, late (mean)
     - ``pclk`` early, late (mean)
   * - ``ibp_func_slow.sdc``
     - func
     - SS
     - 229.1, 265.7 ps (247.4 ps)
     - 69.3, 81.3 ps (75.3 ps)
   * - ``ibp_func_fast.sdc``
     - func
     - FF
     - 140.7, 164.7 ps (152.7 ps)
     - 40.3, 46.9 ps (43.6 ps)
   * - ``ibp_shift_slow.sdc``
     - shift
     - SS
     - 226.8, 263.6 ps (245.2 ps)
     - 69.3, 81.3 ps (75.3 ps)
   * - ``ibp_shift_fast.sdc``
     - shift
     - FF
     - 141.6, 162.9 ps (152.3 ps)
     - 40.3, 46.9 ps (43.6 ps)

The shift figures differ from the func ones because, with ``scan_en`` held at 1, OpenSTA carries no rising ``clk`` edge
through the clock gates, so in shift the mean and the reference register come from the registers on ungated clocks
alone. There is no typical file, because the views are written at SS and FF only. The files are written by
``flow/release_sdc.tcl`` from the final database, in one session per mode and corner. ``make views-check`` reads each
one in a plain OpenSTA session with the kit's Liberty, ``ibp.v`` and the SPEF of its corner, and holds the setup and
hold slack through every port, and the block's worst setup and hold slack, to those of the block's own constraints on
the final database within 1 ps (flow description, section "Views and release").

A top level that simulates or synthesises the block's RTL leaves ``LANES`` at its default of 32. That is the only lane
count that is built, and elaboration stops on any other value.

Pin plan
--------

The outline is 199.854 um by 133.92 um, fixed at RTL freeze, with the origin at the lower-left corner. Pins are 0.2 um
deep on the die edge, one to a routing track, in bit order, and centred in their span. Spans are the range of pin
centres along the edge at the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 22 30

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Placement rule
   * - ``fetch_*``, ``redirect_*`` (421 pins)
     - west
     - M4
     - y 6.5 to 127.5
     - whole edge, 2 um from the corners
   * - ``dec_*`` (560 pins)
     - east
     - M4
     - y 13.3 to 120.6
     - whole edge, 2 um from the corners
   * - ``fill_in_*`` (585 pins)
     - north
     - M5
     - x 137.7 to 193.8
     - east of the macro block, over steering
   * - ``fill_out_*`` (585 pins)
     - south
     - M5
     - x 137.7 to 193.8
     - east of the macro block, each bit at the same x as on the north edge
   * - ``rst_n``, ``presetn``, ``pclk``, ``apb_*``, ``scan_*`` (118 pins)
     - south
     - M5
     - x 3.2 to 65.0
     - west of the macro block
   * - ``clk``
     - south
     - M5
     - x 99.9
     - centre of the edge

Port budgets
------------

A budget is the part of the cycle that the block uses between the port and its first or last register. The SDC sets the
external delay to the period less the budget, counted from the mean clock arrival at the block's registers, so the
neighbour owns the rest of the cycle from the same reference. The release files state the same delays against the clock
ports, with the arrival of their corner folded in (section "Constraints"). Inputs are driven by ``BUFx2_ASAP7_75t_L``
and outputs loaded with 10 fF in the block's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Clock
     - Budget
     - External delay
   * - ``fetch_*`` inputs, ``dec_ready``
     - ``clk``
     - 560 ps
     - 690 ps
   * - ``fetch_ready``, ``redirect_*``
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``dec_*`` outputs
     - ``clk``
     - 560 ps
     - 690 ps
   * - ``fill_in_*``, ``fill_out_*``
     - ``clk``
     - 500 ps
     - 750 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 6 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 5 ns
     - 5 ns

Clocks
------

``clk`` is the core clock at 800 MHz, one quarter of the DDR5-6400 memory clock, and enters at the middle of the south
edge. ``pclk`` is the 100 MHz APB clock, asynchronous to ``clk``, and enters at the south-west with the APB pins. Both
run at 10 ns in scan shift. The core's clock distribution must deliver ``clk`` to the block's pin so that the block's
registers see the edge that the port budgets assume, which means the top level balances its own registers against the
block's insertion delay.

The Liberty views carry each clock's earliest and latest register arrival from the pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and those are the figures of a given build. Run ``freeze-7`` measured these on the
extracted route of the ECO, from the clock pin to the registers' clock pins:

.. list-table:: Insertion delay and skew (run ``freeze-7``, extracted)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean
     - Skew
     - Macro clock pins
   * - ``clk``, SS
     - 245.0 to 303.7 ps
     - 267.3 ps
     - 58.7 ps
     - 237.8 to 249.6 ps
   * - ``clk``, TT
     - 182.1 to 236.2 ps
     - 201.6 ps
     - 54.1 ps
     - 176.0 to 188.1 ps
   * - ``pclk``, SS
     - 79.1 to 83.6 ps
     - 81.3 ps
     - 4.5 ps
     -
   * - ``pclk``, TT
     - 58.0 to 61.8 ps
     - 59.6 ps
     - 3.8 ps
     -

The macro clock pins of this table are the 12 ``rclk`` pins alone. On run ``freeze-8`` the same measure, with both
clock pins of every macro, gives ``clk`` at SS 250.8 to 303.6 ps at the registers (mean 271.0 ps, skew 52.9 ps) and
240.3 to 256.8 ps at the 24 macro clock pins, and at TT 183.7 to 233.7 ps (mean 204.9 ps, skew 50.0 ps) and 177.5 to
193.9 ps; ``pclk`` at SS 79.3 to 84.1 ps (mean 81.5 ps). The views of that build were not written.

The top level balances its own ``clk`` sinks against the mean, since the port budgets count from it.

SRAM macro timing
-----------------

The twelve ``fakeregfile_128x64`` macros are timed with the kit's view, which has one operating condition,
``tt_1.0_25.0``, and which the flow and sign-off load at SS, TT and FF alike. The block's constraints derate the
macro's cell delays by 10% each way, so the read takes 0.240 ns late and 0.196 ns early against 0.218 ns in the view.
The derate leaves the macro's flat 50 ps setup and hold constraints at their typical values, and it is smaller than a
real corner's change: the kit's ``BUFx2_ASAP7_75t_L`` is 1.36 times slower at SS and 0.78 times as fast at FF as at
TT, and a read that changed the same way would come out about 56 ps later at SS and 26 ps earlier at FF. Every slack at
SS or FF of a path through a macro pin, and so the block's setup at SS and hold at FF, is an estimate on that view.

The worst paths through a macro pin on run ``freeze-8``'s ECO extraction (``make macro-timing``) leave this margin for
a corner view:

.. list-table:: Worst slack through a macro pin (run ``freeze-8``, estimates)
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Slack
     - Path
   * - Setup at SS, out of the macros
     - +278.9 ps
     - ``u_tagged_table/g_bank[2].u_sram/u_macro`` ``rdata_out[45]`` to ``u_retrain/pred2_straddle_used``
   * - Setup at SS, into the macros
     - +67.4 ps
     - ``u_retrain/head[0]`` to ``u_tagged_table/g_bank[4].u_sram/u_macro`` ``wmask_in[63]``
   * - Hold at FF, out of the macros
     - +187.5 ps
     - ``u_tagged_table/g_bank[1].u_sram/u_macro`` ``rdata_out[51]`` to ``u_retrain/s2_block[23]``
   * - Hold at FF, into the macros
     - +14.6 ps
     - ``u_retrain/queue[91]`` to ``u_base_table/g_bank[0].u_sram/u_macro`` ``wdata_in[20]``

A top level that gets a corner view of the macro must time the block again with it before it relies on these figures.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released asynchronously, and each is synchronised inside the block by two
flip-flops. A reset must be held for at least three cycles of its own clock, and ``rst_n`` must be held while ``pclk``
runs at least three cycles at power-on, so that the APB side sees it. After ``rst_n`` is released, ``fetch_ready``
stays low for the 128-cycle table sweep and a few cycles of synchroniser delay. ``presetn`` alone leaves the predictor
running, and the requester keeps ``apb_psel`` low while ``presetn`` is low. The outcome of every transfer that a reset
meets is given in the interface description, sections "Resets" and "Requests that meet".

APB
---

The configuration port is an APB completer with ``pready`` and ``pslverr`` on ``pclk``. A transfer completes some
``pclk`` cycles after it starts, because the request crosses into the ``clk`` domain and the answer crosses back. The
block starts a transfer on ``apb_psel`` and never reads ``apb_penable``. Errors and the register map are given in the
interface description, section "Configuration registers".

Fill bus
--------

The fill bus (``fill_in_*`` to ``fill_out_*``) is a plain two-register pipeline with no backpressure, on ``clk``. It is
reset only in its valid bit, and a beat in flight when ``rst_n`` is asserted is lost. The L2 side sends no beat while
``rst_n`` is low or in the first three ``clk`` cycles after it rises.

Decode and fetch
----------------

Decode must implement ``dec_kill``. It drops every instruction taken from the block tagged ``dec_kill_tag`` and every
block taken after it. With ``dec_kill_straddle`` at 1 the block tagged ``dec_kill_tag`` keeps its instructions except
the last one, which straddles into the next block, and decode drops only that instruction and every later block. Such a
kill never reaches an instruction taken before the acceptance of the block whose check raised it. Decode is not sent
``dec_kill`` for a ``fetch_flush``, because the same flush reaches it. Fetch must restart at ``redirect_addr`` after
``redirect_valid``, and must present the same history for the block it fetches again.

Scan
----

The block has 16 scan chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, with none crossing domains. In shift
mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns, and ``scan_in`` and ``scan_out`` have 5 ns each
way. ``scan_mode`` bypasses the reset synchronisers, so the resets are controlled from their pins during test. The
chains are stitched by placement, and ``tests/scan/write_scan.tcl`` traces each chain's order, length and polarity from
the database. ASAP7's scan flip-flop has only an inverting output, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops per chain
     - Run
   * - 0 to 13 on ``clk``
     - 561
     - ``trial-2``
   * - 14 on ``clk``
     - 555
     - ``trial-2``
   * - 15 on ``pclk``
     - 85
     - ``trial-2``

Run ``freeze-7`` shifted a 593-bit pattern through all 16 chains of the final database, which is its longest chain of 561
flip-flops and 32 bits more. The spare cells' flip-flops are on no chain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its supply pins are the M8 and M9 straps of its
grid, and M1 to M7 carry the block's own signals and grid. The M9 straps continue the chip's top mesh and are fed by the
flip-chip bumps above the block. The static-drop result assumes the feed plan of the sign-off configuration
(``signoff/ibp.toml``, table ``[power]``). Each rail has a row of bumps every 50 um, with the ``VSS`` rows halfway
between the ``VDD`` rows, and a bump every 43.2 um along a row on every sixth M9 strap of its rail. That gives 15
``VDD`` and 10 ``VSS`` bumps over the outline, and each 16 um bump pad feeds its strap at three points along the pad.

.. list-table:: Feed points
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

The chip's bump plan must put a bump of the right rail over each of these points, and its top mesh must meet the
block's M9 straps, which alternate ``VSS`` and ``VDD`` every 3.6 um on a 7.2 um pitch per rail. A plan that moves or
drops a bump needs the drop run again. The drop of 3% per rail is the block's own share, from the bumps to the cells, and
the chip's drop down to the bumps adds to it. Sign-off judges it at the power of the bench's workload at the typical corner, with each SRAM macro counted
at 1.5 mW on top of its Liberty power.

.. list-table:: Power at the bench workload (run ``signoff-9``)
   :header-rows: 1

   * - Figure
     - One instance
     - 64 instances
   * - Power
     - 37.6 mW
     - 2.41 W
   * - Supply current at 0.7 V
     - 53.7 mA
     - 3.44 A
   * - ``VDD`` bumps, and current per bump
     - 15, 3.6 mA
     - 960
   * - ``VSS`` bumps
     - 10
     - 640
   * - Static drop on ``VDD`` and ``VSS``
     - 0.99% and 1.27%, both at ``clkbuf_trunk_macros``
     -

Spare cells
-----------

Twenty groups of spare cells stand on a 30 um grid over the core, outside the macros' halos by 2 um, so that every cell
lies within 30 um of a group. Each group holds two INVx2, two NAND2x1, two NOR2x1, a BUFx2 and a DFFHQNx1 (LVT), with
every input tied to the group's own TIELOx1 (``spare_NN_tie``, on the net ``spare_NN_tie_net``) and the flop's clock
pin on ``clk``, beside the nearest
free-running register. The combinational cells are dont_touch. A metal-only change cuts a group's inputs from its tie
net and wires them to the logic. The 180 cells count in the block's cell and power figures. The table is the output
of ``scripts/spare_list.tcl`` on the final database of run ``freeze-7``, the same as on ``freeze-6``'s, each group at
the mean of its cells' origins.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Group
     - x (um)
     - y (um)
     - Cells
   * - ``spare_00``
     - 15.8
     - 16.5
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_01``
     - 45.9
     - 16.1
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_02``
     - 136.5
     - 15.7
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_03``
     - 165.2
     - 16.3
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_04``
     - 191.8
     - 16.4
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_05``
     - 16.1
     - 46.2
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_06``
     - 45.8
     - 45.9
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_07``
     - 136.6
     - 45.3
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_08``
     - 166.7
     - 45.7
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_09``
     - 193.8
     - 45.1
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_10``
     - 16.1
     - 76.3
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_11``
     - 45.6
     - 76.4
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_12``
     - 136.2
     - 71.9
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_13``
     - 166.7
     - 72.5
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_14``
     - 193.9
     - 71.9
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_15``
     - 16.2
     - 106.5
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_16``
     - 46.0
     - 106.4
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_17``
     - 130.2
     - 105.0
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_18``
     - 166.9
     - 99.0
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1
   * - ``spare_19``
     - 193.7
     - 98.8
     - 1 BUFx2, 1 DFFHQNx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 TIELOx1

Open items
----------

Release 1.0 is the signed-off release (runs ``freeze-4`` and ``signoff-5`` at the release commit). The block as it
stands is release 1.1's third build, ``freeze-8``, which ``signoff run`` passes (``signoff-10``) but which is not
released, because it misses one of the project's own targets (``tb/pending``). Its views were not built, so the
figures above, but for the section "SRAM macro timing", are those of the second build, ``freeze-7``, whose RTL lacks
the mend of the checked block's own mask (design review L1). That mend changes no port and no port behaviour but the
latency of a block fetched again after a wrong entry byte. These qualify the figures:

- Setup at SS and hold at FF are estimates on the SRAM macro's typical-only view (section "SRAM macro timing").
  ``freeze-7`` gave +40.9 ps of setup at SS and +8.8 ps of hold at FF in sign-off's analysis (+10.1 ps inside the
  block after the ECO's own route), and ``freeze-8`` gives +37.8 ps and +11.1 ps (+11.0 ps after the ECO's own
  route). The top level is not asked to repair any path.
- The global-route estimate runs late against the extraction on some outputs (RC correlation 8.13% against 5% on ``freeze-8``, on ``dec_slot`` outputs of the east edge). Every figure above is
  from the extracted route, so none of them depends on the estimate.
- The clock skew at SS on the extracted route is 58.7 ps on ``freeze-7`` and 52.9 ps on ``freeze-8``, against the
  rebuilt tree's 60 ps target; the port budgets count from the mean arrival, which the Liberty views and the release SDC
  carry.
