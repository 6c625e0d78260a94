# ibp: fetch-block instruction-boundary predictor

`ibp` predicts which bytes of each 32-byte x86-64 fetch block start instructions, and steers up to four instructions a cycle
to decode. It sits between the branch predictor and decode in each core's front end, runs at 800 MHz on ASAP7 and holds
twelve 128x64 two-port SRAM macros. A length-decode verifier checks every block behind the prediction, and a used prediction
that it contradicts redirects fetch. The block also carries the L2 fill bus through two register stages. The design is
specified in `doc/spec.rst`, its ports in `doc/interface.rst`, its use in `doc/integration.rst` and its reviews in
`doc/design_review.rst`.

![Routed design, run freeze-10](runs/freeze-10-final.png)

The picture, drawn by `scripts/layout_picture.tcl` from the final database of run `freeze-10` (release 1.1's fifth
build), shows the macro block at the centre, the verifier to the west, steering to the east and the two fill stages
along the north and south edges.

## RTL freeze

The RTL is frozen at commit `7acf59b`. Later RTL changes need a reason from a report, a review or a failing test, and
there is one: commit `e2e7ec1` judges a checked block's own mask from the stored word at and after its verified entry
byte (design review, finding L1). The outline below is fixed from the synthesis of run `freeze-1` and stays fixed
(`floorplan(core_size)` in the settings). Synthesis has since kept one register per array word, and the RTL of
`e2e7ec1` gives 64,996 standard cells (8,505 flip-flops), 12 macros and 11,075 um2 (run `freeze-8`).

| Figure | At RTL freeze |
|---|---|
| Cells after synthesis | 64,642 standard cells (8,508 flip-flops) and 12 macros |
| Standard-cell area, plain and with scan flip-flops | 7,770 um2 and 8,458 um2 |
| Macro area | 3,371 um2 |
| Taps | 2,875 |
| Core at 46% starting utilisation, 1.5 to 1 | 197.69 x 131.76 um (26,048 um2) |
| Die | 199.85 x 133.92 um (26,764 um2) |

## Targets and results

