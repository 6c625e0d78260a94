trial-1: first synthesis and placement at full size
===================================================

The first run of the whole RTL (commit 4bd0d0e) through ORFS synthesis and the project's floorplan, scan swap, power grid,
global placement with chain stitching, and detailed placement, at 4 threads.

Size
----

Synthesis gave 64,862 cells against the plan's 50,000, with 8,504 flip-flops against 9,500. Steering and the verifier are
both over their estimates. The planned size in the specification is corrected to this count. The lock's ceiling of 100,000
cells (150,000 at the 1.5 ratio) leaves ample room.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesised cells
     - Standard-cell area (um2)
   * - Steering (buffer, pick, four slot windows, output stage)
     - 20,000
     - 28,939
     - 3,534
   * - Verifier at 32 lanes (with the 46 length lanes)
     - 16,000
     - 23,730
     - 2,581
   * - Flush, retrain and write queue
     - 3,000
     - 5,035
     - 640
   * - Index, and the tables' read and write logic with their clock gates
     - 5,000
     - 2,651
     - 330
   * - Fill pass-through
     - 1,500
     - 2,344
     - 393
   * - APB, control and counters
     - 2,500
     - 2,119
     - 278
   * - Reset synchronisers and top-level gates
     - 2,000
     - 44
     - 5
   * - Total, with the 12 macros
     - 50,000
     - 64,862
     - 7,760 (11,063 with macros)

Steering is 45% over its estimate, mostly in the four slot windows, and the verifier 48%, mostly in the stage-0 classification
that every lane reads. The flip-flops are 22% of the area.

Floorplan and placement
-----------------------

::

    outline: cells 8380.1 um2 (8494 flops priced as scan), macros 3370.8 um2, taps 2859, core 196.83 x 131.22 um
    macro block: 63.44 x 104.88 um at 67.77, 15.39
    scan chain 0 on clk: 561 flops
    scan chain 15 on pclk: 85 flops
    worst slack max -45.77              (after global placement)
    worst slack max 107.25              (after port buffers, repair and detailed placement)
    tns max 0.00
    utilisation 46.1% (11914 um2 of 25828 um2)
    SLVT 6557 of 64749 cells (10.1%, cap 28%)

Placed timing meets the clock with 107 ps to spare, against the trial bar of -62 ps, with an 80 ps placement margin that no
path needed. The worst paths run from the pick pointer in steering (``u_steer/cur``) to the pick register, through the mask
select, the prefix count and the end-byte mux. The SRAM read path and the verifier's carry loop are not among the ten worst.
The picture is ``trial-1-place.png``: the macro block at the centre, the verifier and index to the west, steering to the
east, and the fill stages as bands at the north-east and south-east corners over the fill pins.

Not checked in this run: hold (no clock tree), routing, and the shift mode's timing.
