Implementation flow
===================

The flow takes one flat block from SystemVerilog to GDS and hand-off views on ASAP7. Synthesis runs in
OpenROAD-flow-scripts (ORFS) through Yosys, and every later stage is an OpenROAD Tcl script of the project's own in
``flow/``, run by make. The instruction-boundary predictor ``ibp`` is the first block built with it. The core's other
blocks start from its release, which holds the stage scripts, the technology set-up and a settings file, and replace
ibp's RTL, constraints and settings with their own. No stage script names an instance, port or macro of a block.

What a block provides
---------------------

A block provides four things, and the stage scripts are shared.

- The RTL list. ``design.json`` names the files in compile order under ``files``, and ``scripts/rtl_files.py`` prints
  them for make. Without ``design.json`` every ``rtl/*.sv`` is read. The top module carries the block's name.
- The constraints of each mode, in ps and fF. ``constraints/ibp_func.sdc`` and ``constraints/ibp_shift.sdc`` create the
  clocks of their mode and its case analysis, and both source ``constraints/ibp_common.sdc`` for the uncertainty, the
  derates, the port drivers and loads, and the exceptions on resets and clock crossings. Port delays count from the
  mean clock arrival at the registers through ``at_mean_arrival``, which the SDC takes from the sign-off command's
  ``/opt/signoff/sdc.tcl``. A stage reads a mode through ``read_constraints``, which stops on any ``get_*`` that matches
  nothing. The release does not carry these files but plain SDC written from them for each mode and corner (section
  "Views and release").
- The synthesis settings in ``flow/config.mk``, which are ORFS variables (front end, mapping corner, Vt order, the
  macro's LEF and Liberty, hierarchy kept for counting cells by unit).
- The settings file ``flow/settings.tcl``, arranged by stage. It is the only place where the stage scripts find the
  block's names and numbers.

.. list-table:: Settings in ``flow/settings.tcl``
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Meaning
   * - ``design(name)``
     - Top module, and the stem of every view and release file.
   * - ``design(sdc_func)``, ``design(sdc_shift)``
     - SDC of each mode, from the project root.
   * - ``design(core_clock)``
     - The clock whose mean register arrival the macros' clock pins are matched to, and whose path group the stage
       summaries report.
   * - ``floorplan(utilisation)``, ``floorplan(aspect)``
     - Starting utilisation and width over height of the core, with scan flip-flops, taps and macros counted.
   * - ``floorplan(core_margin)``
     - Distance from die edge to core edge on each side, in um.
   * - ``floorplan(macro_master)``, ``floorplan(macro_columns)``, ``floorplan(macro_rows)``
     - The macro's LEF name and the array of instances that the floorplan expects and places at the core centre.
   * - ``floorplan(macro_channel)``, ``floorplan(macro_halo)``
     - Width of the pin channel between facing macro columns, and the hard keep-out around each macro, in um.
   * - ``floorplan(macro_clock_pins)``
     - Macro clock pins that the clock tree stage hangs on the register tree after it is built.
   * - ``floorplan(tap_distance)``
     - Tap cell pitch along a row, in um.
   * - ``floorplan(pins)``, ``floorplan(pin_margin)``
     - Pin plan, one entry per port group with its patterns, edge, layer and span (the whole edge, beside the macro
       block to its west or east, or the edge's centre), and the clearance from the die corners and the macro block.
   * - ``pdn(m5_pitch)`` to ``pdn(m9_pitch)``, ``pdn(m7_width)`` to ``pdn(m9_width)``
     - Strap pitch and width of the grid on each layer, in um.
   * - ``pdn(upper_cut_pitch)``
     - Cut pitch of the via arrays from M6 upwards, which the kit's via spacing rule needs.
   * - ``pdn(pin_layers)``
     - Layers whose straps become the block's supply pins.
   * - ``scan(domains)``, ``scan(<clock>_chains)``
     - Clock domains in chain order, and the number of chains in each. Chains never cross domains.
   * - ``scan(in_port)``, ``scan(out_port)``, ``scan(enable)``
     - Scan ports. Chain *n* runs from ``in_port[n]`` to ``out_port[n]``.
   * - ``scan(excluded)``
     - Instance patterns of flip-flops that are neither swapped nor chained (the synchronisers).
   * - ``place(density)``
     - Target density of global placement.
   * - ``place(setup_margin)``, ``cts(...)``, ``grt(...)``, ``eco(...)`` margins
     - Setup and hold margins of each stage, given under `Stage margins`_.
   * - ``place(max_utilisation)``
     - Utilisation, in percent, above which no repair adds cells.
   * - ``scan(held_ports)``, ``scan(port_buffer)``
     - Inputs that case analysis holds, which placement buffers itself because port buffering passes over them, and
       the buffer it gives them.
   * - ``spare(pitch)``, ``spare(macro_clearance)``, ``spare(tie)``, ``spare(cells)``
     - Grid pitch of the spare-cell groups in um, their clearance from the macros' halos, the tie cell of each group,
       and the masters and counts in a group.
   * - ``cts(max_clock_slew)``, ``cts(max_skew)``, ``cts(max_latency)``
     - Targets of the clock tree at SS on estimated wires, in ps. ``scripts/clock_report.tcl`` holds the built tree
       to them, and to the skew target on the ECO's extraction too.
   * - ``cts(sink_cluster_size)``, ``cts(sink_cluster_diameter)``
     - Leaf clustering of the tree builder (sinks per cluster and diameter in um).
   * - ``cts(leaf_buffer)``, ``cts(buffers)``, ``cts(root_buffer)``, ``cts(entry_buffer)``
     - Leaf buffer, the sizes open to the tree in rising order, the root buffer, and the entry buffer at the clock pin.
   * - ``cts(trunk_buffer)``, ``cts(macro_buffer)``, ``cts(gate_cluster_diameter)``, ``cts(gate_depth_tolerance)``
     - Trunk buffer of a cluster of clock gates, buffer beside each macro's gates, and the reach in um and depth
       difference in ps within which gates share a trunk.
   * - ``cts(branch_reach)``, ``cts(branch_rounds)``, ``cts(branch_tolerance)``, ``cts(branch_wire_delay)``,
       ``cts(branch_distance_cost)``
     - How a trunk chooses the net it joins: inner nets within the reach in um, rounds, the mismatch in ps that moves
       it, its wire's delay in ps per um, and the cost in ps of each um of wire.
       The clock report also holds every macro clock pin (``rclk`` and ``wclk``) at SS to no later than the
       registers' mean plus ``cts(branch_tolerance)``.
   * - ``cts(feed_buffers)``
     - The sizes of feed buffer tried for a trunk still late on the root net, the first also for a feed line of two.
   * - ``cts(macro_gate)``
     - The size each macro clock gate takes once the branches are balanced.
   * - ``route(max_layer)``
     - Top signal layer. Signals route from M2 and the tree from M5 up to it.

Technology set-up
-----------------

``flow/tech_setup.tcl`` builds the set-up from the installed kit under ``$FLOW_HOME/platforms/asap7`` at build time,
and writes ``build/ibp/tech/``. ``tech.tcl`` holds the lists for the stages, ``tech.mk`` the don't-use patterns for
synthesis, ``rc.tcl`` the layer RC, and ``dont_use.txt``, ``clock_cells.txt``, ``hold_buffers.txt`` and
``fillers.txt`` the lists for reading. Every list is matched against the masters of the kit's LEFs, and an empty
list stops the set-up.

.. list-table:: Set-up products and their sources in the kit
   :header-rows: 1
   :widths: 22 40 38

   * - Product
     - Content
     - Kit file
   * - Cell views
     - LVT and SLVT cells, the macro
     - ``lef/asap7_tech_1x_201209.lef``, ``lef/asap7sc7p5t_28_L_1x_220121a.lef``,
       ``lef/asap7sc7p5t_28_SL_1x_220121a.lef``, the macro's LEF in ``lef/``, and the AO, INVBUF, OA, SIMPLE and SEQ
       Liberty of both Vt at SS, FF and TT in ``lib/NLDM/`` with the macro's
   * - Don't-use list
     - The kit's patterns ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*`` and ``ICG*``, and the project's ``DFFHQx4_*``
       (no scan twin), ``DFFLQ*``, ``DFFASRHQN*``, ``DHLx*`` and ``DLLx*``
     - ``DONT_USE_CELLS`` in ``config.mk``
   * - Clock cells
     - ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f`` and every ``CKINVDCx*``, LVT only, so that the tree never counts
       against the SLVT cap
     - the LVT cell LEF
   * - Hold buffers
     - ``BUFx2`` and ``BUFx3`` LVT, and the delay cells ``HB1xp67`` to ``HB4xp67`` LVT
     - the LVT cell LEF
   * - Fillers and tap
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10`` of both Vt, ``TAPCELL_ASAP7_75t_L``
     - both cell LEFs
   * - SLVT cap
     - 0.28 of the cells, counted on the ``_SL`` masters
     - the SLVT cell LEF names the cells. The cap is the specification's.
   * - Layer RC
     - Resistance and capacitance per um of M1 to M9 and resistance of V1 to V8, for placement and global-route
       estimates
     - ``setRC.tcl`` for the capacitance of M1 to M7 and the vias' resistance, and ``rcx_patterns.rules`` for the
       wire resistance of every layer
   * - Wire estimate
     - Signals take the kit's fitted mean, and the clock takes M5's own RC because the tree runs on M5 to M7
     - ``setRC.tcl``

Two values do not come straight from the kit. M1's capacitance in ``setRC.tcl`` is a placeholder of 1e-10, so M1 takes
M2's. ``setRC.tcl`` has no M8 or M9, so these take M7's capacitance. The wire resistance of every layer is the
extraction rules' own, which the extraction after routing uses: ``setRC.tcl`` gives M2 0.0462 kohm/um where the rules
give 0.0297, M3 0.0363 against 0.0313 and M4 0.0203 against 0.0180. On the route of release 1.1's first build the
global-route estimate with ``setRC.tcl``'s resistance put 39 of the 500 worst endpoints over the RC correlation
target, most of them through long M2 to M4 nets, and with the rules' resistance one (``runs/rc-study-1.rst``). Every stage reads ``rc.tcl`` again when it reads the constraints, so a study of other
layer RC applies its own file after that (``scripts/rc_estimate.tcl``).

The set-up only removes cells or tightens limits. It adds patterns to the don't-use list and never takes one of the
kit's off it, and it sets no limit looser than the kit's Liberty. The layer RC is an estimate for the flow's own repair,
and extraction and sign-off use the kit's rules. The kit's DRC and LVS decks therefore apply unchanged.

A stage lifts a platform pattern only for the cells and the step named below. These are kit cells with their own LEF,
GDS and Liberty, and the decks check them as any other cell, because the platform's don't-use list is a flow
preference and not a rule of the decks.

.. list-table:: Don't-use patterns that a stage lifts
   :header-rows: 1
   :widths: 14 26 22 38

   * - Pattern
     - Cells
     - Stage
     - Reason
   * - ``SDF*``
     - ``SDFHx1`` to ``SDFHx3`` of both Vt
     - scan swap (``flow/scan.tcl``), and the floorplan's area estimate
     - Each plain ``DFFHQNx1`` to ``x3`` is replaced in the database by its scan twin of the same drive and Vt. Synthesis
       and repair never choose a scan flip-flop, so the swap is the only place where they enter.
   * - ``ICG*``
     - ``ICGx1_ASAP7_75t_L`` in the ``ibp_clock_gate`` wrapper, and a larger ICG on each macro clock
     - synthesis keeps the instance, and the clock tree stage resizes the macros' gates
     - Clock gating is designed in the RTL, so synthesis must not infer gates of its own. The macro gates are upsized
       for the macro's clock pin load.
   * - ``*xp*``
     - ``HB1xp67`` to ``HB4xp67`` LVT
     - hold repair in the clock tree, global route and ECO stages (``repair_hold`` in ``flow/common.tcl``)
     - A delay cell gives two to three times a small buffer's delay for its area, which cuts the number of hold cells on
       the crowded M2. Freed only for hold repair, it is never taken as a signal buffer.

Stages
------

Every stage reads the database of the stage before, the settings file, the set-up and the constraints, and writes its
database to ``build/ibp/``. Each stage writes a log of the same name, and the later ones add a summary line with their
slack and run time to ``summary.txt``.

.. list-table:: Stages in order
   :header-rows: 1
   :widths: 18 22 25 35

   * - Stage (make target)
     - Script
     - Reads
     - Writes
   * - Set-up (``tech``)
     - ``tech_setup.tcl``
     - the kit, ``settings.tcl``
     - ``tech/``
   * - Synthesis (``synth``)
     - ORFS with ``config.mk`` and ``synth_keep_names.tcl``
     - RTL list, func SDC, ``tech.mk``
     - ``1_synth.v``, ``synth_stat.txt``
   * - Floorplan (``floorplan``)
     - ``floorplan.tcl``, ``scan.tcl``, ``pdn.tcl``
     - ``1_synth.v``
     - ``2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_3_pdn.odb``, ``floorplan.odb``
   * - Grid check, beside global placement
     - ``grid_check.tcl``
     - ``2_3_pdn.odb``
     - ``grid_check.log``, and the stamp that detailed placement waits for
   * - Global placement (``global_place``)
     - ``global_place.tcl``
     - ``floorplan.odb``
     - ``3_1_global_place.odb``, with the chains stitched by location
   * - Detailed placement (``place``)
     - ``detail_place.tcl``
     - ``3_1_global_place.odb``
     - ``place.odb``, ``place.png``
   * - Clock tree (``cts``)
     - ``cts.tcl``
     - ``place.odb``
     - ``4_1_cts.odb``, clock reports
   * - Global route
     - ``global_route.tcl``
     - ``4_1_cts.odb``
     - ``5_1_grt.odb``, the 500 worst setup endpoints estimated
   * - Detailed route (``route``)
     - ``detail_route.tcl``
     - ``5_1_grt.odb``
     - ``5_2_route.odb``, ``5_2_route.spef``, the same endpoints extracted
   * - ECO (``eco``)
     - ``eco.tcl``, then ``eco_route.tcl`` in sessions of its own
     - ``5_2_route.odb``
     - ``5_3_eco_edit.odb``, ``5_3_eco.odb``, ``5_3_eco.spef``
   * - Finish (``final``)
     - ``finish.tcl``
     - ``5_3_eco.odb``
     - ``final.odb``, ``final.def``, ``final.v``
   * - GDS (``gds``)
     - KLayout's ``def2stream.py``
     - ``final.def``, the cell GDS
     - ``final.gds``
   * - Views (``views``)
     - ``views.tcl``, once per corner, then ``release_sdc.tcl``, once per mode and corner
     - ``final.odb``, the SDC of both modes
     - ``views/``
   * - Release (``release``)
     - ``release.mk``
     - ``views/``, ``final.gds``, constraints, ``tech/``
     - ``release/``

Placement adds the spare cells before its repair. A group of two INVx2, two NAND2x1, two NOR2x1, a BUFx2 and a
DFFHQNx1 stands at each point of a 30 um grid over the core that lies outside the macros' halos by 2 um (20 groups).
Every input of a group is tied to its own TIELOx1, and the flop's clock pin is on ``clk``, so that a metal-only change
needs no clock wiring. The flop is moved beside the nearest free-running register, because the tree builder gave a
lone flop at the east edge a 133 um branch and a 151 ps edge (run ``cts-4``). The combinational cells are marked
dont_touch after their supplies are joined, since ``global_connect`` passes over dont_touch cells; the flop is left
free, since a dont_touch flop stops the tree builder. Placement also buffers ``scan_en`` and ``scan_mode`` itself
(``insert_buffer`` at each pin), because ``buffer_ports`` passes over inputs that case analysis holds.

The clock tree stage builds the free-running register tree and each gated branch as nets of their own
(``clock_tree_synthesis -clk_nets``), with BUFx4 leaves of up to 20 registers within 30 um, no dummy loads and no
latency balancing, and then joins them by hand. The builder can leave a register on an inner net of the register tree,
beside the leaf buffers that the net drives, where the register sees the clock a whole leaf stage early. The stage
moves each such register to the output of its nearest leaf. The builder can also hang a load far from its parent
buffer (a leaf at the south edge below a level-two buffer at the north, say). In each of the builder's nets below a
buffer of its own, the loads farther than the clock reach, 60 um, move to a new buffer of the parent's size, fed from
the parent's input net and placed halfway between the buffer above the parent and those loads, so the stage count stays
the same.

Each clock buffer whose loads see more than the slew target goes a size up, from BUFx4 to BUFx8, BUFx12 and BUFx16f.
An entry buffer (BUFx16f) at the ``clk`` pin drives the root buffer, so that a deep gated branch can start 60 ps ahead
of the root. Gates within 40 um and 25 ps of depth of each other share a trunk buffer at their centre. Each macro's two
clock gates hang on a BUFx4 beside them, and those buffers on one trunk for each channel between the macro columns, so
the macros join the tree as two branches and no macro clock net crosses the macro block. Each macro clock gate stands
beside its macro clock pin as an ICGx5 while the branches are balanced, and takes the ICGx8DC size once they are. The
ICGx5 gives its 25 fF pin 68 to 72 ps at SS, over the constraints' 65 ps clock-path limit, and the ICGx8DC's larger
clock input changes the macros' branches enough to move their trunks in balancing.

The stage reads each branch's depth, from its gate's clock pin to the mean of its registers, and moves each trunk, in
up to five rounds, to the entry or root net or to a tree net within 40 um whose arrival brings the branch's sinks
nearest the free-running registers' mean; a trunk within 10 ps stays put. Only the entry and root nets may be joined
from afar, because a long branch on an inner net delays every register below that net. A trunk that is still late has
its gates upsized. A trunk that still arrives late on the root net is then tried fed from the entry net through a feed
line: one buffer beside the entry buffer that drives the trunk's wire, at BUFx4, BUFx8 or BUFx12, or two BUFx4, the
second halfway to the trunk, with the trunk's gates at ICGx1 and ICGx2. The stage keeps the choice that gives the core
clock's registers the least spread, the root net among them, and of choices within 1 ps of spread the one nearest the
free-running mean.

The nets above the branches are laid where the branches need them, so their loads can stand far from the driver: the
steering trunk about 120 um from the entry buffer, the root buffer 70 um from it and a gated trunk 95 um from the root.
Once the branches are balanced, each load of the entry, root, trunk and feed nets farther than the clock reach takes a
BUFx12 lead halfway along its run. A lead on the root's input delays every register of the free-running tree alike, and
a lead on a trunk delays that branch alone, so the late trunks' gates are upsized again with the leads in place. The
stage ends with a report of the slew of every pin of the clock network at SS against the tree's target, the register
and macro clock pins apart from the buffer and gate pins.

Make restarts a stage when the content of its inputs changes, not their dates. Each stage has a stamp file
(``.floorplan.hash``, ``.cts.hash`` and so on) that ``scripts/stamp.sh`` rewrites only when the hash of the stage's
script, the settings file, ``common.tcl``, the set-up, the three SDC files and the previous stage's database changes.
The stage's database depends on the stamp, so an edit that leaves every byte the same starts nothing, and a stage whose
output comes out unchanged does not restart the next one. Synthesis is stamped on the RTL files, ``config.mk``,
``synth_keep_names.tcl`` and ``tech.mk``, and the set-up on its script and the settings file. Note that the set-up is
not stamped on the kit itself, so a changed kit needs ``make clean``. The views are stamped on the final database and
``views.tcl``, and the release SDC on the final database and ``release_sdc.tcl``.

The ECO stage reads the extracted route, lists the nets over the slew limit and the input ports that meet logic with no
buffer, and fixes both before the incremental route starts, because from then on the timer sees estimated wires again:
each slow net's loads are grouped, up to four within 20 um, each group behind a BUFx4f, and each bare port gets a BUFx2 at
its pin. Design-rule, setup and hold repair follow with the stage's margins. The edited cells are legalised with every
unchanged cell locked, the wires of every net whose pins changed or moved are destroyed, and the incremental global
route ends; the stage then writes ``5_3_eco_edit.odb`` and routes it in a session of its own (``eco_route.tcl``), which
also writes the stage's database, extraction and summary. Before it routes, that session also removes the wires of
every net whose stored wire has a joint on a gcell line inside a pin of the same net. The router cuts wires where its
routing windows meet, and its incremental mode sets up every window with the stored wires, so such a joint ties the
pin to the window past the line, and a pin with no access point in that window stops the route with DRT-1231. In runs
``freeze-3`` and ``freeze-4`` that was ``u_verify/lane[2].u_lane/_091_/B``, on a cell that the ECO had not touched
(run ``drt-1231``). When the router still stops on a pin without an access point, a new session routes the edited
database again with that pin's net rerouted too, up to four times and never twice for one pin. A router that has
stopped on an error does not recover within its own session: run ``freeze-3`` kept 192 shorts through 64 iterations
that way.

The route can take hold below the margin that repair kept on estimated wires for the new cells, as it did in
``freeze-4`` (+2.5 ps at FF against 10 ps). When the ECO's extraction leaves setup or hold under the stage's margins,
the stage runs a second round of the same repair on that extraction (``5_3_eco_round1.odb``), with its own route
(``eco_route_round2_*.log``), so that the margin stays inside the block. The second round repairs hold to 1 ps over
the margin, because the few cells it adds take back about that much once routed.

Detailed routing and the ECO run at their own thread count (``ROUTE_CORES``, 14) and the other stages at ``NUM_CORES``
(10). The router's result depends on its thread count, so a run repeats only at the same counts. The stages through
placement do not: 3, 8 and 10 threads give the same ``place.odb`` byte for byte.

Synthesis and the stages through placement run with jemalloc (the machine's ``libjemalloc.so.2``) and transparent huge
pages in place of the C library's allocator, where the machine has it. Timing-driven global placement spends most of
its time in the resizer's rebuffering, which runs in one thread and mostly allocates and frees, and there jemalloc took
the stage from 890 s to 602 s. Synthesis went from 310 s to 259 s and the grid check from about 90 s to 43 s, and
every database up to ``place.odb`` came out the same byte for byte. The later stages keep the C library's allocator,
because their results were recorded with it and jemalloc was not tried on them. The grid check
(``check_power_grid`` on ``VDD`` and ``VSS``) runs in a session of its own beside global placement, which does not
change the grid, and detailed placement waits for it.

Stage margins
-------------

Each stage from placement through route repairs setup against the sign-off uncertainty plus a margin of its own, and
the margin shrinks stage by stage so that route closes on the sign-off figure. Each margin covers what the later steps
cost. Hold repair keeps the stage's setup margin, so that a hold buffer never spends it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Covers
   * - Detailed placement
     - 80
     - none
     - The clock tree's skew and the change from ideal to propagated clocks. Hold is repaired once the tree is built.
   * - Clock tree
     - 50
     - 5
     - Hold buffers and routing detours. The hold margin is added to the 8 ps uncertainty. A margin of 15 ps cost over
       13,000 hold buffers in run ``cts-1``.
   * - Global route
     - 25
     - 5
     - The change from estimated to extracted wires.
   * - Detailed route
     - none
     - none
     - Nothing is repaired. The figure is extracted and is the one that the result below judges.
   * - ECO
     - 5
     - 10
     - The step from the flow's extraction to sign-off's. Run ``freeze-1`` read one port's hold 6 ps better here than
       sign-off did, so hold keeps 10 ps.

Two results hold the set-up and the margins to the specification. The global-route estimate of the 500 worst setup
endpoints at SS must lie within 5% of the same endpoints' extracted delay after detailed route (``make rc-check``). The
extracted WNS at SS after route must be no worse than the post-tree WNS less the tree's 50 ps, and no more than 40 ps
better (``make margin-check``).

In run ``freeze-3``, and in ``freeze-4``, which repeats it at the release commit with the same figures, both hold. Of
the 500 endpoints none is over 5%: the median error is 1.05% and the worst 4.62%
(``dec_slot_valid[3]``, 812.8 ps estimated against 777.0 ps extracted). The extracted WNS after route is +29.9 ps,
inside +12.3 to +52.3 ps from the post-tree +62.3 ps. ``runs/freeze-3.rst`` and ``runs/freeze-4.rst`` record both.

In run ``freeze-2`` the margin result held and the correlation did not: 126 endpoints were over 5% (worst 9.4%, median
4.4%), while the data paths agreed within about 1 ps. Each clock net's layer capacitance times its routed length came
out 35% over its extracted wire capacitance on the 53 nets under the tree's double-spacing rule, and 6% over on the 882
others, so every clock arrival was estimated about 40 ps late. The tree is now built without that rule, and the layer
RC is unchanged.

Power record
------------

``make power-record`` records a finished build's power once its sign-off run has been made (``SIGNOFF_OUT`` names the
run's folder, ``build/signoff/ibp`` by default). ``scripts/clock_tree_record.tcl`` lists the clock tree on the ECO
database with its SPEF at SS and at TT: cells by master and level, the clock gates and their depth, latency and skew,
and the wire and pin capacitance of the clock nets. ``scripts/power_breakdown.py`` then splits the sign-off run's power
at the bench workload by group, by unit and by tree level, and fails when its groups differ from the run's clock,
sequential, combinational or macro figure by more than 0.005 mW. The reports go to ``build/ibp/power/``. Run
``power-1`` is the record of release 1.0, and ``power-2`` that of release 1.1's build.

``make clock-rc-record`` reads where the global-route estimate of the clock departs from the extraction, on a finished
build. ``scripts/route_lengths.tcl`` counts the detailed route's wire per net and layer (every clock net and every
fifth other signal net), ``scripts/clock_net_caps.tcl`` writes each clock net's wire capacitance at SS from the global
route's estimate and from the extraction, and ``scripts/clock_rc_split.py`` sets both against the technology set-up's
per-layer capacitance on the detailed route, for the leaf nets and the upper nets apart, with a least-squares fit of
the extracted capacitance per um on each layer. ``scripts/clock_ends.tcl`` lists the ten earliest and latest register
clock pins at SS with their leaf buffers. The reports go to ``build/ibp/clock_record/``; ``runs/freeze-6.rst`` holds
the first.

``make rc-study NUM_CORES=2``, after ``make clock-rc-record``, estimates the finished build's global route again under
other layer RC and sets each against the route's extracted delay on the 500 worst setup endpoints, as the RC
correlation check does: the kit's ``setRC.tcl``, the technology set-up's own, a capacitance fitted on the other signal
nets' detailed route, and each of the last two with the clock nets alone scaled to their extracted capacitance
(``scripts/rc_study.py``, ``scripts/rc_estimate.tcl``, ``scripts/spef_nets.py``). It times the slow corner alone and
chooses its endpoints afresh, so its figures are a study beside the check and no substitute for it. The reports go to
``build/ibp/rc_study/``; ``runs/rc-study-1.rst`` holds the first, on ``freeze-6``.

Timing through the macros
-------------------------

The kit's view of ``fakeregfile_128x64`` has one operating condition, ``tt_1.0_25.0``, with a flat 0.218 ns from
``rclk`` to ``rdata_out`` and flat 50 ps setup and hold constraints on its inputs, and the technology set-up gives
that one file to the slow, fast and typical corners. The constraints derate the macro's cell delays by 10% each way
(0.240 ns late, 0.196 ns early), twice the cells' derate. The derate covers the read delay only. It leaves the setup
and hold constraints at their typical values, and it is smaller than a real corner's change: the kit's
``BUFx2_ASAP7_75t_L`` takes 14.05 ps at TT, 19.09 ps at SS and 10.97 ps at FF (first table entry), and a read that
slowed the same way would come out about 56 ps after the derated 0.240 ns at SS, and about 26 ps before the derated
0.196 ns at FF. Every setup figure at SS and hold figure at FF of a path through a macro pin is therefore an estimate.

``make macro-timing`` reads the ECO's extraction at SS and at FF, each corner in a session of its own
(``scripts/macro_timing.tcl``), and gives the worst setup at SS and the worst hold at FF of the paths out of the
macros and into them, with the full path. The reports go to ``build/ibp/macro_timing/``. These slacks are the margin
left for a corner view of the macro.

Views and release
-----------------

``make views`` writes ``build/ibp/views/`` in one OpenROAD session per corner, because with several corners loaded the
fast view takes the slow clock-to-output. Each session extracts the final database again with the kit's rules, fill
included, and writes that SPEF. The Liberty views are written from the func
SDC with the tree built, with ``set_driving_cell`` and ``set_load`` left out and ideal drive on the inputs.
``write_timing_model`` would otherwise count the SDC's driving cell into every arc, the clock port's into every check
and clock-to-output, and would add each output table's load to the SDC's. The model builder sets
the derates aside, so the arcs carry none, and the top level applies its own.

``write_timing_model`` keeps only the latest path to each output. An early view of each corner therefore moves every
clock-to-output table by the lead of the earliest path. The lead is largest where two registers meet at an output, as at
the reset-gated handshake outputs and the slots. The top level reads the early view for min analysis and the late one for max, for example with ``read_liberty -min`` and
``read_liberty -max`` in OpenSTA.

Each mode's SDC is then written for each corner, in a session of its own, by ``release_sdc.tcl``. The session reads the
final database, the corner's SPEF and the block's own SDC, statement by statement, with every constraint command
recorded as it runs, so that loops and variables are resolved and each command keeps the comment lines above it. Port
lists are written by name, with a whole bus as a wildcard. A command that plain SDC cannot carry, an object inside the
block, or a constraint set by a script from outside the project stops the session. Each port delay that counts from a
reference register through ``at_mean_arrival`` is written against the clock port with that register's arrival folded
in, the late one into ``-max`` and the early one into ``-min``, because OpenSTA takes the arrival of the same analysis at
the reference pin for input and output delays alike. The arrivals are rounded to 0.1 ps. A limit set with
``-ignore_clock_latency`` leaves the reference register's arrival out of the block's own timing, so a limit that names
outputs with a folded arrival is lowered by that arrival. In shift this is the 10 ns bound from the resets to the
handshake outputs, which at SS becomes 9,630.4 ps on the ``clk`` outputs and 9,920.0 ps on the APB outputs. The session
stops if such a limit reaches a port with a folded arrival without naming it. The block's own SDC is left as it is,
since every stage and the sign-off read it.

``make release`` runs ``views-check`` and then copies the hand-off into ``build/ibp/release/``.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``ibp.gds``
     - Layout, with the kit's cell GDS merged. The macro stays a LEF abstract.
   * - ``ibp.v``
     - Final netlist without fill, taps or decap, for simulation and timing.
   * - ``ibp_physical.v``
     - Final netlist with every cell and the ``VDD`` and ``VSS`` connections, for LVS.
   * - ``ibp.lef``
     - Abstract with every pin's shapes and an obstruction over the whole outline on each layer that the block uses.
   * - ``ibp_slow.lib``, ``ibp_fast.lib``
     - Late timing views at SS (0.63 V, 100 C) and FF.
   * - ``ibp_slow_early.lib``, ``ibp_fast_early.lib``
     - Early timing views at the same corners.
   * - ``ibp_slow.spef``, ``ibp_fast.spef``
     - Extracted parasitics of the final database. The kit has one rule set, so both files hold the same extraction.
   * - ``constraints/``
     - ``ibp_func_slow.sdc``, ``ibp_func_fast.sdc``, ``ibp_shift_slow.sdc`` and ``ibp_shift_fast.sdc``, each mode's
       constraints at SS and FF as plain SDC, with the clock arrival of their corner folded into the port delays.
   * - ``tech/``
     - The technology set-up's products.
   * - ``MANIFEST``
     - The commit from ``git rev-parse HEAD``, marked ``dirty`` when the work tree differs from it, and each file's
       sha256 and size.

``views-check`` holds the views to the final database. ``scripts/check_liberty_ports.tcl`` times every port path of
the flat block at each corner with the release's SPEF and the func SDC, under the views' conditions (ideal drive, the
SDC's 10 fF loads, no derates). It compares setup and hold at each input, and the latest and earliest arrival at each
output, with the arcs of the late and early views, and the latest and earliest clock arrival at any register with the
clock pins' tree arcs. An arc more than 5 ps off, an arc without a path, a path without an arc, or a port without an arc
fails it (``LIBERTY-PORTS FAIL``). Ports held by case analysis and ports that reach nothing are listed instead. The
tolerance is an eighth of the 40 ps setup uncertainty that the top level adds. On good views written from the clock
tree database with estimated wires the largest difference was 2.3 ps, in the output tables, where the model moves the
driver's own load onto the table axis.
``scripts/check_lef_abstract.py`` compares the abstract's outline, pin names, directions, uses, layers and shapes
with the database exactly, and requires an obstruction on every non-cut layer that holds a shape, covering all of
them, and on no other (``LEF-ABSTRACT FAIL``).

``scripts/check_release_sdc.tcl`` (``make sdc-check``, part of ``views-check``) first times the block's own SDC of each
mode in OpenROAD on the final database with the corner's SPEF and writes the worst setup and
hold slack through every port, at every output for the paths under a path delay limit (which the port's worst slack
can hide), and over the whole block. It then reads the release file in a plain OpenSTA session
(``sta``) with the kit's Liberty of the corner, ``ibp.v`` and the same SPEF. The file must hold only plain SDC commands
and the queries ``get_ports``, ``get_clocks``, ``get_lib_cells``, ``all_inputs``, ``all_outputs``, ``all_clocks`` and
``current_design``, with no ``source``, no variable and no ``-reference_pin``. It must read without an error or a
warning, and every slack must equal the block's own within 1 ps, or a port timed in one and not the other fails it
(``RELEASE-SDC FAIL``). The rounding of the folded arrivals accounts for at most 0.05 ps, and 1 ps is an eighth of
the hold uncertainty. Ports held by case analysis, and ``apb_penable``, which the block never reads, have no path, and
OpenSTA gives their pins a slack of zero or of minus the arrival in both sessions alike.

``make views-test`` runs these checks on the views and then on copies with one setup arc moved by 50 ps, one pin moved
by a track, one pin removed, the ``fetch_`` inputs' setup budget 10 ps tighter, the sign-off command's script sourced
at the top, ``dec_ready`` misspelled, and the block's own func SDC in place of a release file, each of which must
fail.

Continuous integration
----------------------

``make ci``, which ``.ci/run`` calls with ``NUM_CORES=8``, checks every landing in two groups that run side by side
under one make with eight job slots. Each check is a target of its own, and make prints each target's output whole when
it ends.

.. list-table:: Targets of ``make ci``
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it runs
   * - ``ci-bench``
     - ``signoff run --only lock,design,bench,coverage,mutants`` at 12 jobs
   * - ``ci-reset-x``, ``ci-synth-names``, ``ci-lanes``
     - The four-state reset simulation, the register-name test of synthesis and the lane-count test
   * - ``ci-early``
     - ``signoff run --early`` on ``place.odb``
   * - ``ci-floorplan``, ``ci-reset-outputs``
     - ``scripts/check_floorplan.tcl`` and ``scripts/check_reset_outputs.tcl`` on ``place.odb``

The flow through placement and the three checks on its database are the longest path, and most of it runs in one
thread: synthesis, the resizer's rebuffering in global placement and the sign-off command's early audit. The function
checks therefore run at a lower priority (``nice -n 10``) and take the cores that the flow leaves. Within the flow the
grid check runs beside global placement, and the three checks on the placed database run together.

The times below are from two runs of ``time bash .ci/run``, each on a fresh clone with an empty build folder and an
empty ``HOME``, with a shared lock folder beside the clone, as CI runs it: before, at commit ``17ecce5``, and after, at
commit ``ee0600b``. Each part's time is its recipe's, from start to end. Other work ran on the machine during both, and
the load average (the run's own processes included) was 12.2 on average before and 7.4 after. Every check passed in
both, with the same mutant result (27 of 30, control 20 of 20), and every database through ``place.odb`` of the second
run equals the first's byte for byte.

.. list-table:: Parts of ``make ci``, in seconds
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Before
     - After
     - After, ends at
   * - Synthesis, ORFS through Yosys
     - 330
     - 277
     - 282
   * - Floorplan, scan swap, power grid
     - 19, 24, 130
     - 19, 20, 7
     - 328
   * - Grid check, beside global placement
     - in the power grid
     - 46
     - 374
   * - Global placement
     - 920
     - 577
     - 905
   * - Detailed placement
     - 94
     - 63
     - 969
   * - ``signoff run --early``
     - 144
     - 112
     - 1,081
   * - Floorplan and scan check, reset-to-output check
     - 13, 18, after the early run
     - 11, 16, beside it
     - 985
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - 1,046 at 6 jobs
     - 591 at 12 jobs
     - 593
   * - Reset simulation, register-name test, lane-count test
     - 11, 1, none
     - 12, 1, 16
     - 19
   * - Whole run (``time``)
     - 1,696
     - 1,080
     -

Before, the flow and its checks were the whole run (1,693 s), and global placement was more than half of them. Its
time goes to the resizer's rebuffering in the timing-driven iterations, in one thread, which jemalloc shortens (section
`Stages`_). Of the power grid stage's 130 s, about 90 s went to ``check_power_grid``, which now runs beside global
placement, and about 10 s to a second check of constraints that the scan stage had checked on the same netlist. The
function checks ended at 1,059 s, because at 6 jobs the sign-off command started the mutants' simulator build only when
the bench's build had ended, at 428 s. At 12 jobs the three builds run together from the start. The three checks on
the placed database ran one after another and now run side by side.
