release-2: signoff run --release at the release commit, on the build of freeze-4
================================================================================

``signoff run signoff/ibp.toml --release -j 14`` at commit f08085f, in the project's own checkout with its build folder
linked to the build of ``freeze-4`` (``runs/freeze-4.rst``), which ``make signoff`` had made from a clean clone of the
same commit, with ``signoff/pending`` empty. The release bars allow no open item. ``lock`` compares the project's copy
of the locked limits, and ``record`` compares this run's figures with ``runs/signoff.csv`` within 2%. The verdict as it
came::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    10 of 10 items passed, 202 s
    PASS  placement    4 of 4 items passed, 365 s
    PASS  grid         7 of 7 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  electrical   13 of 13 items passed, 565 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  corners      11 of 11 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 1013 s
    PASS  macros       7 of 7 items passed, 1013 s
    PASS  bench        16 of 16 items passed, 1052 s
    PASS  power        4 of 4 items passed, 1172 s
    PASS  gatesim      24 of 24 items passed, 1357 s
    PASS  routing      6 of 6 items passed, 1392 s
    PASS  rtl          6 of 6 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1418 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  exceptions   3 of 3 items passed, 2398 s
    PASS  clocks       16 of 16 items passed, 2399 s
    PASS  constrained  19 of 19 items passed, 2399 s
    PASS  sdc          21 of 21 items passed, 2405 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 440 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ibp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` passes 17 of 17 items. The figures this run printed are those of ``signoff-5`` and ``signoff-4`` to the last
digit: setup +29.5 ps at SS, hold +4.1 ps at FF, power 40.507 mW, 65,123 cells in the synthesised netlist, about
534,000 um of wire. The run took 47 minutes at 14 jobs.
