cts-5
=====

The tree stage and global routing for release 1.1's second build, run on the placed database of ``freeze-6``
(``place.odb``, commit ``29892a8``), with ``flow/cts.tcl`` and the settings of commit ``0623481`` and the technology
set-up of commit ``6a64d5f`` (the extraction rules' wire resistance). The tree stage ran at 10 threads, as in the flow,
and global routing at 4, so the global-route figures are not those that ``make`` gives at 10. Each stage was started
by hand from its script in a copy of the build, outside ``make``; the figures are from the stages' logs and
``scripts/clock_report.tcl`` on the tree stage's database.

Why
---

In ``freeze-6`` the stage-two fill gate's trunk hung on the root net, 24 ps later than the free-running registers'
mean at the tree stage and 33 ps later on the extracted route, and its registers (302 to 307 ps) were the late end of
the 61.1 ps skew (``runs/freeze-6.rst``, "The tree"). On the entry net the same branch arrived 46 ps early. The tree
stage had no start between the two.

The feed line
-------------

The stage now tries such a trunk on a feed line from the entry net and keeps the choice with the least register
spread (``doc/flow.rst``, "Stages"). Its trials on this placement, at SS on placement estimates::

    branch clkbuf_trunk_1 on clknet_0_clk: register spread 55.6 ps, sinks at 310.4 ps against 287.4 ps
    branch clkbuf_trunk_1 fed by 1 BUFx4_ASAP7_75t_L, gates ICGx1_ASAP7_75t_L: register spread 54.7 ps, sinks at 260.0 ps against 284.2 ps
    branch clkbuf_trunk_1 fed by 1 BUFx4_ASAP7_75t_L, gates ICGx2_ASAP7_75t_L: register spread 58.8 ps, sinks at 255.9 ps against 284.2 ps
    branch clkbuf_trunk_1 fed by 1 BUFx8_ASAP7_75t_L, gates ICGx1_ASAP7_75t_L: register spread 68.8 ps, sinks at 246.1 ps against 284.4 ps
    branch clkbuf_trunk_1 fed by 1 BUFx8_ASAP7_75t_L, gates ICGx2_ASAP7_75t_L: register spread 73.0 ps, sinks at 241.9 ps against 284.4 ps
    branch clkbuf_trunk_1 fed by 1 BUFx12_ASAP7_75t_L, gates ICGx1_ASAP7_75t_L: register spread 73.3 ps, sinks at 241.8 ps against 284.6 ps
    branch clkbuf_trunk_1 fed by 1 BUFx12_ASAP7_75t_L, gates ICGx2_ASAP7_75t_L: register spread 77.5 ps, sinks at 237.6 ps against 284.6 ps
    branch clkbuf_trunk_1 fed by 2 BUFx4_ASAP7_75t_L, gates ICGx1_ASAP7_75t_L: register spread 40.3 ps, sinks at 283.6 ps against 284.2 ps
    branch clkbuf_trunk_1 fed by 2 BUFx4_ASAP7_75t_L, gates ICGx2_ASAP7_75t_L: register spread 40.3 ps, sinks at 279.3 ps against 284.2 ps
    branch clkbuf_trunk_1 fed from clknet_entry8925 by 2 BUFx4_ASAP7_75t_L, gates ICGx1_ASAP7_75t_L

A single feed buffer left the branch 24 ps or more early and no better than the root net; two BUFx4 put it at the
mean. The script at this commit also tried the feed line on ``clkbuf_trunk_2`` (the mask gates), which arrives 21 ps
early on the root net; every feed made it earlier still and the root net stayed, after seven minutes of trials.
Commit ``87eff96`` limits the trials to late trunks, as the stage's comment says; the choice is the same.

Results
-------

::

    summary cts: setup WNS 64.5 TNS 0.0 (SS) clk paths 64.5, hold WNS 13.9 (SS) 4.5 (FF), mean clk arrival 256.0 (SS), area 12307 um2
    clock clk at slow: 8434 registers, latency 249.9 to 292.4 ps (mean 276.3), skew 42.5 ps, 12 macro pins 248.7 to 261.4 ps
    clock clk at typical: 8434 registers, latency 190.6 to 225.2 ps (mean 208.8), skew 34.6 ps, 12 macro pins 185.0 to 197.7 ps
    clock slew at slow: worst 56.4 ps at u_steer/g_entry[5].data[12]$_DFF_P_/CLK
    summary global_route: setup WNS 29.3 TNS 0.0 (SS) clk paths 29.3, hold WNS 11.7 (SS) 4.5 (FF), overflow markers 0, area 12324 um2

Against ``freeze-6``'s tree stage (setup +63.5 ps, hold +15.3 and +4.4 ps, skew 54.8 ps at SS on the same estimates)
the skew falls by 12.3 ps and the timing holds; global routing has no overflow. The clock slew at SS on placement
estimates is 56.4 ps at a few pins, as in ``freeze-6``, over the tree's own 55 ps target. The routed result of this
tree is run ``freeze-7``, the whole flow from a clean clone with these changes.
