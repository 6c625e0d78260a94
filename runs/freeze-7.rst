freeze-7: release 1.1's second build from a clean clone
=======================================================

``make signoff`` on a fresh clone of commit ``87eff96``, with 10 threads for the stages, 14 for detailed routing and
the ECO, and 12 jobs for ``signoff run`` (``NUM_CORES=10 ROUTE_CORES=14 SIGNOFF_JOBS=12``), on the machine that ran
``freeze-6``, with an empty build folder. It ran once, without a stop, from synthesis through GDS, the whole ``signoff
run signoff/ibp.toml --record`` (``signoff-9``) and every check of the project's own. A start at ``10a3e13`` a few
minutes earlier was stopped in synthesis when the tree stage's trials were narrowed (commit ``87eff96``). The build
carries, over ``freeze-6``'s:

- the extraction rules' wire resistance in the technology set-up's layer RC (commit ``6a64d5f``; ``runs/rc-study-1.rst``),
- the feed line for a gated trunk that arrives late on the root net (commits ``0623481`` and ``87eff96``;
  ``runs/cts-5.rst``),
- each spare group's tie net named apart from its tie cell at placement, and a final stage that stops on a net named
  like an instance in place of renaming it (commit ``10a3e13``).

Its RTL is that of RTL freeze.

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
     - 17:53
     - 17 min from the start at 17:36
   * - Clock tree (50 ps margin)
     - +64.5
     - +13.9, +4.5
     - 18:06
     - 762 s
   * - Global route (25 ps margin, estimate)
     - +29.3
     - +11.6, +4.4
     - 18:10
     - 222 s
   * - Detailed route (extracted)
     - +40.8
     - -2.5, +2.4
     - 18:44
     - 2,103 s
   * - ECO, two rounds (extracted, 5 ps setup and 10 ps hold margin)
     - +40.9
     - +21.9, +10.1
     - 19:24
     - 2,466 s
   * - Fill, final database, GDS
     -
     -
     - 19:29
     -
   * - ``signoff run`` at 12 jobs (``signoff-9``), then the project's own checks
     - +40.9
     - +22.0, +8.8
     - 20:14
     - 45 min

From a clean clone to GDS took 113 minutes, and to the end of the project's own checks 158 minutes; the tree stage spent 4 of them on the feed line's trials, and the first
stages shared the machine with the runs of ``cts-5`` and ``rc-study-1``. The placed database and the tree stage repeat
``cts-5``'s figures to the last digit, so naming the tie nets apart moved nothing. The ECO's first round edited 228
cells and left hold at FF at +9.9 ps on its extraction, so a second round edited 2 more and left +10.1 ps. Both routes
ran in one session each, with no DRT-1231 stop, and left no router marker.

``make signoff`` ended with exit status 1, since the RC correlation check missed its target (below); every other
check of the project's own passed.

Its sign-off (signoff-9)
------------------------

The verdict of the ``signoff run`` inside the make::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  crossings    10 of 10 items passed, 163 s
    PASS  grid         7 of 7 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 440 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  parasitics   3 of 3 items passed, 654 s
    PASS  electrical   13 of 13 items passed, 654 s
    PASS  slack        36 of 36 items passed, 656 s
    PASS  corners      11 of 11 items passed, 656 s
    PASS  bench        16 of 16 items passed, 981 s
    PASS  macros       7 of 7 items passed, 1054 s
    PASS  coverage     3 of 3 items passed, 1076 s
    PASS  rtl          6 of 6 items passed, 1376 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  routing      6 of 6 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 1529 s
    PASS  power        4 of 4 items passed, 1595 s
    PASS  mutants      2 of 2 items passed, 1599 s
    PASS  ir           2 of 2 items passed, 1797 s
    PASS  exceptions   3 of 3 items passed, 1876 s
    PASS  clocks       16 of 16 items passed, 1877 s
    PASS  constrained  19 of 19 items passed, 1877 s
    PASS  sdc          21 of 21 items passed, 1880 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 398 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock compared both the limits and the bench, and the faults ran their clean cases on this build, so H8 holds with
the tie nets named at placement. Setup +40.9 ps at SS; hold +22.0 ps at SS, +15.5 ps at TT and +8.8 ps at FF in both
modes, where the ECO's own extraction after its route gave +10.1 ps at FF; clock skew 54.9 ps and port skew 34.0 ps in
sign-off's own measure, clock slew 40.1 ps at TT; static drop 0.99% on VDD and 1.27% on VSS (8.91 mV), both at
``clkbuf_trunk_macros``; power 37.58 mW at the bench workload, 22.66 mW of it in the macros, so 14.92 mW in the
standard cells (goal at most 16.0 mW) and 2.19 mW in the clock network (goal at most 3.0 mW); mutants 90%, control
100%; line and branch coverage 99.2% and 97.9%. ``runs/signoff.csv`` holds this run's figures.

The project's own checks
------------------------