Release 1.1 is not cut. Its fifth build, run `freeze-10`, is the block as it stands: `freeze-9`'s synthesis and
placement (which are `freeze-8`'s), with the tree stage of commit `9ec5f51`, which holds every clock net within a 60 um
clock reach, and the later stages rebuilt from it (recorded in `runs/freeze-10.rst`). Its sign-off run `signoff-13`,
at that commit, gives SIGNOFF PASS with the lock compared and the faults check 4 of 4. The build meets both power goals
of release 1.1 (standard-cell power at most 16.0 mW and clock-network power at most 3.0 mW at the bench workload), every
target of release 1.0 and every check of the project's own but one: the RC correlation of the global-route estimate
(worst 10.29% against 5%, worse than `freeze-8`'s 8.13%), which stands in `tb/pending`. Every pin of the clock network
is within the constraints' 65 ps clock-path limit in both modes at SS, TT and FF. The sign-off command here does not
apply that limit, so the project's own check (`make clock-slew-check`) stands in for it. A clean-checkout `make signoff`
of this commit was not made: the tree stage onward ran on the placement kept from `freeze-9`. The right-hand column
gives `freeze-10`'s figures. Release 1.0 (commit `f08085f`, runs `freeze-4` and `signoff-5`) is the signed-off release
and stays reproducible: `git checkout f08085f` and `make signoff` on a clean clone rebuild it, as `freeze-4` did.

The SRAM macro's view is typical only (0.7 V, 25 C), and the same view serves the slow and fast corners with its read
delay derated by 10% each way. The derate leaves the macro's 50 ps setup and hold constraints at their typical values
and is smaller than a real corner's change: the kit's cells slow by a factor of 1.36 from TT to SS, and a read that
slowed the same way would come out about 56 ps later than the timer assumes, and about 26 ps earlier at FF. Every
figure marked *estimate* below, and release 1.0's figure in the same row, depends on the macro's timing at SS or FF
and rests on that view. Through a macro pin,
the worst setup at SS is +278.9 ps on the read out of the macros and +67.4 ps into them, and the worst
hold at FF is +187.5 ps out and +14.6 ps in (`make macro-timing` on `freeze-8`'s ECO extraction), the
margin left for a corner view of the macro.

| Target | Limit | Release 1.0 (`f08085f`, `freeze-4`, `signoff-5`) | Release 1.1 build (`freeze-10`, `signoff-13`) |
|---|---|---|---|
| Sustained rate, trained stream, decode ready | `rate_pct` 100 | 100 | 100 |
| First slots after acceptance, redirect | 6 cycles (4 with a used prediction), 8 cycles | asserted on every block, 5 | asserted on every block, now with a block fetched again after a wrong entry byte at 4 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +29.5 ps setup slack | +49.9 ps setup slack, *estimate* |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 | +13.4, +9.8, +4.1 ps | +11.7, +14.4, +10.6 ps, *estimate* at SS and FF |
| Hold inside the block after the ECO's own route | 10 ps (the ECO's margin) | +2.5 ps at FF | +11.0 ps at FF, *estimate* |
| Standard-cell power at the bench workload | at most 16.0 mW (1.1 goal) | 17.85 mW | 14.95 mW |
| Clock-network power at the bench workload | at most 3.0 mW (1.1 goal) | 5.15 mW | 2.24 mW |
| Power at the bench workload, macros | reported, macros unchanged | 40.51 mW, 22.66 mW | 37.60 mW, 22.66 mW |
| Clock tree at SS, extracted | skew 60 ps (100 ps in 1.0), latency 420 ps | skew 98.6 ps, 292.1 to 390.7 ps | skew 51.0 ps, 254.6 to 305.6 ps |
| Macro clock pins at SS, extracted | no later than the registers' mean plus 10 ps | not checked | 24 pins, 263.3 to 271.6 ps, against 295.5 ps (the mean 285.5 ps plus 10 ps) |
| Clock tree buffers, levels | sized for their loads | 874 BUFx16f, 12 BUFx4, 162 dummy loads, 3 delay buffers at the root; 9 levels | 362 BUFx4, 96 BUFx8, 100 BUFx12, 13 BUFx16f, no dummy load or delay buffer at the root; 6 to 8 cells from the port (`runs/freeze-8.rst`); `freeze-10` adds 5 BUFx12 for far leaves and 3 BUFx12 leads, and hangs the macros on two channel trunks |
| Clock slew at the register clock pins at TT, extracted (sign-off's clocks check, 8,525 pins) | 60 ps (kit) | 35.4 ps | 41.7 ps |
| Clock-path slew at every clock-network pin, both modes at SS, TT and FF, extracted | the constraints' 65 ps | not checked | 9,819 pins, none over; worst 58.5 ps at SS (a register clock pin), 47.0 ps at TT and 44.6 ps at FF (a leaf buffer's input) |
| Hold cells in the final database | as few as the tree allows | 2,210 | 1,818 on `freeze-8`, not counted since |
| Scan shift at 10 ns | every chain | 16 chains | 16 chains |
| Starting utilisation | 46% | 46.6% | 46.2% |
| Outline | 1.5 to 1, fixed at RTL freeze | 199.85 x 133.92 um (26,764 um2) | the same |
| SLVT share | at most 28% of cells | 12.2% | 11.8% |
| Static IR drop, SRAMs at 1.5 mW | 3% per rail | VDD 0.985%, VSS 0.981% | VDD 0.88%, VSS 0.93% |
| Slew | the constraints' 280 ps (kit 320 ps) | worst 275.3 ps at SS | worst 273.5 ps at SS |
| RC correlation, 500 worst endpoints | within 5% | worst 4.62% | **missed**: worst 10.29%, 29 of 500 over (`freeze-8`: 8.13%, 72 over; `freeze-9`: 8.94%, 19 over) |
| Stage margin, route against the tree | 10 to 50 ps below the tree's WNS | +29.9 ps (window +12.3 to +52.3) | +50.0 ps (window +10.9 to +50.9) |
| Routing, LVS, grid, crossings, DRC | clean | clean | clean |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS (`signoff-13`) |
| Final netlist against the RTL and the synthesised netlist | proved | proved | proved |
| Port buffers | a buffer at each port | every port, `scan_en` and `scan_mode` from the ECO | every port, all from placement |
| Spare cells | a set for metal-only changes | none | 20 groups, 180 cells (`doc/integration.rst`) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, control 20 of 20 | 27 of 30, control 20 of 20 |
| Line and branch coverage | 90% | 99.2% and 97.9% | 99.2% and 97.9% |
| CI run time | aim 20 minutes | 1,669 s | 705 s on a fresh clone of `9ec5f51`, with an empty home folder |

## Status

Closed:

- The specification, the interface, the reference model, the whole RTL at full size with LANES at 32 (any other value
  stops elaboration), and the self-checking bench, which passes at RTL and on the synthesised and final netlists. The
  reviews of the plan and of release 1.0, the findings since, and the causes and fixes of every sign-off miss, are in
  `doc/design_review.rst`, each case with its test or run.
- The mend of the checked block's own mask after a wrong entry byte (design review L1), with the bench tests
  `wrong_entry` and `wrong_entry_straddle`, which fail on the RTL before it and pass now, laid out in `freeze-8`.
- The bench test `pending_write`, which counts the table words of a block looked up again 1 to 8 cycles after
  itself, against the update policy, and fails on a fault in the pending-write search of the retrain request
  register (design review, M1). It changes no RTL and no stage of the flow.
- The flow from synthesis to GDS and the hand-off views: scan, spare cells and port buffers at placement, the clock
  tree rebuilt for power and skew (runs `cts-4` and `cts-5`), with registers left on inner tree nets moved to a leaf
  (L5), routing, and an ECO on the extracted route with a second round when its route leaves a margin unmet (runs
  `eco-3`, L6) and the route scan that removed the DRT-1231 stop (run `drt-1231`).
- Release 1.1's fifth build, `freeze-10`, and its sign-off run `signoff-13`: SIGNOFF PASS with the lock compared and
  faults 4 of 4.
- Both power goals of release 1.1: 14.95 mW in the standard cells (17.85 mW in 1.0) and 2.24 mW in the
  clock network (5.15 mW), with the macros' power unchanged (`runs/freeze-10.rst`; `runs/power-2.rst` for the first
  build's breakdown against 1.0).
- Every pin of the clock network within the constraints' 65 ps clock-path slew limit, in both modes at SS, TT and FF
  on `freeze-10`'s ECO extraction (worst 58.5 ps at SS), and the tree's skew within 60 ps (51.0 ps at SS). The tree
  stage holds every clock net within a 60 um clock reach, hangs the macros on one trunk per channel and sizes each
  macro clock gate for its pin once the branches are balanced (design review, N5 and P rows). `make clock-slew-check`
  holds every pin of the clock network to that limit, and fails on the bad inputs recorded in the review.
- The clock report reads both clock pins of all 12 macros and holds them to the macro rule at SS (L2), shown failing
  by the fault `macro_clock_late`.
- The technology set-up's layer RC takes the extraction rules' wire resistance (review H9, `runs/rc-study-1.rst`).
- The release SDC stands alone: plain SDC for each mode and corner, held to the block's own constraints within 1 ps
  (on `freeze-7`'s views).
- Spare cells with their tie nets named at placement, the scan port buffers at placement, the ECO's second round, the
  route scan for DRT-1231 and the check on `LANES`, each with its review row in `doc/design_review.rst`.
- CI with every check kept, passing on a fresh clone of `9ec5f51` (705 s) with an empty home folder.

Open:

- Release 1.1 is not cut: `make signoff` on `freeze-10` ends with exit status 1, since the RC correlation check
  misses (`tb/pending`), and no `signoff run --release` was made on it.
- `freeze-10` was not made by one clean-checkout `make signoff`: its tree stage and later stages ran on the synthesis
  and placement kept from `freeze-9`, with the earlier stamps renewed by hand (`runs/freeze-10.rst`).
- The clock reach is not held everywhere on `freeze-10`: legalization moved the steering trunk's lead out of a macro
  halo, leaving the entry net's far load 65.3 um out (36.3 ps at SS), and the root net's far load is 60.3 um out. The
  leads are added after balancing and are not balanced back (design review, P1 to P4).
- The sign-off command here does not apply the constraints' clock-path slew limit (`set_max_transition -clock_path`),
  and its clocks check holds only the register clock pins to the kit's 60 ps at TT. The project's own check,
  `scripts/check_clock_slew.tcl` (`make clock-slew-check`), stands in for the rest.
- Timing through the SRAM macros at SS and FF rests on the macro's typical-only view, derated by 10%: setup at SS and
  hold at FF are estimates (L3). The margins left through a macro pin are given under "Targets and results".
- RC correlation: worst 10.29% against 5% on `freeze-10`, 29 of 500 endpoints over, worst `dec_slot[237]`, worse
  than `freeze-8` (8.13%, 72 over) and `freeze-9` (8.94%, 19 over); 4.62% in 1.0. Every miss is an output on the east
  edge, 24 of them `dec_slot` outputs whose global-route estimate is short of the extracted arrival. The cause of the
  short estimate is not traced, and `make rc-study` was not run on these builds (`tb/pending`).
- The hand-off views and the release folder were not rebuilt for `freeze-8`, `freeze-9` or `freeze-10`: the views, the release SDC's folded clock
  arrivals, the pin and spare-cell tables and the scan chain lengths in `doc/integration.rst` are `freeze-7`'s.
- A build repeats exactly only on the same kind of host: `freeze-6` repeated `freeze-5` through the tree but not from
  global routing on.
- Findings L7 to L11 of the design review are open: the carry record survives a clear command, a mismatch at carry
  counter 0 follows the ordinary carry rule, the wrong-entry-byte lowering can start from a dropped word, close blocks
  train from one stale word, and the tree stage's comments (J1 to J3, L11).
- From release 1.0 and still open: the DRT-1231 router defect is worked round, not mended; the locked limits give no budget
  to `fetch_ready`, `dec_ready` or the scan ports, which the configuration adds; three verifier mutants survive at
  lanes that no input reaches; `LANES` is built only at 32.

Known issues:

None of the clock-path slew items (`ibp:electrical:slew/MODE/CORNER` at the constraints' 65 ps) misses on
`freeze-10`'s ECO extraction (`make clock-slew-check`, 9,819 pins in each mode at each corner). No ECO script or metal
patch was written for them, so none is kept.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, KLayout, Verilator 5 and Icarus Verilog. Nothing else is installed.
Synthesis and placement use the machine's jemalloc (`libjemalloc.so.2`) where it is present, which only saves time.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ibp.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the
check that synthesis keeps one register name per array word (`tests/synth_names/run.sh`) and the lane-count test
(`tests/lanes/run.sh`) beside the flow through detailed placement, then `signoff run --early` on the placed database,
the floorplan and scan check (`scripts/check_floorplan.tcl`) and the reset-to-output check
(`scripts/check_reset_outputs.tcl`), side by side. Its parts and their times are in `doc/flow.rst`, section
"Continuous integration".

`make` builds the hand-off views in `build/ibp/views/`: the LEF abstract, Liberty timing views for the slow and fast
corners (each written in a session of its own, with an early copy for hold at the top level), the netlist with and
without physical cells, the SPEF of each corner, and each mode's SDC at each corner as plain SDC that stands alone.
`make release` checks the views and gathers them with the GDS and the technology set-up's products in
`build/ibp/release/`, with a manifest of checksums and the commit. Results of every stage are in `build/ibp/`, each
stage restarting from the database of the stage before when its inputs' content changes. The flow and its settings are
described in `doc/flow.rst`.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with chain stitching, detailed placement |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | the clock tree with the chains stitched again by clock leaf, global and detailed routing, the ECO on the extracted route, fill and final database, GDS |
| `make views` (the default), `make release` | the hand-off views, and the release folder |
| `make views-check`, `make views-test` | the Liberty views' port arcs against the flat block, the LEF abstract against the database and the release SDC against the block's own constraints, each shown failing on broken copies |
| `make scan-test` | the scan shift simulation through every chain |
| `make vt-check`, `make reset-check` | the SLVT share, and that no output follows a reset pin |
| `make rc-check`, `make margin-check`, `make clock-check` | the RC correlation, the stage-margin result and the clock tree's targets with the macro rule on both clock pins of every macro, after routing |
| `make clock-slew-check` | every pin of the clock network against the constraints' clock-path slew limit, in both modes at SS, TT and FF, on the ECO's extraction |
| `make power-record`, `make clock-rc-record`, `make rc-study` | after `make signoff`: power by group, unit and tree level; the clock nets' estimated and extracted capacitance against their routed length, and the ends of the skew; the global-route estimate under other layer RC against the extracted delay |
| `make macro-timing` | after routing: the worst setup at SS and hold at FF through a macro pin, estimates on the macro's typical-only view |
| `make signoff` | everything to GDS, then `signoff run` and every check of the project's own |

Stages run at 10 threads and detailed routing and the ECO at 14 (`NUM_CORES`, `ROUTE_CORES`), and a result repeats only
at the same thread counts.
