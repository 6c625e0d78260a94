rc-study-2: layer RC of the global-route estimate, tried on freeze-7's route
=============================================================================

The variants of ``rc-study-1`` on the build of ``freeze-7``, whose technology set-up already takes the extraction
rules' wire resistance (the ``rules`` line is the build's own estimate). ``make clock-rc-record NUM_CORES=2`` ran in
``freeze-7``'s clone during its sign-off run, and ``make rc-study NUM_CORES=1 BUILD=<that build>`` with the corrected
scripts afterwards. The clock record's ratio of extracted to estimated clock wire capacitance is 3,079 over 3,723 fF
(0.827; ``freeze-6``: 0.824), and the least-squares fit on the other signal nets is M2 0.1748, M3 0.1659, M4 0.1909,
M5 0.1959, M6 0.1825 and M7 0.1691 fF/um.

::

    kit              signed median +3.63%  lowest -0.23% (dec_slot[239])  highest +8.89% (dec_slot_valid[2])  over 5%: 74
    rules            signed median +2.57%  lowest -1.10% (dec_slot[239])  highest +7.89% (dec_slot_valid[2])  over 5%: 5
    signal_fit       signed median +3.56%  lowest -0.03% (dec_slot[239])  highest +10.53% (dec_slot_valid[2])  over 5%: 47
    rules_clock      signed median +0.32%  lowest -4.10% (dec_slot[239])  highest +4.81% (dec_slot_valid[2])  over 5%: 0
    signal_fit_clock signed median +0.41%  lowest -4.03% (dec_slot[239])  highest +6.35% (dec_slot_valid[2])  over 5%: 1

The ``rules`` line is the build's own check (``runs/freeze-7.rst``): 7.89% worst and 5 over. These figures are from
the corrected study scripts of ``rc-study-1`` (commit ``fb16191``), at 1 thread a variant; the first version, which
chose its endpoints afresh, had counted 3 over for ``rules``.

- ``rules`` is again far better than the kit's resistance (5 against 74 over) and again misses on the same paths: the
  outputs ``dec_slot_valid[2]``, ``fetch_ready`` and ``dec_slot[310]`` to ``dec_slot[313]`` on the east edge.
- ``signal_fit`` is again worse.
- ``rules_clock``, the clock nets alone at their extracted share of capacitance, passes on this route: all 500
  endpoints between -4.10% and +4.81%. On ``freeze-6``'s route the same method left 13 over, down to -5.30% on
  ``dec_slot[239]`` (``rc-study-1``). The two routes share the placement and differ from the tree on, and the clock
  scale is nearly the same on both (0.827 and 0.824), so the method's margin is smaller than the difference between
  two routes of the same placement.

What sets the worst endpoint on ``freeze-7``, from ``report_checks`` on the global-route database and on the extracted
route: ``dec_slot_valid[2]`` is 52.4 ps later in the estimate (716.4 against 664.0 ps). 25.7 ps of it is the clock at
the launching register ``u_core_reset_sync/sync_out`` (291.3 against 265.6 ps). Of the data part, 22.7 ps is the
last two stages: ``_04_`` (AND3x2) at (178.3, 38.6) drives ``output8042`` at the port, at (198.4, 119.9), over a net of
about 100 um, which the estimate gives 18.4 fF and the extraction 10.3 fF. That wire runs mostly upright near the east
edge, where it has few neighbours, and extracts at about 0.1 fF/um against the per-layer table's 0.15 to 0.17: no
per-layer figure holds both it and the dense nets, whose fit is above the table. The clock's excess and these
isolated output wires are the two causes; an estimate that scales the clock nets apart removes the first, and the
second needs the output paths' long wires shortened or driven harder, which moves the placement.
