freeze-8: release 1.1's third build, from synthesis
===================================================

A new build from synthesis in a fresh clone of the project, with 10 threads for the stages and 14 for detailed
routing and the ECO (``NUM_CORES=10 ROUTE_CORES=14``), on a new machine of the same kind, with an empty build folder,
then ``make signoff SIGNOFF_JOBS=12`` on that build at ``37dd0c3``. The build carries, over ``freeze-7``'s:

- the RTL mend of design review L1 (commit ``e2e7ec1``): stage 1 no longer cuts the provider's stored mask at the
  predicted entry byte,
- the tree stage's move of a register left on an inner tree net to the nearest leaf of the same net (commits
  ``297bb77`` and ``f54e2d8``, L5),
- the ECO's second round repairing hold to 1 ps over its margin (commit ``84e4da6``, L6).

The clone was made at ``84e4da6`` and ran ``make gds``. Its tree stage at that commit moved no register, since the first
version of the move looked only at the free-running tree, so the stage was stopped before its clock report, the clone
was brought to ``f54e2d8``, and ``make gds`` went on from the tree stage on the same placement. The commits after
``f54e2d8`` change tests, checks and documents only, and no stage's inputs, so ``make signoff`` at
``37dd0c3`` redid no stage. A first ``make signoff`` was stopped five minutes in, because the clone's
neighbouring lock folder was missing and the run would not have compared the lock; the run below started again with
it in place.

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
     - 17:28
     - 16 min
   * - Clock tree (50 ps margin), 2 registers moved
     - +69.2
     - +6.6, +3.3
     - 17:52
     - 864 s
   * - Global route (25 ps margin, estimate)
     - +36.6
     - +6.5, -3.4
     - 17:57
     - 221 s
   * - Detailed route (extracted)
     - +37.8
     - -7.7, -10.8
     - 18:25
     - 1,809 s
   * - ECO, two rounds (extracted, 5 ps setup and 10 ps hold margin)
     - +37.8
     - +12.0, +11.0
     - 19:00
     - 2,096 s
   * - Fill, final database, GDS
     -
     -
     - 19:06
     -
   * - ``signoff run`` at 12 jobs (``signoff-10``), then the project's own checks
     - +37.8
     - +12.9, +11.1
     - 20:26
     - 60 min (the ``signoff run`` 52)

The ECO's first round edited 420 cells (hold buffers and resized cells) and left hold at FF at +9.7 ps on its
extraction, so a second round, repairing to 11 ps, edited 66 more and left +11.0 ps. Both routes ran in one session
each, with no DRT-1231 stop, and left no router marker. Synthesis gave 64,996 standard cells (8,505 flip-flops) and 12
macros, 11,075 um2 with the macros.

``make signoff`` ended with exit status 1, since the RC correlation check missed its target (below); every other check of the project's own passed.

Its sign-off (signoff-10)
-------------------------

The verdict of the ``signoff run`` inside the make::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    10 of 10 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  placement    4 of 4 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 742 s
    PASS  electrical   13 of 13 items passed, 743 s
    PASS  slack        36 of 36 items passed, 746 s
    PASS  corners      11 of 11 items passed, 746 s
    PASS  grid         7 of 7 items passed, 1355 s
    PASS  bench        16 of 16 items passed, 1401 s
    PASS  macros       7 of 7 items passed, 1504 s
    PASS  coverage     3 of 3 items passed, 1690 s
    PASS  gatesim      24 of 24 items passed, 1763 s
    PASS  drc          3 of 3 items passed, 1783 s
    PASS  rtl          6 of 6 items passed, 1813 s
    PASS  power        4 of 4 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 1984 s
    PASS  routing      6 of 6 items passed, 1999 s
    PASS  ir           2 of 2 items passed, 2194 s
    PASS  exceptions   3 of 3 items passed, 2452 s
    PASS  clocks       16 of 16 items passed, 2452 s
    PASS  constrained  19 of 19 items passed, 2453 s
    PASS  sdc          21 of 21 items passed, 2459 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 654 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock compared the limits and the pending list, and the faults ran their clean cases on this build, the new ``macro_clock_late`` among them: its copy, with eight delay cells ahead of the macros' trunk, put the 24 macro pins at 768.7 to 785.2 ps against the rule's 281.0 ps, and the clock report printed ``macro pins late``. Setup +37.8 ps at SS (``u_retrain/s2_block[80]`` to ``u_steer/pick_end[13]``); hold +12.9 ps at SS, +13.5 ps at TT and +11.1 ps at FF in both modes (at FF ``u_steer/pick_addr[6]`` to ``u_steer/skid_addr[6]``), where the ECO's own extraction gave +11.0 ps; clock skew 48.4 ps and port skew 29.7 ps in sign-off's own measure, clock slew 41.2 ps at TT; worst slew 260.7 ps at SS; static drop 0.88% on VDD and 0.94% on VSS (6.58 mV); power 37.56 mW at the bench workload, 22.66 mW of it in the macros, so 14.90 mW in the standard cells (goal at most 16.0 mW) and 2.18 mW in the clock network (goal at most 3.0 mW); mutants 90% (27 of 30), control 100%; line and branch coverage 99.2% and 97.9%; 64,996 cells after synthesis. Setup at SS and hold at FF are estimates on the macro's typical-only view (below). ``runs/signoff.csv`` holds this run's figures.

