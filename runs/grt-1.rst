grt-1: first global route
=========================

Global route of the ``cts-2`` database at 8 threads, with the layer adjustment plan of ``flow/global_route.tcl`` (M2 0.25,
M3 and M4 0.10, M5 and M6 0.05, M7 0), followed by repair at the stage's 25 ps setup and 5 ps hold margins on global-route
parasitics.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              590877        258697           43.78%             0 /  0 /  0
    M3              939010        298714           31.81%             0 /  0 /  0
    M4              694486        164732           23.72%             0 /  0 /  0
    M5              764239        138916           18.18%             0 /  0 /  0
    M6              549004         84465           15.39%             0 /  0 /  0
    M7              722299         10340            1.43%             0 /  0 /  0
    Total          4259915        955864           22.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 679526 um
    summary global_route: setup WNS 8.1 TNS 0.0 (SS) clk paths 8.1, hold WNS 9.3 (SS) -4.2 (FF), overflow markers 0

There is no overflow. An earlier probe with adjustments of 0.50, 0.30, 0.20, 0.20, 0.15 and 0.10 left 407 overflow, all in
the north band east of the macros where the 578 fill input pins sit on every second M5 track and feed the first fill stage
and its hold buffers, mostly vertical on M3, M5 and M7. Lowering the adjustments, which the demand of 22% allows, cleared it.

Setup meets at +8 ps on the estimate, down from +66 after the tree with its larger margin. The worst paths are still the
steering pick (``u_steer/pick_start[10]``, ``u_steer/pick_end[6]``). Hold at FF is 4 ps short on one scan path
(``u_index/s0_addr[40]/SI``). The 1,050 worst endpoints of every path group are written for the RC correlation. Detailed
routing had not finished when this record was written, so the correlation, the stage-margin result, the DRC count and the
extracted WNS are not measured.
