freeze-3: the tree without its non-default rule, from a clean checkout to GDS
==============================================================================

``make signoff`` from a clean checkout, at 10 threads with detailed routing and the ECO at 14, on the RTL of commit
7acf59b. Two changes against ``freeze-2``: the clock tree is built with ``-apply_ndr none``, so that its wires have the
neighbours that the set-up's layer capacitance counts (``doc/design_review.rst`` K7), and the chains stitched after the
tree start from the output of each scan input's port buffer (K9). The checkout was made at commit aa3aff9. Its ECO
stopped twice, as told below, and the stage ran a third time with the flow of commit 027e024, whose earlier stages have
the same content, so make reran only the ECO and what follows it.

Synthesis gives 65,135 cells (8,505 flip-flops) and 11,106 um2, as in ``freeze-2``. Placement ended at 46.6%
utilisation with 12.6% SLVT cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Hold cells added
     - Cell area (um2)
     - Run time
   * - Clock tree (50 ps margin)
     - +62.3
     - +17.7, +3.7
     - 1
     - 12,645
     - 387 s
   * - Global route (25 ps margin, estimate)
     - +26.1
     - +9.7, -1.3
     - 78
     - 12,661
     - 239 s
   * - Detailed route (extracted)
     - +29.9
     - -6.6, -12.1
     -
     - 12,661
     - 1,979 s
   * - ECO (extracted, 5 ps setup and 10 ps hold margin)
     - +29.5
     - +13.3, +2.5
     - 197
     - 12,693
     - 2,737 s, two attempts of its route

Hold cells over the whole run: 276 (241 in ``freeze-2``). Global route had no overflow, with M2 at 47.2% of its
capacity, M3 at 34.9%, M5 at 17.9% and M7 at 0.5%. Detailed routing took seven iterations, from 22,181 markers to
3,428, 2,487, 52, 8, 8 and none, in 27 minutes at 14 threads and 13.6 GB at the peak, against 90 minutes and 28.3 GB
in ``freeze-2``: the tree's wires no longer take two tracks each on M5 to M7.

The ECO's hold repair left one endpoint under its 10 ps margin at FF after the route, ``u_fill_pipe/stage1_data[317]``
at +2.5 ps, a path from the ``fill_in`` port whose net the incremental route lengthened; every other endpoint is at
+8.1 ps or more.

RC correlation and stage margin
-------------------------------

``make rc-check`` and ``make margin-check`` on this run::

    PASS rc_correlation: 500 endpoints, median error 1.05%, worst 4.62% (dec_slot_valid[3]: 812.8 ps estimated, 777.0 ps extracted), 0 over 5%
    PASS stage_margin: extracted WNS after route 29.9 ps, post-tree WNS 62.3 ps less its 50 ps margin is 12.3 ps, allowed 12.3 to 52.3 ps

In ``freeze-2`` 126 endpoints were over 5% (median 4.4%, worst 9.4%). The cause was measured on that run's route before
this one: the set-up's layer capacitance times each clock net's routed length, against the net's extracted wire
capacitance, came out 35% high on the 53 nets under the tree's double-spacing rule and 6% high on the 882 others. The
layer RC is unchanged. The extracted clock latency at SS rose by about 30 ps, to the figure that the estimate gave
after the tree, since the wires now have the coupling that the estimate counts.

Clock tree
----------

After the tree, on estimated wires, the figures equal those of ``freeze-2`` (the estimate does not see the rule)::

    clock clk at slow: 8414 registers, latency 284.3 to 382.6 ps (mean 347.3), skew 98.3 ps, 12 macro pins 291.0 to 321.9 ps
    clock pclk at slow: 91 registers, latency 87.9 to 90.5 ps (mean 89.1), skew 2.5 ps
    clock slew at slow: worst 52.4 ps at u_tagged_table/g_bank[2].u_sram/u_macro/rclk

On the extracted route after the ECO (``make clock-check``)::

    clock clk at slow: 8414 registers, latency 292.1 to 390.7 ps (mean 354.6), skew 98.6 ps, 12 macro pins 286.5 to 328.6 ps
    clock pclk at slow: 91 registers, latency 78.9 to 82.0 ps (mean 80.0), skew 3.1 ps
    clock slew at slow: worst 52.1 ps at u_base_table/g_bank[2].u_sram/u_macro/rclk
    CLOCK PASS
    clock clk at typical: 8414 registers, latency 210.5 to 288.6 ps (mean 258.8), skew 78.1 ps, 12 macro pins 203.8 to 233.0 ps
    clock pclk at typical: 91 registers, latency 57.7 to 60.8 ps (mean 58.8), skew 3.2 ps
    clock slew at typical: worst 35.4 ps at u_steer/g_entry[7].data[113]$_DFF_P_/CLK
    CLOCK PASS

Skew at SS is 98.6 ps against the tree's 100 ps target, the closest margin of the tree's figures.

Scan
----

Scan links within one clock leaf are 7,730 of 8,479. The ECO found two input ports without a buffer, ``scan_en`` and
``scan_mode``, against five in ``eco-2``: the three scan inputs now keep their port buffers through the stitch after
the tree. Placement's ``buffer_ports`` still leaves the two scan controls bare, and the ECO buffers them.

The ECO's route
---------------

The ECO added 96 slew buffers, 2 port buffers and 197 hold cells, and edited 307 cells with 507 nets to reroute.

1. First attempt (flow of commit aa3aff9): detailed routing stopped ten minutes in with DRT-1231, pin
   ``u_verify/lane[2].u_lane/_091_/B`` without an access point. Neither that cell nor any cell within 0.6 um of it had
   changed, and its net ``u_verify/body_kind[117]`` was not among those rerouted.
2. Second attempt (commit 6c0992a): the same session ran ``detailed_route`` again with that net's wires destroyed. It
   passed the pin, but kept 192 shorts, spread over the die, through all 64 iterations: a router that has stopped on an
   error does not recover in the same session. The stage wrote its database anyway, since it counted no markers, and
   make went on to the final database and the sign-off run, which was stopped; nothing of that attempt is used. The
   ECO's route now counts the router's markers in its summary.
3. Third attempt (commit 027e024): the ECO writes its edited database and routes it in a session of its own
   (``flow/eco_route.tcl``), and a route that stops on a pin without an access point runs again in a new session with
   that pin's net rerouted too. The first session stopped on the same pin, and the second routed clean in four
   iterations (511, 54, 15 and no markers) in ten minutes.
