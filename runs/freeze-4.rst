freeze-4: make signoff from a clean checkout at the release commit
==================================================================

``make signoff`` on a fresh clone of commit f08085f, the commit of release 1.0, with the Makefile's thread counts
(10 threads for the stages, 14 for detailed routing and the ECO, 6 for ``signoff run``) and nothing else set. It ran
once, without a stop, from synthesis through GDS, the whole ``signoff run signoff/ibp.toml --record`` in both modes at
every corner, and every check of the project's own. Its purpose: ``freeze-3`` had been made from a checkout at aa3aff9
with its ECO run again at 027e024, so no single commit had yet built the signed-off design in one ``make signoff``.

The flow of f08085f has the same content as that of 027e024, and every database equals ``freeze-3``'s byte for byte:
the power grid, global placement, placement, the tree, global route, detailed route, the ECO's edited and routed
databases, the final database, its DEF and netlist. The GDS differs only in the date records of its library and
structures (13,298,510 records, none other different), and the SPEF only in its ``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Finished at
     - Run time
   * - Synthesis, floorplan, scan, grid, placement
     - 
     - 
     - 23:57
     - 24 min from the start at 23:33
   * - Clock tree (50 ps margin)
     - +62.3
     - +17.7, +3.7
     - 00:07
     - 572 s
   * - Global route (25 ps margin, estimate)
     - +26.1
     - +9.7, -1.3
     - 00:13
     - 314 s
   * - Detailed route (extracted)
     - +29.9
     - -6.6, -12.1
     - 00:51
     - 2,450 s
   * - ECO (extracted, 5 ps setup and 10 ps hold margin)
     - +29.5
     - +13.3, +2.5
     - 01:19
     - 1,581 s
   * - Fill, final database, GDS
     - 
     - 
     - 01:23
     - 
   * - ``signoff run`` at 6 jobs, then the project's own checks
     - +29.5
     - +13.4, +4.1
     - 02:38
     - 75 min

From a clean clone to GDS took 110 minutes, and to the end of the project's own checks 186 minutes. The ECO's route
stopped once on ``u_verify/lane[2].u_lane/_091_/B`` without an access point (DRT-1231), as in ``freeze-3``, and its
second session, with that pin's net rerouted, routed clean; the ECO edited 307 cells and left no router marker.

Its sign-off (signoff-5)
------------------------

