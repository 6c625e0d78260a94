trial-3: the trial netlist again, with the scan enable buffered and delay cells for hold
=========================================================================================

The trial netlist (RTL 4b96a81) through placement, the clock tree, global route and the first two iterations of detailed
route, at 8 threads, after three flow changes made from the records ``cts-2`` and ``drt-1``:

- Placement repairs ``scan_en`` with its case analysis lifted. Repair skips a net held by case analysis, so the enable
  had reached its 8,533 pins through one input buffer. It now has 611 buffers.
- Hold repair frees the kit's HB delay cells, which give two to three times a small buffer's delay for its area. The
  platform's ``*xp*`` pattern bars them everywhere else.
- Global route holds back half of M2 (0.50, was 0.25) and 0.15 of M3 (was 0.10).

A first attempt that left ``scan_en`` free in every stage with a 625 ps input budget was stopped after placement. The
enable's tree then set the placement's worst path (-699 ps at 8,500 scan-enable pins), which no repair could fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 and grt-1, drt-1
     - trial-3
   * - Placed WNS at SS (ps)
     - +105
     - +107
   * - Setup WNS after the tree (ps)
     - +65.8
     - +59.8
   * - Hold cells after the tree
     - 7,611
     - 4,194 (3,483 endpoints, 2,143 of them scan inputs)
   * - Global route: setup WNS, hold WNS at FF (ps)
     - +8.1, -4.2
     - +15.6, -2.7
   * - M2 demand at global route
     - 258,697 (43.8%)
     - 192,399 (49.1% of the smaller capacity)
   * - Detailed-route markers after the first iteration
     - 34,170 (31 min at 12 threads)
     - 23,633 (32 min at 8 threads)

::

    summary cts: setup WNS 59.8 TNS 0.0 (SS) clk paths 59.8, hold WNS 7.4 (SS) -5.0 (FF), mean clk arrival 312.0 (SS), area 12738 um2
    summary global_route: setup WNS 15.6 TNS 0.0 (SS) clk paths 15.6, hold WNS 4.8 (SS) -2.7 (FF), overflow markers 0, area 12760 um2
    [INFO DRT-0199]   Number of violations = 23633.
    Recheck             12   4534      0   2757      0    607      0     79      0      9      0      0
    eolKeepOut           0   7842      0    833      0    442      0     36      0     17      0      9

The second iteration stood at 17,512 markers halfway through, after 18 minutes, when the run was stopped to give the
machine to the first run of the frozen RTL (``freeze-1``). Two detailed routes at once would have needed about 46 GB of
the machine's 47. Most markers are still end-of-line keep-outs on M2, where every pin escapes. The hold misses left after
global route (-2.7 ps at FF) are for the ECO stage after detailed route, which this run did not reach. Not measured: the
clean route, the extracted timing, the RC correlation and the stage-margin result.
