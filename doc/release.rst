Release notes
=============

Release 1.1 (not cut)
---------------------

Release 1.1 is built three times, and the third build's sign-off run passes, but it is not cut, because that build
misses one of the project's own targets, the RC correlation (see "Open items" below). Release 1.0 remains the release.

Setup at SS and hold at FF are estimates in both releases. The SRAM macro has a typical-only view, which serves every
corner with its read delay derated by 10% each way, and the derate leaves its setup and hold constraints at their
typical values and is smaller than a real corner's change (integration notes, section "SRAM macro timing"). Through a
macro pin, the third build leaves +278.9 ps of setup at SS out of the macros and +67.4 ps into them,
and +187.5 ps and +14.6 ps of hold at FF.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.1, a candidate
   * - Date
     - 2026-12-22
   * - RTL
     - commit ``e2e7ec1``: the RTL freeze (``7acf59b``), with the elaboration check on ``LANES`` of design review H5
       and the mend of the checked block's own mask after a wrong entry byte (design review L1)
   * - Build and sign-off
     - one new build from synthesis in a clean clone of ``f54e2d8`` (run ``freeze-8``, ``runs/freeze-8.rst``), and
       the whole ``signoff run --record`` with every check of the project's own at ``37dd0c3`` on that build
       (``signoff-10``, SIGNOFF PASS). The second build, ``freeze-7`` at ``87eff96`` with ``signoff-9``, has the RTL
       before the mend (``runs/freeze-7.rst``); the first, ``freeze-6`` at ``29892a8`` with ``signoff-7`` and
       ``signoff-8``, also missed the tree's skew target (``runs/freeze-6.rst``); ``freeze-5`` at ``76b613e`` reached
       GDS and lost its sign-off to a machine stop (``runs/freeze-5.rst``)
   * - Release commit
     - none: the release is not cut, and no ``signoff run --release`` was made
   * - Records
     - ``runs/freeze-8.rst`` (the third build, its sign-off run, its tree, power and macro timing),
       ``runs/freeze-7.rst`` and ``runs/freeze-6.rst`` (the earlier builds), ``runs/freeze-5.rst`` (the interrupted
       build), ``runs/cts-4.rst`` and ``runs/cts-5.rst`` (the tree runs), ``runs/eco-3.rst`` (the ECO's second round),
       ``runs/rc-study-1.rst`` and ``runs/rc-study-2.rst`` (the layer RC of the global-route estimate),
       ``runs/power-1.rst`` and ``runs/power-2.rst`` (power by group, unit and tree level of 1.0 and the first 1.1
       build), ``runs/signoff.csv``

Release 1.1 recovers power in the clock network, fixes the seven findings of the review of 1.0 (design review, section
"Review of release 1.0") and findings L1 to L6 since (section "Findings after release 1.1's second build"). Its third
build keeps every target of 1.0 but the RC correlation.

What changed
~~~~~~~~~~~~

- The clock tree is rebuilt (flow description, section "Stages"; runs ``cts-4`` and ``cts-5``). BUFx4 leaves and
  buffers sized for their loads replace release 1.0's BUFx16f throughout, with no dummy loads and no delay buffers at
  the root. An entry buffer at the ``clk`` pin lets the deep gated branches start ahead of the root, and each cluster
  of clock gates and the macros join the register tree through a trunk where their registers meet the free-running
  mean. A gated trunk that is late on the root net and early on the entry net hangs on a feed line of one or two
  buffers from the entry net; in ``freeze-7`` that is the stage-two fill branch, on two BUFx4.
- The technology set-up's layer RC takes the extraction rules' wire resistance on every layer, in place of the
  kit's ``setRC.tcl`` figures, which are higher on M1 to M4 (flow description, section "Technology set-up").
- Placement adds 20 groups of spare cells (integration notes, section "Spare cells"), each with its tie net named
  apart from its tie cell, and buffers ``scan_en`` and ``scan_mode`` at their pins.
- The ECO runs a second round on its own extraction when its route leaves setup or hold under its margins, and routes
  again, before its incremental route, every net whose stored wire has a joint inside one of its own pins (DRT-1231).
- The release carries plain SDC for each mode and corner in place of the block's own (integration notes, section
  "Constraints").
- The top module stops elaboration on any ``LANES`` other than 32.
- A wrong entry byte lowers only the previous block's entry: the checked block's own mask is judged from the stored
  word at and after its verified entry byte (design review L1; bench tests ``wrong_entry`` and
  ``wrong_entry_straddle``).
- The clock report reads both clock pins of every macro and holds them at SS to the macro rule of the specification,
  section "Clock tree" (L2). The tree stage moves a register that the builder left on an inner net to a leaf of the
  same net (L5), and the ECO's second round repairs hold to 1 ps over its margin (L6).