The project's own checks
------------------------

From the same ``make signoff``, the scan shift's chain lines and the floorplan check's single items left out::

    RESET-X PASS
    SCAN PASS
    PASS SLVT 8031 of 68107 cells, 11.8% against at most 28%
    PASS check_reset_outputs: no output port follows rst_n or presetn in func
    PASS utilisation 46.2% against 46% +- 2.0
    check_floorplan: all passed
    FAIL rc_correlation: 500 endpoints, median error 1.77%, worst 8.13% (dec_slot[241]: 627.5 ps estimated, 683.1 ps extracted), 72 over 5%
    PASS stage_margin: extracted WNS after route 37.8 ps, post-tree WNS 69.2 ps less its 50 ps margin is 19.2 ps, allowed 19.2 to 59.2 ps
    clock clk at slow: 8434 registers, latency 250.8 to 303.6 ps (mean 271.0), skew 52.9 ps, 24 macro pins 240.3 to 256.8 ps
    macro rule at slow: 24 macro pins, latest 256.8 ps against 281.0 ps (registers' mean + 10 ps), 0 late
    clock pclk at slow: 91 registers, latency 79.3 to 84.1 ps (mean 81.5), skew 4.8 ps
    clock slew at slow: worst 58.5 ps at u_steer/pick_source[99]$_DFF_P_/CLK
    CLOCK PASS
    clock clk at typical: 8434 registers, latency 183.7 to 233.7 ps (mean 204.9), skew 50.0 ps, 24 macro pins 177.5 to 193.9 ps
    macro rule at typical: 24 macro pins, latest 193.9 ps against 214.9 ps (registers' mean + 10 ps), 0 late
    clock pclk at typical: 91 registers, latency 57.9 to 61.9 ps (mean 59.7), skew 4.0 ps
    clock slew at typical: worst 41.2 ps at u_steer/pick_source[99]$_DFF_P_/CLK
    CLOCK PASS

RC correlation
--------------

The check misses with 72 of its 500 endpoints over 5% (``freeze-7``: 5), worst 8.13% at ``dec_slot[241]``, with the median at 1.77% (2.49%). Every miss is a ``dec_slot`` output on the east edge, at x = 199.65 um, whose estimate is short of the extracted arrival. A timing session on the detailed route's extraction gave each its launch point: ``dec_slot[212]``, ``[213]``, ``[216]``, ``[217]``, ``[220]``, ``[222]``, ``[223]`` and ``[225]`` to ``[247]`` (30) are launched from ``u_steer/dec_slot_valid[1]``, and ``dec_slot[453]`` and ``[455]`` to ``[495]`` (42) from ``u_steer/dec_slot_valid[3]``, the valid registers that gate those slots' outputs. Why the estimate runs short on these paths, where ``freeze-7``'s misses ran long, was not traced. It stays open in ``tb/pending``.

The tree
--------

The tree builder left two registers of ``u_steer``'s gated data branches, ``g_entry[0].data[48]`` and
``g_entry[7].start``, on inner nets beside the leaf buffers those nets drive. The tree stage moved each to the nearest
leaf of its net::

    register u_steer/g_entry\[0\].data\[48\]$_DFF_P_ moved from inner net clknet_1_1__leaf_u_steer\/g_entry\[0\].data_clk to leaf clkbuf_leaf_1_u_steer\/g_entry\[0\].data_clk
    register u_steer/g_entry\[7\].start$_DFF_P_ moved from inner net clknet_1_0__leaf_u_steer\/g_entry\[7\].data_clk to leaf clkbuf_leaf_14_u_steer\/g_entry\[7\].data_clk

To measure what the move gained, the two clock pins were put back on their inner nets in a copy of the tree stage's
database (``disconnect`` and ``connect`` on the two ``CLK`` pins, then ``write_db``), and ``scripts/clock_report.tcl``
read both databases at SS on placement estimates::

    with the move:    clock clk at slow: 8434 registers, latency 248.6 to 301.6 ps (mean 276.9), skew 53.0 ps, 24 macro pins 244.0 to 257.5 ps
    without the move: clock clk at slow: 8434 registers, latency 219.5 to 301.6 ps (mean 277.0), skew 82.1 ps, 24 macro pins 244.0 to 257.5 ps

``make power-record`` at 4 threads after the sign-off run (``PASS power_breakdown: groups match report.json within 0.000000 mW``). The tree of ``clk`` has 616 cells, registers at depth 6 to 8 from the port, and by master and level::

    master   1  2   3   4   5    6  7   8
    BUFx12      1   2  20  40   33  4
    BUFx16f  1  1   1      10
    BUFx4       1   1  12      318     30
    BUFx8           1   1       94
    ICGx1          12   8   1
    ICGx5                  24

That is 362 BUFx4, 96 BUFx8, 100 BUFx12 and 13 BUFx16f (``freeze-7``: 360, 95, 100 and 13). The clock network takes 2.18 mW (clock buffers 2.145 mW, gates 0.038 mW). The final database holds 1,818 hold and delay cells (``freeze-7``: 1,717). The skew at SS on the extracted route is 52.9 ps (250.8 to 303.6 ps), and the 24 macro clock pins arrive from 240.3 to 256.8 ps, all inside the macro rule's 281.0 ps. The clock tree record's first try stopped in its capacitance step, since its new list of latency pins had overwritten the tree's sinks (commit ``81329b1``); the record above is from the mended script.

Timing through the macros
-------------------------

``make macro-timing`` at 2 threads on the ECO's extraction, SS and FF each in its own session::

    macro setup at slow, out: slack 278.9 ps, u_tagged_table/g_bank[2].u_sram/u_macro/rdata_out[45] to u_retrain/pred2_straddle_used$_DFF_P_/D
    macro setup at slow, into: slack 67.4 ps, u_retrain/head[0]$_SDFF_PP0_/QN to u_tagged_table/g_bank[4].u_sram/u_macro/wmask_in[63]
    macro hold at fast, out: slack 187.5 ps, u_tagged_table/g_bank[1].u_sram/u_macro/rdata_out[51] to u_retrain/s2_block[23]$_DFF_P_/D
    macro hold at fast, into: slack 14.6 ps, u_retrain/queue[91]$_DFFE_PP_/QN to u_base_table/g_bank[0].u_sram/u_macro/wdata_in[20]

The macros' view is typical only and derated by 10%, so all four are estimates. The read out of the macros has the
most room: a read 56 ps slower at SS would leave about +220 ps. The closest is hold at FF into the macros' write
data, +14.6 ps against the view's flat 50 ps hold; a real fast-corner view with a shorter hold would add to it, and one
with a longer hold would take from it.

Not run
-------

The hand-off views and the release folder (``make views release views-test``) were not built for this layout, so the
integration notes' view, pin, spare-cell and scan-chain figures stay ``freeze-7``'s. ``make clock-rc-record`` and
``make rc-study`` were not run on it.

The layout picture of the final database is ``runs/freeze-8-final.png`` (``scripts/layout_picture.tcl``).
