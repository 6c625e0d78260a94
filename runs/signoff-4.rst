signoff-4: the whole sign-off of freeze-3, from make signoff
============================================================

``make signoff NUM_CORES=10 ROUTE_CORES=14 SIGNOFF_JOBS=14`` on a clean checkout, after ``freeze-3`` reached GDS:
``signoff run signoff/ibp.toml -j 14 --record`` on the project's own build folder, both modes at every corner, then
every check of the project's own. The checkout's folder had no lock beside it, so ``lock`` had nothing to compare; the
release run (``runs/release-1.rst``) compares it.

::

    N/A   lock         (the checkout had no lock folder beside it, so nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  crossings    10 of 10 items passed, 246 s
    PASS  grid         7 of 7 items passed, 587 s
    PASS  lvs          7 of 7 items passed, 604 s
    PASS  parasitics   3 of 3 items passed, 632 s
    PASS  electrical   13 of 13 items passed, 633 s
    PASS  slack        36 of 36 items passed, 636 s
    PASS  corners      11 of 11 items passed, 636 s
    PASS  placement    4 of 4 items passed, 701 s
    PASS  coverage     3 of 3 items passed, 1035 s
    PASS  equiv        6 of 6 items passed, 1215 s
    PASS  bench        16 of 16 items passed, 1215 s
    PASS  macros       7 of 7 items passed, 1225 s
    PASS  rtl          6 of 6 items passed, 1392 s
    PASS  gatesim      24 of 24 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1455 s
    PASS  power        4 of 4 items passed, 1523 s
    PASS  routing      6 of 6 items passed, 1555 s
    PASS  mutants      2 of 2 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 1764 s
    PASS  exceptions   3 of 3 items passed, 2153 s
    PASS  clocks       16 of 16 items passed, 2154 s
    PASS  constrained  19 of 19 items passed, 2154 s
    PASS  sdc          21 of 21 items passed, 2158 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 361 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup is +29.5 ps at SS (``u_steer/pick_start[14]``), hold +13.4 ps at SS, +9.8 ps at TT and +4.1 ps at FF, in both
modes. The ECO's own figure at FF was +2.5 ps on ``u_fill_pipe/stage1_data[317]``; sign-off reads it 1.6 ps better.
No pin is over the constraints' 280 ps slew (worst 275.3 ps at SS, ``u_retrain/place3806/A``). Clock skew 92.6 ps and
port skew 33.6 ps in sign-off's own measure, clock slew 35.4 ps at TT. Static drop 0.985% on ``VDD`` (6.90 mV, at
``clkbuf_1_1_0_clk_regs``) and 0.981% on ``VSS``. Power at the bench workload 40.51 mW, 22.66 mW of it in the macros.
The kit's deck finds nothing, and the router left no marker. Mutants: 27 of 30 caught, the three survivors in the
verifier's lanes that no input reaches, as before; control 20 of 20. All three planted faults are caught, the scan
fault now on the database that it damages. The figures are in ``runs/signoff.csv``.

The project's own checks, from the same ``make signoff``::

    RESET-X PASS
    SCAN PASS            16 chains, every chain shifted through the final database
    PASS SLVT 8434 of 69388 cells, 12.2% against at most 28%
    PASS check_reset_outputs: no output port follows rst_n or presetn in func
    PASS utilisation 46.6% against 46% +- 2.0
    check_floorplan: all passed
    PASS rc_correlation: 500 endpoints, median error 1.05%, worst 4.62% (dec_slot_valid[3]: 812.8 ps estimated, 777.0 ps extracted), 0 over 5%
    PASS stage_margin: extracted WNS after route 29.9 ps, post-tree WNS 62.3 ps less its 50 ps margin is 12.3 ps, allowed 12.3 to 52.3 ps
    CLOCK PASS (slow and typical)

``make release`` and ``make views-test`` on the same build: the Liberty views agree with the flat block on 9,062 port
arcs within 5 ps at SS and FF, the LEF abstract matches the database (2,272 pins, 13 obstructed layers), and the broken
arc, the moved pin and the removed pin each fail as they should.
