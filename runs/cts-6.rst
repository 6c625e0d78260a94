cts-6
=====

The tree stage, global routing and detailed routing with a first version of the clock-path slew change, on the
placed database of a rebuild of ``freeze-8``'s flow at ``cdc0094`` (synthesis to placement as in ``freeze-8``, 10
threads, detailed routing at 14). The flow was that of commit ``27553f9``: a BUFx12 pin buffer between each macro clock
gate and its pin, a repeater pass after branch balancing, and the macros' branch aimed 10 ps ahead of the registers'
mean. The figures come from the stages' logs, ``scripts/clock_report.tcl``, ``scripts/clock_ends.tcl`` and
``scripts/check_clock_slew.tcl`` on the tree stage's and the detailed route's databases.

Why
---

The constraints hold every clock pin to 65 ps at every corner. The tree stage of ``freeze-8``'s flow, rebuilt here,
left 26 clock pins over it at SS on estimated wires::

    clock slew func/slow (estimated): 9801 clock network pins, worst 87.3 ps at clkbuf_trunk_0/A; 26 over the clock-path limit of 65.0 ps
      clkbuf_trunk_0/A                                                          87.3 ps
      clkbuf_0_clk/A                                                            71.6 ps
      u_tagged_table/g_bank[4].u_sram/u_write_gate/u_icg/GCLK                   70.7 ps

The steering gates' trunk (``clkbuf_trunk_0``, which also carries the stage-one fill gate) hung on the entry net 121 um
from the entry buffer, and the same net's 70 um to the root buffer made the root's input slow too. Every macro clock
gate drove its 25 fF pin directly. The timer's own check, ``report_check_types -max_slew -violators``, listed none of
these pins on the same database, since it leaves the clock-path limit out on a propagated clock.

The repeater pass
-----------------

After balancing, the pass put a BUFx12 halfway to each load of the entry net beyond 40 um, and halfway to the worst
over-target load of the root, feed and macro trunk nets, one a net a round::

    repeater clkbuf_repeat_70638 at (113.8, 38.9) for clkbuf_trunk_2/A on clknet_0_clk, at 57.3 ps
    repeater clkbuf_repeat_70639 at (99.6, 42.4) for clkbuf_trunk_macros/A on clknet_entry8852, at 95.0 ps
    repeater clkbuf_repeat_70640 at (127.8, 34.6) for clkbuf_trunk_0/A on clknet_entry8852, at 91.2 ps
    repeater clkbuf_repeat_70641 at (91.5, 28.9) for clkbuf_0_clk/A on clknet_entry8852, at 52.2 ps
    branch clkbuf_trunk_0 on clknet_repeat_706408855: sinks at 294.9 ps against 276.9 ps

Four more went on the macro trunk's net. The steering gates' trunk came out 17.7 ps late against the free-running
registers' mean, where balancing had left it 6.6 ps late.

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - ``freeze-8``'s flow
     - ``cts-6``
   * - Clock pins over 65 ps, tree stage (estimated)
     - 26 of 9,801, worst 87.3 ps
     - 0 of 9,865, worst 58.5 ps
   * - Skew at the tree stage (estimated)
     - 53.0 ps
     - 55.4 ps
   * - Macro clock pins at the tree stage, against the macro rule
     - 244.0 to 257.5 ps, rule 286.9 ps
     - 238.3 to 280.8 ps, rule 296.2 ps
   * - Clock pins over 65 ps, detailed route (extracted)
     - not routed here (28 on ``freeze-8``'s sign-off route)
     - 2 at SS (84.9 and 67.1 ps), 1 at TT (77.5 ps) and FF (74.1 ps)
   * - Skew, detailed route (extracted)
     - not routed here (52.9 ps on ``freeze-8``)
     - 84.6 ps (246.9 to 331.5 ps)
   * - Setup WNS, detailed route
     - not routed here
     - +44.4 ps

The two pins still over are leaf inputs of the stage-one fill gate's own tree. Its level-two buffer
``clkbuf_2_1_0_u_fill_pipe/stage1_clk`` stands at (162.4, 95.3) um with four leaves at the north edge and one,
``clkbuf_leaf_28``, at (166.3, 14.0) um, 81 um below it on M5. The estimate gave that input about 55 ps and the route
84.9 ps, and its registers were the late end at 329.6 to 331.5 ps. The early end was a leaf of the stage-two fill tree
at 246.9 ps.

A second version
----------------

Commit ``cbd80fd`` took the repeater pass out and kept the pin buffers, the macro lead and a feed choice that ranks a
feed line leaving its trunk over the slew target after every one that meets it. Its tree stage, on the same
placement, was stopped after global routing::

    branch clkbuf_trunk_macros on clknet_entry8852: sinks at 237.9 ps against 265.3 ps
    tree buffer and gate pins over the tree's 55 ps slew target: 13, worst 127.9 ps at clkbuf_trunk_0/A
    clock clk at slow: 8434 registers, latency 256.8 to 319.9 ps (mean 289.5), skew 63.1 ps, 24 macro pins 228.7 to 241.3 ps

The pin buffers made the macros' branch late enough that, aimed 10 ps early, it moved to the entry net 93 um from the
entry buffer, which slowed that net for the steering gates' trunk. Setup at global route fell from +45.1 to +23.1 ps.

Outcome
-------

Both versions were taken out (design review, N1 to N4). Run ``freeze-9`` keeps ``freeze-8``'s branches and sizes
each macro clock gate for its pin once they are balanced. The long inputs of the entry net and the far leaf of the
stage-one fill tree are left as they are there (N5).
