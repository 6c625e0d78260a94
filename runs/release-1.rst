release-1: signoff run --release on the build of freeze-3
=========================================================

``signoff run signoff/ibp.toml --release -j 14`` at commit f5c62cc, in the project's own checkout, on the build of
``freeze-3`` (``runs/freeze-3.rst``) with ``signoff/pending`` empty. The release bars allow no open item. ``lock``
compares the project's copy of the locked limits, and ``record`` compares this run's figures with ``runs/signoff.csv``
from ``signoff-4`` within 2%. The verdict as it came::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  crossings    10 of 10 items passed, 208 s
    PASS  grid         7 of 7 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  macros       7 of 7 items passed, 530 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  parasitics   3 of 3 items passed, 636 s
    PASS  electrical   13 of 13 items passed, 636 s
    PASS  slack        36 of 36 items passed, 638 s
    PASS  corners      11 of 11 items passed, 638 s
    PASS  bench        16 of 16 items passed, 1165 s
    PASS  power        4 of 4 items passed, 1238 s
    PASS  coverage     3 of 3 items passed, 1376 s
    PASS  gatesim      24 of 24 items passed, 1484 s
    PASS  rtl          6 of 6 items passed, 1494 s
    PASS  routing      6 of 6 items passed, 1523 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  ir           2 of 2 items passed, 1572 s
    PASS  mutants      2 of 2 items passed, 1611 s
    PASS  exceptions   3 of 3 items passed, 2191 s
    PASS  clocks       16 of 16 items passed, 2191 s
    PASS  constrained  19 of 19 items passed, 2191 s
    PASS  sdc          21 of 21 items passed, 2194 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 392 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ibp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup +29.5 ps at SS, hold +13.4 ps at SS and +4.1 ps at FF, static drop 0.985%, power 40.51 mW, as in ``signoff-4``.
