freeze-1: the frozen RTL from synthesis to GDS
==============================================

The RTL of commit 7acf59b (the straddle kill, the forwarded carry and the output gating by the synchronised resets) through
every stage at 8 threads, with detailed routing and the ECO at 12, from one ``make views``. It is the run of RTL freeze,
and the first to reach GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Cell area (um2)
     - Run time
   * - Detailed placement (ideal clocks, 80 ps margin)
     - +114.7
     - not timed
     - 12,132
     - 
   * - Clock tree (50 ps margin)
     - +49.1
     - +10.7, -4.1
     - 12,803
     - 368 s
   * - Global route (25 ps margin, estimate)
     - +20.3
     - +2.0, -0.0
     - 12,844
     - 465 s
   * - Detailed route (extracted)
     - +24.2
     - +1.8, -1.4
     - 12,844
     - 4,567 s
   * - ECO (extracted)
     - +23.3
     - +5.2, +4.2
     - 12,864
     - 2,306 s

The whole flow took 2 hours, most of it in detailed routing: five iterations from 24,442 markers to 3,971, 3,185, 120 and
none, 76 minutes at 12 threads and 26.7 GB at the peak. Global route had no overflow, with M2 at 49% of its capacity after
half of it was held back. Hold repair after the tree found 3,440 endpoints and added about 4,800 cells, most of them the
kit's delay cells on scan inputs. The ECO found 201 hold endpoints under its 5 ps margin on the extracted route, added 65
buffers and resized the rest (199 cells), and rerouted their 398 nets in four iterations.

::

    summary detail_route: extracted setup WNS 24.2 TNS 0.0 (SS) clk paths 24.2, hold WNS 1.8 (SS) -1.4 (FF), router markers 0
    summary eco: extracted setup WNS 23.3 TNS 0.0 (SS), hold WNS 5.2 (SS) 4.2 (FF), cells edited 199, area 12864 um2
    PASS stage_margin: extracted WNS after route 24.2 ps, post-tree WNS 49.1 ps less its 50 ps margin is -0.9 ps, allowed -0.9 to 39.1 ps
    FAIL rc_correlation: 500 endpoints, median error 2.19%, worst 15.12% (scan_out[0]: 803.6 ps estimated, 698.1 ps extracted), 48 over 5%
    PASS SLVT 9061 of 70716 cells, 12.8% against at most 28%
    SCAN PASS (16 chains on the final database, 593 bits)
    PASS check_reset_outputs: no output port follows rst_n or presetn in func

The reset-to-output check fails on the trial netlist, whose outputs were gated by the raw reset pins::

    FAIL check_reset_outputs: 9 outputs follow a raw reset: apb_pready {dec_slot_valid[0]} {dec_slot_valid[1]} {dec_slot_valid[2]} {dec_slot_valid[3]} dec_valid fetch_ready fill_out_valid redirect_valid

The stage-margin result holds. The RC correlation does not: the global-route estimate is higher than the extracted delay
on 480 of the 500 endpoints, by 2.2% at the median, and the 48 endpoints over 5% are all paths into output ports (44 of them
``dec_slot`` bits, then ``scan_out[0]``, ``dec_tag[2]``, ``fill_out_valid`` and ``fetch_ready``), estimated 40 to 105 ps
high. The per-layer RC of the technology set-up is therefore about right inside the block and too pessimistic on the wires
from the output buffers to the pins, which the next calibration of the set-up has to take up. Two finish-stage faults were
found on the way and fixed in the flow: filler of only one Vt left gaps beside SLVT cells unfilled (DPL-0050), and nets
named like the clock tree's macro and slew buffers stopped yosys reading the final netlist.

The sign-off run on this database is recorded in ``signoff-1.rst``.
