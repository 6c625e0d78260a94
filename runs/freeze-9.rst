freeze-9: release 1.1's fourth build, with the macro clock gates sized for the clock-path limit
==============================================================================================

Synthesis to detailed placement were rebuilt in the project's own build folder from commit ``cdc0094``, which repeats
``freeze-8``'s flow on a new machine of the same kind (10 threads; tree stage skew 53.0 ps and setup +69.2 ps, as in
``freeze-8``). The tree stage and everything after it ran from commit ``51d6674`` (detailed routing and the ECO at 14
threads), then ``make signoff SIGNOFF_JOBS=12``. The settings file changed between the two commits only in the tree
stage's entries, which no earlier stage reads, so the earlier stages' stamps were renewed by hand and their databases
kept. The one change in the flow: each macro clock gate keeps the ICGx5 size through branch balancing and takes the
ICGx8DC size after it, and the tree stage reports the slew of every clock-network pin. Run ``cts-6`` records the two
versions tried before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Run time
   * - Clock tree (50 ps margin)
     - +69.2
     - +6.6, +3.3
     - 468 s
   * - Global route (25 ps margin, estimate)
     - +36.7
     - +6.1, +4.6
     - 112 s
   * - Detailed route (extracted)
     - +47.6
     - -7.2, -3.8
     - 1,066 s
   * - ECO, two rounds (extracted)
     - +47.4
     - +14.2, +10.8
     - 1,283 s
   * - ``signoff run`` at 12 jobs (``signoff-11``)
     - +47.4
     - +14.2, +10.8
     - 1,215 s

The tree stage gave::

    macro clock gates at ICGx8DC_ASAP7_75t_L: macro pins at 260.0 ps against 274.4 ps
    tree buffer and gate pins over the tree's 55 ps slew target: 8, worst 87.9 ps at clkbuf_trunk_0/A

Clock-path slew
---------------

``make clock-slew-check`` on the ECO's extraction, at SS (``shift`` gives the same pins at each corner)::

    clock slew func/slow (extracted): 9801 clock network pins, worst 81.9 ps at clkbuf_leaf_28_u_fill_pipe/stage1_clk/A; 4 over the clock-path limit of 65.0 ps
      clkbuf_leaf_28_u_fill_pipe/stage1_clk/A                                   81.9 ps
      clkbuf_trunk_0/A                                                          80.1 ps
      clkbuf_trunk_2/A                                                          67.6 ps
      clkbuf_0_clk/A                                                            66.6 ps

.. list-table::
   :header-rows: 1

   * - Clock pins over 65 ps, extracted
     - ``freeze-8``
     - ``freeze-9``
   * - SS
     - 28, worst 79.2 ps at ``clkbuf_trunk_0/A``, macro gate outputs up to 72.1 ps
     - 4, worst 81.9 ps at ``clkbuf_leaf_28_u_fill_pipe/stage1_clk/A``
   * - TT
     - 1, 75.9 ps at ``clkbuf_trunk_0/A``
     - 2, 76.8 ps at ``clkbuf_trunk_0/A`` and 74.5 ps at the same leaf
   * - FF
     - 1, 75.3 ps at ``clkbuf_trunk_0/A``
     - 2, 76.2 and 71.1 ps at the same pins

The worst macro clock gate output or macro clock pin is now 45.9 ps at SS
(``u_base_table/g_bank[2].u_sram/u_write_gate/u_icg/GCLK``). The four pins left are inputs on long nets: the entry
net's 121 um to the steering gates' trunk and 70 um to the root buffer, the root net's run to a gated trunk at the east
side, and the stage-one fill tree's leaf at the south edge, 81 um below a level-two buffer that stands with its other
leaves at the north.

The tree
--------

``make clock-check`` fails on the skew::

    clock clk at slow: 8434 registers, latency 248.9 to 311.3 ps (mean 270.6), skew 62.4 ps, 24 macro pins 234.7 to 252.8 ps
    clock clk over the tree's targets: skew 62.4 ps (at most 60), latency 311.3 ps (at most 420)
    macro rule at slow: 24 macro pins, latest 252.8 ps against 280.6 ps (registers' mean + 10 ps), 0 late

The late end is the 20 registers of that same far leaf (309.2 to 311.3 ps), where the next latest leaf reaches
294.3 ps. The tree stage gave the same 53.0 ps as ``freeze-8``, whose extracted late end was 303.6 ps, so the route of
the leaf's net came out about 7 ps slower here. No fix was tried on this build.

Its sign-off (signoff-11)
-------------------------

Every check passed but ``faults``: the clean case of ``macro_clock_late`` runs the clock report, which fails on the
skew above, so the fault cannot be told from the clean build::

    error macro_clock_late: the command fails without the fault: Error: clock_report.tcl, 146 CLOCK FAIL
    SIGNOFF FAIL ibp (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

That item and the skew now stand in ``tb/pending``. A second ``signoff run`` with them listed is recorded below.
Setup +47.4 ps at SS; hold +14.2, +14.8 and +10.8 ps at SS, TT and FF in both modes; clock skew 57.5 ps and port skew
37.3 ps in sign-off's own measure, clock slew 41.8 ps at TT; worst data slew 277.3 ps at FF (limit 280 ps); static
drop 0.88% on VDD and 0.94% on VSS; power 37.59 mW at the bench workload, 22.66 mW of it in the macros, so 14.94 mW
in the standard cells (goal at most 16.0 mW) and 2.23 mW in the clock network (goal at most 3.0 mW); mutants 27 of 30,
control 20 of 20; coverage 99.2% and 97.9%. ``runs/signoff.csv`` holds this run's figures. The sign-off command's
electrical check passed every slew item, since it does not apply the constraints' clock-path limit.

The project's own checks
------------------------

From the same ``make signoff``::

    RESET-X PASS
    SCAN PASS
    PASS SLVT 8031 of 68031 cells, 11.8% against at most 28%
    PASS check_reset_outputs: no output port follows rst_n or presetn in func
    PASS utilisation 46.2% against 46% +- 2.0
    check_floorplan: all passed
    FAIL rc_correlation: 500 endpoints, median error 1.87%, worst 8.94% (dec_slot[241]: 629.0 ps estimated, 690.8 ps extracted), 19 over 5%
    PASS stage_margin: extracted WNS after route 47.6 ps, post-tree WNS 69.2 ps less its 50 ps margin is 19.2 ps, allowed 19.2 to 59.2 ps

The clock check and the clock-path slew check failed as above, and ``make signoff`` ended with exit status 1. The
views and the release folder were not rebuilt.

The second ``signoff run`` (``signoff-12``), at the same commit with those two rows in ``tb/pending``, on the same
build::

    SIGNOFF OPEN ibp (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

Its figures lie within 2% of ``runs/signoff.csv`` (``record``, 18 of 18).
