Release 1.0
===========

.. list-table::
   :widths: 30 70

   * - Version
     - 1.0
   * - Date
     - 2026-12-20
   * - RTL
     - commit ``7acf59b`` (RTL freeze)
   * - Flow that built the release
     - commit ``027e024``
   * - Release run
     - ``signoff run signoff/ibp.toml --release`` at commit ``f5c62cc``, which adds the records of the build to the flow
       of ``027e024`` and changes no input of any stage: SIGNOFF PASS, 30 checks passed, lock and record among them (``runs/release-1.rst``)
   * - Records
     - ``runs/freeze-3.rst`` (the build), ``runs/signoff-4.rst`` (its whole sign-off and the project's own checks),
       ``runs/release-1.rst`` (the release run), ``runs/signoff.csv`` (the recorded figures)

What the release is
-------------------

``ibp``, the fetch-block instruction-boundary predictor, as a flat hard block for the core's front end at 800 MHz, with
its hand-off views and the flow that built it. The hand-off is the folder that ``make release`` writes,
``build/ibp/release/``, whose contents are listed in the flow description, section "Views and release", and whose
``MANIFEST`` gives each file's checksum and the commit that built it. The flow itself, with its technology set-up, its
settings and its stage margins, is the release from which the core's other blocks start (flow description, sections
"What a block provides", "Technology set-up" and "Stage margins"). Its use at the top level is in the integration
notes.

How it was built and judged
---------------------------

``make signoff`` on a clean checkout, at 10 threads with detailed routing and the ECO at 14, built every stage from
synthesis to GDS and ran the whole ``signoff run signoff/ibp.toml --record`` and every check of the project's own.
The checkout was made at commit ``aa3aff9``. Its ECO stopped twice on the router, and the stage was run again with the
flow of ``027e024``, whose earlier stages have the same content, so make reran only the ECO and what follows it
(``runs/freeze-3.rst``). ``make release`` and ``make views-test`` then ran on the same build.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Result
     - Figure
     - Run
   * - Sign-off
     - SIGNOFF PASS, both modes, every corner
     - ``signoff-4``
   * - Setup at SS
     - +29.5 ps
     - ``signoff-4``
   * - Hold at SS, TT, FF
     - +13.4 ps, +9.8 ps, +4.1 ps
     - ``signoff-4``
   * - Static drop, ``VDD`` and ``VSS``
     - 0.985%, 0.981%
     - ``signoff-4``
   * - Power at the bench workload
     - 40.51 mW
     - ``signoff-4``
   * - RC correlation (requirement 4)
     - 0 of 500 over 5%, median 1.05%, worst 4.62%
     - ``freeze-3``
   * - Stage margin (requirement 5)
     - +29.9 ps within +12.3 to +52.3 ps
     - ``freeze-3``
   * - Scan shift, four-state reset, SLVT share, floorplan and utilisation, reset-to-output, clock tree
     - all pass
     - ``signoff-4``
   * - Liberty views against the block, LEF abstract against the database
     - 9,062 arcs within 5 ps; abstract matches; each fails on its broken copy
     - ``freeze-3``

The ``record`` check of the release run compares that run's figures with ``runs/signoff.csv`` from ``signoff-4``,
within 2%, on the same build.

Open items
----------

``signoff/pending`` is empty. These items stand open without a pending row, since no check fails on them:

- LANES at 16 is not built.
- The clock skew at SS on the extracted route is 98.6 ps, 1.4 ps inside the tree's 100 ps target.
- Hold at FF is +4.1 ps at sign-off on the ``fill_in`` path into ``u_fill_pipe/stage1_data[317]``, under the ECO's own
  10 ps margin, which exists for the step to sign-off's extraction. A top level that reads the block flat should
  expect hold inside the block to come out a few ps worse than alone.
- Placement's port buffering leaves ``scan_en`` and ``scan_mode`` without a buffer, and the ECO adds one.
- The ECO's route is run again when the router stops on a pin without an access point (DRT-1231); why the router loses
  that pin's access in an incremental route was not traced.