The verdict of the ``signoff run`` inside the make, as it came, except that the ``lock`` line is paraphrased, since
the clone had no lock folder beside it::

    N/A   lock         (the checkout had no lock folder beside it, so nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  grid         7 of 7 items passed, 761 s
    PASS  crossings    10 of 10 items passed, 1334 s
    PASS  macros       7 of 7 items passed, 1371 s
    PASS  power        4 of 4 items passed, 1546 s
    PASS  bench        16 of 16 items passed, 1788 s
    PASS  ir           2 of 2 items passed, 1833 s
    PASS  coverage     3 of 3 items passed, 1930 s
    PASS  routing      6 of 6 items passed, 2119 s
    PASS  parasitics   3 of 3 items passed, 2149 s
    PASS  electrical   13 of 13 items passed, 2150 s
    PASS  slack        36 of 36 items passed, 2151 s
    PASS  corners      11 of 11 items passed, 2151 s
    PASS  rtl          6 of 6 items passed, 2210 s
    PASS  gatesim      24 of 24 items passed, 2438 s
    PASS  drc          3 of 3 items passed, 2761 s
    PASS  mutants      2 of 2 items passed, 2914 s
    PASS  exceptions   3 of 3 items passed, 3680 s
    PASS  clocks       16 of 16 items passed, 3681 s
    PASS  constrained  19 of 19 items passed, 3681 s
    PASS  sdc          21 of 21 items passed, 3686 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 437 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The 15 figures that it wrote to ``runs/signoff.csv`` are those of ``signoff-4`` to the last digit, so the file is
unchanged. Setup +29.5 ps at SS (``u_steer/cur[2]`` to ``u_steer/pick_start[14]``); hold +13.4 ps at SS, +9.8 ps at
TT and +4.1 ps at FF, each on ``fill_in_data[317]`` to ``u_fill_pipe/stage1_data[317]``, in both modes; slew worst
275.3 ps at SS against 280 ps; clock skew 92.6 ps and port skew 33.6 ps in sign-off's own measure, clock slew 35.4 ps
at TT; static drop 0.985% on ``VDD`` (6.90 mV at ``clkbuf_1_1_0_clk_regs``) and 0.981% on ``VSS`` (6.87 mV at
``clkbuf_leaf_79_clk_regs``); power 40.51 mW at the bench workload, 22.66 mW of it in the macros; mutants 90%, control
100%; line and branch coverage 99.2% and 97.9%.

The project's own checks, from the same ``make signoff`` (the scan shift's lines for chains 0 to 13, each of 561
flip-flops on ``clk`` with no mismatch, and the floorplan check's single items left out)::

    RESET-X PASS
    chain 14  clk   length  556  true      mismatches 0  unknown 0   PASS
    chain 15  pclk  length   85  inverted  mismatches 0  unknown 0   PASS
    pattern 593 bits, 1154 cycles
    SCAN PASS
    PASS SLVT 8434 of 69388 cells, 12.2% against at most 28%
    PASS check_reset_outputs: no output port follows rst_n or presetn in func
    PASS utilisation 46.6% against 46% +- 2.0
    check_floorplan: all passed
    PASS rc_correlation: 500 endpoints, median error 1.05%, worst 4.62% (dec_slot_valid[3]: 812.8 ps estimated, 777.0 ps extracted), 0 over 5%
    PASS stage_margin: extracted WNS after route 29.9 ps, post-tree WNS 62.3 ps less its 50 ps margin is 12.3 ps, allowed 12.3 to 52.3 ps
    clock clk at slow: 8414 registers, latency 292.1 to 390.7 ps (mean 354.6), skew 98.6 ps, 12 macro pins 286.5 to 328.6 ps
    clock clk at typical: 8414 registers, latency 210.5 to 288.6 ps (mean 258.8), skew 78.1 ps, 12 macro pins 203.8 to 233.0 ps
    clock slew at typical: worst 35.4 ps at u_steer/g_entry[7].data[113]$_DFF_P_/CLK
    (CLOCK PASS at slow and typical; make signoff ended with exit status 0)

The layout picture is that of ``freeze-3`` (``runs/freeze-3-final.png``), since the final database is the same.

The hand-off on this build
--------------------------

``make release`` in the same clone wrote the views, one OpenROAD session per corner, checked them and gathered the
release folder (``MANIFEST: 20 files, commit f08085f87eb5``). ``make views-test`` then ran the checks of the views and
their broken copies::

    ok liberty_slow: LIBERTY-PORTS PASS: 9062 arcs within 5.0 ps at slow
    ok liberty_fast: LIBERTY-PORTS PASS: 9062 arcs within 5.0 ps at fast
    ok liberty_broken_arc: failed as it should (off by 50.0 ps: fetch_valid setup_rising clk rise_constraint is 79.4 ps in the view, 29.4 ps flat)
    ok lef: LEF-ABSTRACT PASS: 2272 pins with 2349 shapes, 13 obstructed layers, outline 199.854 x 133.92 um
    ok lef_moved_pin: failed as it should (pin fetch_valid shapes differ: database only [('M4', 0, 113328, 200, 113352)], abstract only [('M4', 0, 113472, 200, 113496)])
    ok lef_removed_pin: failed as it should (pin dec_ready is in the database and not in the abstract)
    VIEWS-TEST PASS

The release run at the same commit on this build is recorded in ``runs/release-2.rst``.
