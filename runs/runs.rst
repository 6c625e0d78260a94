Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
sign-off uncertainty, in ps. Placement slack uses ideal clocks and placement estimates. The record of each run is named in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 10 10 10 10 8 12 16

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-1
     - 4bd0d0e
     - detailed placement
     - +107
     - 0
     - not timed
     - not routed
     - not routed
     - 11,914 with macros
     - ``trial-1.rst``
   * - trial-2
     - 4b96a81
     - detailed placement
     - +105
     - 0
     - not timed
     - not routed
     - not routed
     - 11,918 with macros
     - ``trial-2.rst``
   * - cts-1
     - 4bd0d0e
     - clock tree
     - -47 (reset paths)
     - -264
     - +17 SS, +9 FF
     - not routed
     - not routed
     - 13,165
     - ``cts-1.rst``
   * - cts-2
     - 4b96a81
     - clock tree
     - +66
     - 0
     - +13 SS, -18 FF
     - not routed
     - not routed
     - 12,714
     - ``cts-2.rst``
   * - grt-1
     - 4b96a81
     - global route
     - +8 (estimate)
     - 0
     - +9 SS, -4 FF
     - 0
     - not routed
     - 12,746
     - ``grt-1.rst``
   * - drt-1
     - 4b96a81
     - detailed route, first iteration (stopped)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 34,170 after iteration 0
     - 12,746
     - ``drt-1.rst``
   * - trial-3
     - 4b96a81
     - detailed route, second iteration (stopped)
     - +15.6 (estimate)
     - 0
     - +4.8 SS, -2.7 FF
     - 0
     - 23,633 after iteration 0
     - 12,760
     - ``trial-3.rst``
   * - freeze-1
     - 7acf59b
     - GDS, after the ECO
     - +23.3
     - 0
     - +5.2 SS, +4.2 FF
     - 0
     - 0 (router), 6,655 (deck, ``signoff-1``)
     - 12,864
     - ``freeze-1.rst``
   * - signoff-1
     - 7acf59b
     - whole sign-off of ``freeze-1``
     - +23.3
     - 0
     - -1.2 SS, +1.3 FF
     - 0
     - 6,655 in two rules
     - 12,864
     - ``signoff-1.rst``
   * - cts-3a
     - 7acf59b
     - clock tree on ``freeze-1``'s placement, the tree as it was
     - +49.1
     - 0
     - +10.7 SS, -4.1 FF
     - not routed
     - not routed
     - 12,803
     - ``cts-3.rst``
   * - cts-3b
     - 7acf59b
     - clock tree, new macro hook-up, chains by clock leaf
     - +5.3
     - 0
     - +7.8 SS, +2.8 FF
     - not routed
     - not routed
     - 12,638
     - ``cts-3.rst``
   * - cts-3c
     - 7acf59b
     - clock tree as in ``freeze-2``
     - +48.4
     - 0
     - +12.0 SS, +2.2 FF
     - not routed
     - not routed
     - 12,628
     - ``cts-3.rst``
   * - freeze-2
     - 7acf59b
     - GDS, after the ECO
     - +33.6
     - 0
     - +11.1 SS, +8.8 FF
     - 0
     - 0 (router), 0 (deck, ``signoff-2``)
     - 12,681
     - ``freeze-2.rst``
   * - signoff-2
     - 7acf59b
     - whole sign-off of ``freeze-2``
     - +33.6
     - 0
     - +14.1 SS, +8.8 FF
     - 0
     - 0
     - 12,681
     - ``signoff-2.rst``
   * - eco-2
     - 7acf59b
     - GDS, the ECO of ``freeze-2`` again with slew and port buffers
     - +33.7
     - 0
     - +16.6 SS, +8.8 FF
     - 0
     - 0 (router), 0 (deck, ``signoff-3``)
     - 12,693
     - ``eco-2.rst``
   * - signoff-3
     - 7acf59b
     - whole sign-off of ``eco-2``
     - +33.7
     - 0
     - +16.0 SS, +8.8 FF
     - 0
     - 0
     - 12,693
     - ``signoff-3.rst``
   * - freeze-3
     - 7acf59b
     - GDS from a clean checkout, the tree without its non-default rule; the ECO's route in sessions of its own
     - +29.5
     - 0
     - +13.3 SS, +2.5 FF
     - 0
     - 0 (router), 0 (deck, ``signoff-4``)
     - 12,693
     - ``freeze-3.rst``
   * - signoff-4
     - 7acf59b
     - whole sign-off of ``freeze-3`` from ``make signoff``, SIGNOFF PASS, every own check passing
     - +29.5
     - 0
     - +13.4 SS, +4.1 FF
     - 0
     - 0
     - 12,693
     - ``signoff-4.rst``
   * - release-1
     - 7acf59b
     - ``signoff run --release`` on the build of ``freeze-3``, SIGNOFF PASS
     - +29.5
     - 0
     - +13.4 SS, +4.1 FF
     - 0
     - 0
     - 12,693
     - ``release-1.rst``
   * - freeze-4
     - 7acf59b
     - GDS in one ``make signoff`` from a clean clone of the release commit f08085f; every database equal to ``freeze-3``'s
     - +29.5
     - 0
     - +13.3 SS, +2.5 FF
     - 0
     - 0 (router), 0 (deck, ``signoff-5``)
     - 12,693
     - ``freeze-4.rst``
   * - signoff-5
     - 7acf59b
     - whole sign-off of ``freeze-4`` inside its ``make signoff``, SIGNOFF PASS, every own check passing, figures as ``signoff-4``
     - +29.5
     - 0
     - +13.4 SS, +4.1 FF
     - 0
     - 0
     - 12,693
     - ``freeze-4.rst``
   * - release-2
     - 7acf59b
     - ``signoff run --release`` at f08085f on the build of ``freeze-4``
     - +29.5
     - 0
     - +13.4 SS, +4.1 FF
     - 0
     - 0
     - 12,693
     - ``release-2.rst``
   * - power-1
     - 7acf59b
     - power record of ``freeze-4`` and ``signoff-5``: 17.85 mW in standard cells, 5.15 mW of it in the clock network
     - +29.5
     - 0
     - +13.4 SS, +4.1 FF
     - 0
     - 0
     - 12,693
     - ``power-1.rst``
   * - drt-1231
     - 7acf59b
     - ECO stage of ``freeze-4``'s route at 4 threads with the joint scan of commit ef19b7d, routed in one session
     - +29.5
     - 0
     - +13.3 SS, +2.5 FF
     - not reported
     - 0 (router)
     - 12,693
     - ``drt-1231.rst``
   * - cts-4
     - 7acf59b
     - clock tree runs on ``freeze-4``'s placement with spare cells; H, the committed tree: skew 54.8 ps at SS
       (estimate), clock power 2.22 mW (estimate)
     - +63.5
     - 0
     - +15.3 SS, +4.4 FF
     - not routed
     - not routed
     - 12,293
     - ``cts-4.rst``
   * - eco-3
     - 7acf59b
     - ECO stage with the second round, on ``freeze-4``'s route at 4 threads; the round was taken and left hold at FF
       unchanged
     - +29.5
     - 0
     - +13.3 SS, +2.5 FF
     - not reported
     - 0 (router)
     - 12,693
     - ``eco-3.rst``
   * - freeze-5
     - 7acf59b
     - ``make signoff`` on a clean clone of ``76b613e`` (release 1.1): GDS, then ``signoff-6`` cut off by a machine stop after 19 passing checks, with no verdict
     - +47.8 (ECO)
     - 0
     - +12.5 SS, +10.0 FF (ECO)
     - 0
     - 0
     - 12,343
     - ``freeze-5.rst``
   * - freeze-6
     - 7acf59b
     - ``make signoff`` on a clean clone of ``29892a8`` (release 1.1's build): GDS; ``signoff-7`` failed on two faults
       that could not run their clean case; RC correlation and clock skew missed; ``signoff-8`` at ``dfc01ff`` on the
       same build passed
     - +44.0 (sign-off)
     - 0
     - +17.1 SS, +10.0 FF (sign-off)
     - 0
     - 0
     - 12,343
     - ``freeze-6.rst``
   * - power-2
     - 7acf59b
     - power by group, unit and tree level of ``freeze-6`` from ``signoff-7``: standard cells 14.90 mW, clock network
       2.18 mW
     - +44.0
     - 0
     - +10.0 FF
     - 0
     - 0
     - 12,343
     - ``power-2.rst``
   * - rc-study-1
     - 7acf59b
     - the global-route estimate of ``freeze-6``'s route under five layer RC variants against its extraction: the
       extraction rules' resistance leaves one endpoint over 5% where the kit's left 39, as the check found
     - +29.3 (estimate)
     - 0
     - not timed
     - 0
     - not routed again
     - 12,343
     - ``rc-study-1.rst``
   * - cts-5
     - 7acf59b
     - tree stage and global route on ``freeze-6``'s placement with the feed line and the rules' resistance: the
       stage-two fill branch on two BUFx4 from the entry net, register spread 40.3 ps against 55.6 ps
     - +29.3 (global route)
     - 0
     - +11.7 SS, +4.5 FF (global route)
     - 0
     - not routed
     - 12,324
     - ``cts-5.rst``
   * - freeze-7
     - 7acf59b
     - ``make signoff`` on a clean clone of ``87eff96`` (release 1.1's second build): GDS; ``signoff-9`` passed;
       skew 58.7 ps at SS; RC correlation missed (7.89%, 5 over)
     - +40.9 (sign-off)
     - 0
     - +22.0 SS, +8.8 FF (sign-off)
     - 0
     - 0
     - 12,348
     - ``freeze-7.rst``
   * - rc-study-2
     - 7acf59b
     - the variants of ``rc-study-1`` on ``freeze-7``'s route: the clock nets scaled apart pass there (-4.10% to
       +4.81%) and left 13 over on ``freeze-6``'s
     - +29.3 (estimate)
     - 0
     - not timed
     - 0
     - not routed again
     - 12,348
     - ``rc-study-2.rst``
   * - freeze-8
     - e2e7ec1
     - a new build from synthesis with the mask mend, the tree stage's register move and the ECO's second-round hold
       margin (release 1.1's third build): GDS; ``signoff-10`` passed; skew 52.9 ps at SS, 24 macro pins
       inside the macro rule; RC correlation missed (8.13%, 72 over)
     - +37.8 (sign-off)
     - 0
     - +12.9 SS, +11.1 FF (sign-off)
     - 0
     - 0
     - 12,328
     - ``freeze-8.rst``
   * - cts-6
     - e2e7ec1
     - the tree stage with repeaters on the long nets above the branches and a buffer at each macro clock pin, on a
       rebuild of ``freeze-8``'s placement: clock pins over 65 ps at SS from 26 to 0 at the tree stage and 2 on the
       detailed route, but skew 84.6 ps on it; a second version without the repeaters: skew 63.1 ps at the tree stage
     - +44.4 (detailed route)
     - 0
     - -5.3 SS, +0.4 FF (detailed route)
     - 0
     - 0
     - 12,295
     - ``cts-6.rst``
   * - freeze-9
     - e2e7ec1
     - ``freeze-8``'s placement rebuilt, with the macro clock gates sized for their pins after balancing: GDS;
       ``signoff-11`` failed on ``faults`` alone, ``signoff-12`` open; clock pins over 65 ps 4 at SS and 2 at TT and FF
       (28, 1 and 1 on ``freeze-8``); skew 62.4 ps at SS missed; RC correlation missed (8.94%, 19 over)
     - +47.4 (sign-off)
     - 0
     - +14.2 SS, +10.8 FF (sign-off)
     - 0
     - 0
     - 12,330
     - ``freeze-9.rst``
   * - freeze-10
     - e2e7ec1
     - ``freeze-9``'s placement, tree stage onward rebuilt with every clock net held to a 60 um clock reach: GDS;
       ``signoff-13`` passed; every clock-network pin within 65 ps at SS, TT and FF; skew 51.0 ps at SS; RC correlation
       missed (10.29%, 29 over)
     - +49.9 (sign-off)
     - 0
     - +11.7 SS, +10.6 FF (sign-off)
     - 0
     - 0
     - 12,339
     - ``freeze-10.rst``
