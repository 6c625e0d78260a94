Release notes
=============

Release 1.1 (not cut)
---------------------

Release 1.1 is built twice, and the second build's sign-off run passes, but it is not cut, because that build misses
one of the project's own targets, the RC correlation (see "Open items" below). Release 1.0 remains the release.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.1, a candidate
   * - Date
     - 2026-12-21
   * - RTL
     - commit ``7acf59b`` (RTL freeze), with the elaboration check on ``LANES`` of design review H5, whose synthesis
       gives the netlist of ``7acf59b`` byte for byte
   * - Build and sign-off
     - one ``make signoff`` on a clean clone of ``87eff96``: every stage to GDS, then the whole ``signoff run
       --record`` (``signoff-9``, SIGNOFF PASS) and every check of the project's own (run ``freeze-7``,
       ``runs/freeze-7.rst``). The first build, ``freeze-6`` at ``29892a8`` with its sign-off runs ``signoff-7`` and
       ``signoff-8``, missed the tree's skew target as well (``runs/freeze-6.rst``); ``freeze-5`` at ``76b613e``
       reached GDS and lost its sign-off to a machine stop (``runs/freeze-5.rst``)
   * - Release commit
     - none: the release is not cut, and no ``signoff run --release`` was made
   * - Records
     - ``runs/freeze-7.rst`` (the second build, its sign-off run and its tree and power), ``runs/freeze-6.rst`` (the
       first build), ``runs/freeze-5.rst`` (the interrupted build), ``runs/cts-4.rst`` and ``runs/cts-5.rst`` (the
       tree runs), ``runs/eco-3.rst`` (the ECO's second round), ``runs/rc-study-1.rst`` and ``runs/rc-study-2.rst``
       (the layer RC of the global-route estimate), ``runs/power-1.rst`` and ``runs/power-2.rst`` (power by group,
       unit and tree level of 1.0 and the first 1.1 build), ``runs/signoff.csv``

Release 1.1 recovers power in the clock network and fixes the seven findings of the review of 1.0 (design review,
section "Review of release 1.0"). Its second build keeps every target of 1.0 but the RC correlation.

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
- CI runs each check as a target of its own and takes 1,080 s, against 1,696 s at ``17ecce5`` measured the same way
  (flow description, section "Continuous integration"; 1,669 s at release 1.0's last landing).

Power and clock tree
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``freeze-4``, ``signoff-5``)
     - Release 1.1's first build (``freeze-6``, ``signoff-8``)
     - Release 1.1's second build (``freeze-7``, ``signoff-9``)
   * - Standard-cell power (goal at most 16.0 mW)
     - 17.85 mW
     - 14.90 mW
     - 14.92 mW
   * - ``clock_power_mw`` (goal at most 3.0 mW)
     - 5.15 mW
     - 2.18 mW
     - 2.19 mW
   * - ``sequential_power_mw``, ``combinational_power_mw``
     - 5.61 mW, 7.09 mW
     - 5.68 mW, 7.03 mW
     - 5.69 mW, 7.05 mW
   * - ``macro_power_mw``, ``power_mw``
     - 22.66 mW, 40.51 mW
     - 22.66 mW, 37.55 mW
     - 22.66 mW, 37.58 mW
   * - ``clk`` tree buffers
     - 874 BUFx16f, 12 BUFx4, 162 dummy loads, 3 delay buffers at the root
     - 358 BUFx4, 95 BUFx8, 100 BUFx12, 13 BUFx16f
     - 360 BUFx4, 95 BUFx8, 100 BUFx12, 13 BUFx16f
   * - Cells from the port to a register
     - 9
     - 6 to 7
     - 6 to 8 (8 on the feed line)
   * - Register latency at SS, skew (target 60 ps in 1.1)
     - 292.1 to 390.7 ps, 98.6 ps
     - 245.4 to 306.5 ps, 61.1 ps
     - 245.0 to 303.7 ps, 58.7 ps
   * - Hold cells
     - 2,210
     - 1,653
     - 1,717
   * - Setup at SS, hold at FF
     - +29.5 ps, +4.1 ps
     - +44.0 ps, +10.0 ps
     - +40.9 ps, +8.8 ps (+10.1 ps on the ECO's own extraction)

The figures of the 1.1 builds are those of ``runs/power-2.rst``, ``runs/freeze-6.rst`` and ``runs/freeze-7.rst``.

Open items
~~~~~~~~~~

``tb/pending``, the one list of open items that ``signoff run`` reads, lists the one miss of the project's own
targets, in place of its locked wildcard row:

- RC correlation: worst 7.89% (5 of the 500 endpoints over 5%) on ``freeze-7``, 7.52% (39 over) on ``freeze-6``,
  against 4.62% in 1.0. The misses are the east edge's outputs, whose estimate carries the clock's excess of about
  25 ps and long upright wires to the output buffers that extract at about two thirds of the per-layer table. No
  layer RC tried holds on both builds' routes (``runs/rc-study-1.rst``, ``runs/rc-study-2.rst``); the next step is in
  those output paths, and needs a new build.

Also open, without a pending row:

- The tree's skew on ``freeze-7`` is 58.7 ps against 60 ps, a margin of 1.3 ps; its late end is the stage-one fill
  registers, which the extraction moved 11 ps later than the tree stage's estimate.
- A build repeats exactly only on the same kind of host: ``freeze-6`` repeated ``freeze-5`` through the tree, and not
  from global routing on.
- Clock slew at SS reaches 56.7 ps at a few pins, over the tree's own 55 ps target and inside the 60 ps limit at TT.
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
     - +29.5 ps
     - ``signoff-5``
   * - Hold at SS, TT, FF
     - +13.4 ps, +9.8 ps, +4.1 ps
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