From the same ``make signoff``, the scan shift's chain lines and the floorplan check's single items left out::

    RESET-X PASS
    SCAN PASS
    PASS SLVT 8322 of 68104 cells, 12.2% against at most 28%
    PASS check_reset_outputs: no output port follows rst_n or presetn in func
    PASS utilisation 46.3% against 46% +- 2.0
    check_floorplan: all passed
    FAIL rc_correlation: 500 endpoints, median error 2.49%, worst 7.89% (dec_slot_valid[2]: 716.4 ps estimated, 664.0 ps extracted), 5 over 5%
    PASS stage_margin: extracted WNS after route 40.8 ps, post-tree WNS 64.5 ps less its 50 ps margin is 14.5 ps, allowed 14.5 to 54.5 ps
    clock clk at slow: 8434 registers, latency 245.0 to 303.7 ps (mean 267.3), skew 58.7 ps, 12 macro pins 237.8 to 249.6 ps
    clock pclk at slow: 91 registers, latency 79.1 to 83.6 ps (mean 81.3), skew 4.5 ps
    clock slew at slow: worst 56.7 ps at u_steer/g_entry[0].data[239]$_DFF_P_/CLK
    CLOCK PASS
    clock clk at typical: 8434 registers, latency 182.1 to 236.2 ps (mean 201.6), skew 54.1 ps, 12 macro pins 176.0 to 188.1 ps
    clock pclk at typical: 91 registers, latency 58.0 to 61.8 ps (mean 59.6), skew 3.8 ps
    clock slew at typical: worst 40.1 ps at u_steer/g_entry[0].data[239]$_DFF_P_/CLK
    CLOCK PASS

The tree
--------

The skew at SS on the extracted route is 58.7 ps, inside the tree's 60 ps target (``freeze-6``: 61.1 ps), from 42.5 ps
at the tree stage on placement estimates. ``make clock-rc-record`` names the ends: the earliest registers are still
the two on ``clkbuf_leaf_5_u_steer/pick_clk`` (245.0 ps), then the mask registers of ``u_steer``'s entries 4 and 5
(247.9 ps); the latest are the stage-one fill registers on ``clkbuf_leaf_28_u_fill_pipe/stage1_clk`` (301.8 to
303.7 ps), which the extraction moved 11 ps later than the tree stage's estimate while the free-running mean moved
9 ps earlier. The stage-two fill registers, the late end of ``freeze-6``, now sit on the feed line inside the spread.
The margin to the target is 1.3 ps, so a route that moves the stage-one branch a little further can miss it again.

``make power-record`` at 2 threads after the sign-off run (``PASS power_breakdown: groups match report.json within
0.000000 mW``). The tree of ``clk`` has 613 cells, registers at depth 6 to 8 from the port (the stage-two fill
registers at 8, behind the two feed buffers), and by master and level::

    master   1  2   3   4   5    6  7   8
    BUFx12      1   2  20  40   33  4
    BUFx16f  1  1   1      10
    BUFx4       1   1  12      316     30
    BUFx8           1   1       93
    ICGx1          12   8   1
    ICGx5                  24

That is 360 BUFx4, 95 BUFx8, 100 BUFx12 and 13 BUFx16f (``freeze-6``: 358, 95, 100 and 13). By level at TT (mW)::

    level  cells  of them gated  internal  switching  total  free-running  behind gates  drives
        1      1              0     0.006      0.009  0.015         0.015         0.000  buffer A 3
        2      3              0     0.013      0.030  0.043         0.043         0.000  ICG CLK 12, buffer A 5
        3     17              0     0.027      0.036  0.063         0.063         0.000  ICG CLK 8, buffer A 33
        4     41             12     0.074      0.060  0.133         0.113         0.021  ICG CLK 25, buffer A 50
        5     75             34     0.116      0.166  0.283         0.201         0.082  buffer A 442, macro clock 24
        6    442            287     0.380      1.130  1.511         1.096         0.415  buffer A 4, flip-flop CLK 7850
        7      4              4     0.011      0.007  0.018         0.000         0.018  buffer A 30
        8     30             30     0.028      0.087  0.115         0.000         0.115  flip-flop CLK 584

The clock network takes 2.19 mW (clock buffers 2.153 mW, gates 0.038 mW); the feed line's two buffers and their
wire add 0.018 mW at level 7. The final database holds 1,717 hold and delay cells (``freeze-6``: 1,653).

RC correlation
--------------

The check misses with 5 endpoints over 5% (``freeze-6``: 39), worst 7.89% at ``dec_slot_valid[2]``. The extraction
rules' resistance removed the misses on the long M2 to M4 nets. This record first named six endpoints for the five
misses, ``dec_slot_valid[2]``, ``fetch_ready`` and ``dec_slot[310]`` to ``dec_slot[313]``, and placed them all on the
east edge. ``fetch_ready`` leaves on the west edge, and ``dec_slot_valid[2]``, on the east edge, is launched from the
core reset synchroniser, which also gates ``fetch_ready``. The report lines that would settle which five were over were
not kept, so the list is not corrected here. ``runs/rc-study-2.rst`` splits the
worst: 25.7 ps of clock at the launching register, where the clock nets extract at 0.83 of their global-route
estimate, and 22.7 ps on the last two stages, where a wire of about 100 um to the output buffer near the east edge
extracts at about 0.1 fF/um against the per-layer table's 0.15 to 0.17. It stays open in ``tb/pending``.

Hand-off
--------

``make views release views-test NUM_CORES=10`` ran in the clone after the sign-off run and the power record. The
release SDC of each mode and corner holds the block's own constraints within 1 ps on every port (largest difference
0.041 ps, ``dec_slot[371]`` output hold in shift at FF); the Liberty views' 9,062 port arcs lie within 5 ps of the flat
block at SS and FF; the LEF abstract matches the database (2,272 pins, outline 199.854 x 133.92 um); and each of the
views checks fails on its broken copy. ``make release`` wrote a manifest of 21 files, marked ``commit 87eff9635844
(dirty)``, since the sign-off run's ``--record`` had rewritten ``runs/signoff.csv`` in the clone. The folded clock
arrivals of the release SDC (``clk`` at SS: 229.1 ps early, 265.7 ps late) are in the integration notes, section
"Constraints". The spare cells stand where ``freeze-6`` put them (``scripts/spare_list.tcl``, the same table).

The layout picture of the final database is ``runs/freeze-7-final.png`` (``scripts/layout_picture.tcl``).