- ``make macro-timing`` gives the worst setup at SS and hold at FF through a macro pin (L3).
- CI runs each check as a target of its own and takes 1,080 s, against 1,696 s at ``17ecce5`` measured the same way
  (flow description, section "Continuous integration"; 1,669 s at release 1.0's last landing).

Power and clock tree
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``freeze-4``, ``signoff-5``)
     - Release 1.1's second build (``freeze-7``, ``signoff-9``)
     - Release 1.1's third build (``freeze-8``, ``signoff-10``)
   * - Standard-cell power (goal at most 16.0 mW)
     - 17.85 mW
     - 14.92 mW
     - 14.90 mW
   * - ``clock_power_mw`` (goal at most 3.0 mW)
     - 5.15 mW
     - 2.19 mW
     - 2.18 mW
   * - ``sequential_power_mw``, ``combinational_power_mw``
     - 5.61 mW, 7.09 mW
     - 5.69 mW, 7.05 mW
     - 5.69 mW, 7.03 mW
   * - ``macro_power_mw``, ``power_mw``
     - 22.66 mW, 40.51 mW
     - 22.66 mW, 37.58 mW
     - 22.66 mW, 37.56 mW
   * - ``clk`` tree buffers
     - 874 BUFx16f, 12 BUFx4, 162 dummy loads, 3 delay buffers at the root
     - 360 BUFx4, 95 BUFx8, 100 BUFx12, 13 BUFx16f
     - 362 BUFx4, 96 BUFx8, 100 BUFx12, 13 BUFx16f
   * - Cells from the port to a register
     - 9
     - 6 to 8 (8 on the feed line)
     - 6 to 8
   * - Register latency at SS, skew (target 60 ps in 1.1)
     - 292.1 to 390.7 ps, 98.6 ps
     - 245.0 to 303.7 ps, 58.7 ps
     - 250.8 to 303.6 ps, 52.9 ps
   * - Hold cells
     - 2,210
     - 1,717
     - 1,818
   * - Setup at SS, hold at FF (estimates, see above)
     - +29.5 ps, +4.1 ps
     - +40.9 ps, +8.8 ps (+10.1 ps on the ECO's own extraction)
     - +37.8 ps, +11.1 ps (+11.0 ps on the ECO's own extraction)

The figures of the 1.1 builds are those of ``runs/freeze-7.rst`` and ``runs/freeze-8.rst``.

Open items
~~~~~~~~~~

``tb/pending``, the one list of open items that ``signoff run`` reads, lists the one miss of the project's own
targets:

- RC correlation: worst 8.13% (72 of the 500 endpoints over 5%) on ``freeze-8``, 7.89% (5 over) on ``freeze-7``, against 4.62% in 1.0. Every miss on ``freeze-8`` is a ``dec_slot`` output on the east edge whose estimate is short of the extracted arrival, launched from ``u_steer/dec_slot_valid[1]`` (30) or ``u_steer/dec_slot_valid[3]`` (42); ``tb/pending`` lists them. The cause is not traced.

Also open, without a pending row:

- Setup at SS and hold at FF rest on the macro's typical-only view (design review L3); the margins through a macro
  pin are given at the top of this section.
- The hand-off views and the release folder were not rebuilt for ``freeze-8``; the integration notes' view, pin,
  spare-cell and scan figures are ``freeze-7``'s.
- Findings L7 to L11 of the design review: the carry record survives a clear command, a mismatch at carry counter 0
  follows the ordinary carry rule, the wrong-entry-byte lowering can start from a word the queue dropped, blocks close
  together train from one stale word, and the tree stage's comments (with J1 to J3).
- A build repeats exactly only on the same kind of host: ``freeze-6`` repeated ``freeze-5`` through the tree, and not
  from global routing on.
- Clock slew at SS reaches 58.5 ps at a few pins, over the tree's own 55 ps target and inside the 60 ps limit at TT.
- The DRT-1231 router defect is worked round by the ECO's route scan, not mended.
- The locked limits give ``fetch_ready``, ``dec_ready``, the scan ports and the shift mode's ports no budget; the
  configuration adds them from the plan.
- Three verifier mutants survive at lanes that no input reaches, and ``LANES`` is built only at 32.

Release 1.0
-----------

.. list-table::
   :widths: 30 70

   * - Version
     - 1.0
   * - Date
     - 2026-12-20 (the commit); its build and release run finished on 2026-12-21
   * - RTL
     - commit ``7acf59b`` (RTL freeze)
   * - Release commit
     - ``f08085f``, whose flow has the same content as that of ``027e024``
   * - Build and sign-off
     - one ``make signoff`` on a clean clone of ``f08085f``: every stage to GDS, then the whole ``signoff run --record``
       (SIGNOFF PASS) and every check of the project's own (runs ``freeze-4`` and ``signoff-5``, ``runs/freeze-4.rst``)
   * - Release run
     - ``signoff run signoff/ibp.toml --release`` at ``f08085f`` on that build: SIGNOFF PASS, lock and record among the
       checks passed (``runs/release-2.rst``)
   * - Records
     - ``runs/freeze-4.rst`` (the build, its sign-off and its hand-off), ``runs/release-2.rst`` (the release run),
       ``runs/signoff.csv`` (the recorded figures); the earlier build of the same design, ``runs/freeze-3.rst``,
       ``runs/signoff-4.rst`` and ``runs/release-1.rst``

What the release is
~~~~~~~~~~~~~~~~~~~

``ibp``, the fetch-block instruction-boundary predictor, as a flat hard block for the core's front end at 800 MHz, with
its hand-off views and the flow that built it. The hand-off is the folder that ``make release`` writes,
``build/ibp/release/``, whose contents are listed in the flow description, section "Views and release", and whose
``MANIFEST`` gives each file's checksum and the commit that built it. The flow itself, with its technology set-up, its
settings and its stage margins, is the release from which the core's other blocks start (flow description, sections
"What a block provides", "Technology set-up" and "Stage margins"). Its use at the top level is in the integration
notes.

How it was built and judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of the release commit ``f08085f``, at 10 threads with detailed routing and the ECO
at 14, built every stage from synthesis to GDS without a stop, and ran the whole ``signoff run signoff/ibp.toml
--record`` and every check of the project's own (``runs/freeze-4.rst``). ``make release`` and ``make views-test`` then
ran on the same build, and ``signoff run --release`` at the same commit judged it (``runs/release-2.rst``).

The same design had been built before as ``freeze-3``, from a checkout at ``aa3aff9`` whose ECO stopped twice on the
router and was run again with the flow of ``027e024`` (``runs/freeze-3.rst``), signed off in ``signoff-4`` and judged
by the release bars at ``f5c62cc`` (``runs/release-1.rst``). Every database of ``freeze-4`` equals that of ``freeze-3``
byte for byte, the GDS apart from its date records, and the 15 recorded figures are equal to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Result
     - Figure
     - Run
   * - Sign-off
     - SIGNOFF PASS, both modes, every corner
     - ``signoff-5``
   * - Setup at SS
     - +29.5 ps, an estimate on the macro's typical-only view
     - ``signoff-5``
   * - Hold at SS, TT, FF
     - +13.4 ps, +9.8 ps, +4.1 ps, estimates at SS and FF on the macro's typical-only view
     - ``signoff-5``
   * - Static drop, ``VDD`` and ``VSS``
     - 0.985%, 0.981%
     - ``signoff-5``
   * - Power at the bench workload
     - 40.51 mW
     - ``signoff-5``
   * - RC correlation (requirement 4)
     - 0 of 500 over 5%, median 1.05%, worst 4.62%
     - ``freeze-4``
   * - Stage margin (requirement 5)
     - +29.9 ps within +12.3 to +52.3 ps
     - ``freeze-4``
   * - Scan shift, four-state reset, SLVT share, floorplan and utilisation, reset-to-output, clock tree
     - all pass
     - ``signoff-5``
   * - Liberty views against the block, LEF abstract against the database
     - 9,062 arcs within 5 ps; abstract matches; each fails on its broken copy
     - ``freeze-4``

The ``record`` check of the release run compares that run's figures with ``runs/signoff.csv``, within 2%; the file
holds the figures of ``signoff-4``, which ``signoff-5`` wrote again unchanged.

Fault found after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A review of the hand-off found that the ``constraints/`` folder of release 1.0 holds the block's own SDC files, which
source the sign-off command's ``/opt/signoff/sdc.tcl`` and count every port delay from a register inside the block, so
a chip's flow cannot read them (design review, H1). ``make release`` at later commits writes plain SDC for each mode and
corner in their place, ``ibp_func_slow.sdc``, ``ibp_func_fast.sdc``, ``ibp_shift_slow.sdc`` and ``ibp_shift_fast.sdc``,
with the clock arrival of the corner folded into the port delays (integration notes, section "Constraints"). Every other
file of the folder is unchanged.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. These items stand open without a pending row, since no check fails on them:

- The clock skew at SS on the extracted route is 98.6 ps, 1.4 ps inside the tree's 100 ps target.
- Hold at FF is +4.1 ps at sign-off on the ``fill_in`` path into ``u_fill_pipe/stage1_data[317]``, under the ECO's own
  10 ps margin, which exists for the step to sign-off's extraction. A top level that reads the block flat should
  expect hold inside the block to come out a few ps worse than alone.
- Placement's port buffering leaves ``scan_en`` and ``scan_mode`` without a buffer, and the ECO adds one.
- The ECO's route is run again when the router stops on a pin without an access point (DRT-1231); why the router loses
  that pin's access in an incremental route was not traced.

After the release, the top module's ``LANES`` parameter, which release 1.0 declares and reads nowhere, was made to stop
elaboration on any value other than 32, so that a top level that sets 16 is refused instead of given 32 lanes without a
warning (``tests/lanes/run.sh``). Synthesis of the changed RTL gives the release RTL's netlist byte for byte, so the
release's databases stand for it.
