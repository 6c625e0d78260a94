# ibp: fetch-block instruction-boundary predictor

`ibp` predicts which bytes of each 32-byte x86-64 fetch block start instructions, and steers up to four instructions a cycle
to decode. It sits between the branch predictor and decode in each core's front end, runs at 800 MHz on ASAP7 and holds
twelve 128x64 two-port SRAM macros. A length-decode verifier checks every block behind the prediction, and a used prediction
that it contradicts redirects fetch. The block also carries the L2 fill bus through two register stages. The design is
specified in `doc/spec.rst`, its ports in `doc/interface.rst`, its use in `doc/integration.rst` and its reviews in
`doc/design_review.rst`.

![Routed design, run freeze-9](runs/freeze-9-final.png)

The picture, drawn by `scripts/layout_picture.tcl` from the final database of run `freeze-9` (release 1.1's fourth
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

Release 1.1 is not cut. Its fourth build, run `freeze-9`, is the block as it stands: `freeze-8`'s synthesis and
placement rebuilt, with the tree stage of commit `51d6674`, which sizes each macro clock gate for its 25 fF pin once the
branches are balanced, and the later stages unchanged (recorded in `runs/freeze-9.rst`). Its sign-off run `signoff-11`,
on that build, gives SIGNOFF FAIL on one item, the `faults` check, whose `macro_clock_late` clean case runs the clock report and so fails on the skew miss below; with that item and the skew listed in `tb/pending`, the second run `signoff-12` gives SIGNOFF OPEN. Both ran at the commit that records this build. The build meets both power goals of release 1.1
(standard-cell power at most 16.0 mW and clock-network power at most 3.0 mW at the bench workload) and every target of
release 1.0 and every check of the project's own but three: the RC correlation of the global-route estimate (worst
8.94% against 5%) and the tree's skew (62.4 ps at SS against 60 ps, 52.9 ps on `freeze-8`), which stand in
`tb/pending`, and the constraints' 65 ps clock-path slew limit, which four clock pins miss at SS and two at TT and FF
(listed under "Known issues"). The sign-off command here does not apply the
constraints' clock-path limit, so the project's own check (`make clock-slew-check`) stands in for it. The right-hand
column gives `freeze-9`'s figures, and `freeze-8`'s where they differ. Release 1.0 (commit `f08085f`, runs `freeze-4`
and `signoff-5`) is the signed-off release and stays reproducible: `git checkout f08085f` and `make signoff` on a clean
clone rebuild it, as `freeze-4` did.

The SRAM macro's view is typical only (0.7 V, 25 C), and the same view serves the slow and fast corners with its read
delay derated by 10% each way. The derate leaves the macro's 50 ps setup and hold constraints at their typical values
and is smaller than a real corner's change: the kit's cells slow by a factor of 1.36 from TT to SS, and a read that
slowed the same way would come out about 56 ps later than the timer assumes, and about 26 ps earlier at FF. Every
figure marked *estimate* below, and release 1.0's figure in the same row, depends on the macro's timing at SS or FF
and rests on that view. Through a macro pin,
the worst setup at SS is +278.9 ps on the read out of the macros and +67.4 ps into them, and the worst
hold at FF is +187.5 ps out and +14.6 ps in (`make macro-timing` on `freeze-8`'s ECO extraction), the
margin left for a corner view of the macro.

| Target | Limit | Release 1.0 (`f08085f`, `freeze-4`, `signoff-5`) | Release 1.1 build (`freeze-9`, `signoff-11` and `signoff-12`) |
|---|---|---|---|
| Sustained rate, trained stream, decode ready | `rate_pct` 100 | 100 | 100 |
| First slots after acceptance, redirect | 6 cycles (4 with a used prediction), 8 cycles | asserted on every block, 5 | asserted on every block, now with a block fetched again after a wrong entry byte at 4 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +29.5 ps setup slack | +47.4 ps setup slack, *estimate* |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 | +13.4, +9.8, +4.1 ps | +14.2, +14.8, +10.8 ps, *estimate* at SS and FF |
| Hold inside the block after the ECO's own route | 10 ps (the ECO's margin) | +2.5 ps at FF | +10.8 ps at FF, *estimate* |
| Standard-cell power at the bench workload | at most 16.0 mW (1.1 goal) | 17.85 mW | 14.94 mW |
| Clock-network power at the bench workload | at most 3.0 mW (1.1 goal) | 5.15 mW | 2.23 mW |
| Power at the bench workload, macros | reported, macros unchanged | 40.51 mW, 22.66 mW | 37.59 mW, 22.66 mW |
| Clock tree at SS, extracted | skew 60 ps (100 ps in 1.0), latency 420 ps | skew 98.6 ps, 292.1 to 390.7 ps | **missed**: skew 62.4 ps, 248.9 to 311.3 ps (`freeze-8`: 52.9 ps) |
| Macro clock pins at SS, extracted | no later than the registers' mean plus 10 ps | not checked | 24 pins, 234.7 to 252.8 ps, against 280.6 ps (the mean 270.6 ps plus 10 ps) |
| Clock tree buffers, levels | sized for their loads | 874 BUFx16f, 12 BUFx4, 162 dummy loads, 3 delay buffers at the root; 9 levels | 362 BUFx4, 96 BUFx8, 100 BUFx12, 13 BUFx16f, no dummy load or delay buffer at the root; 6 to 8 cells from the port (`runs/freeze-8.rst`); `freeze-9` builds the same tree with the macro clock gates at ICGx8DC |
| Clock slew at TT, extracted | 60 ps | 35.4 ps | 41.8 ps |
| Clock-path slew at every clock-network pin, both modes at SS, TT and FF, extracted | the constraints' 65 ps | not checked | **missed**: 4 pins at SS (worst 81.9 ps), 2 at TT and FF (`freeze-8`: 28 at SS, 1 at TT and FF); every macro clock gate and pin within it (worst 45.9 ps) |
| Hold cells in the final database | as few as the tree allows | 2,210 | 1,818 on `freeze-8`, not counted on `freeze-9` |
| Scan shift at 10 ns | every chain | 16 chains | 16 chains |
| Starting utilisation | 46% | 46.6% | 46.2% |
| Outline | 1.5 to 1, fixed at RTL freeze | 199.85 x 133.92 um (26,764 um2) | the same |
| SLVT share | at most 28% of cells | 12.2% | 11.8% |
| Static IR drop, SRAMs at 1.5 mW | 3% per rail | VDD 0.985%, VSS 0.981% | VDD 0.88%, VSS 0.94% |
| Slew | the constraints' 280 ps (kit 320 ps) | worst 275.3 ps at SS | worst 277.3 ps at FF |
| RC correlation, 500 worst endpoints | within 5% | worst 4.62% | **missed**: worst 8.94%, 19 of 500 over (`freeze-8`: 8.13%, 72 over) |
| Stage margin, route against the tree | 10 to 50 ps below the tree's WNS | +29.9 ps (window +12.3 to +52.3) | +47.6 ps (window +19.2 to +59.2) |
| Routing, LVS, grid, crossings, DRC | clean | clean | clean |
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL on `faults` alone (`signoff-11`), OPEN with it listed (`signoff-12`) |
| Final netlist against the RTL and the synthesised netlist | proved | proved | proved |
| Port buffers | a buffer at each port | every port, `scan_en` and `scan_mode` from the ECO | every port, all from placement |
| Spare cells | a set for metal-only changes | none | 20 groups, 180 cells (`doc/integration.rst`) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, control 20 of 20 | 27 of 30, control 20 of 20 |
| Line and branch coverage | 90% | 99.2% and 97.9% | 99.2% and 97.9% |
| CI run time | aim 20 minutes | 1,669 s | 659 s on a fresh clone of `27553f9`, with an empty home folder |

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
- Release 1.1's third build, `freeze-8`, and its sign-off run `signoff-10`: SIGNOFF PASS with the lock compared.
- Both power goals of release 1.1: 14.90 mW in the standard cells (17.85 mW in 1.0) and 2.18 mW in the
  clock network (5.15 mW), with the macros' power unchanged (`runs/freeze-8.rst`; `runs/power-2.rst` for the first
  build's breakdown against 1.0).
- Every macro clock gate within the constraints' 65 ps clock-path slew limit: each takes the ICGx8DC size once the
  branches are balanced, and its output and macro clock pin come out at 45.9 ps at SS on `freeze-9`'s route,
  where the ICGx5 gave up to 72.1 ps on `freeze-8` (design review, N rows). `make clock-slew-check` holds every pin of
  the clock network to that limit in both modes at SS, TT and FF, and fails on the bad inputs recorded in the review.
- The clock report reads both clock pins of all 12 macros and holds them to the macro rule at SS (L2), shown failing
  by the fault `macro_clock_late`.
- The technology set-up's layer RC takes the extraction rules' wire resistance (review H9, `runs/rc-study-1.rst`).
- The release SDC stands alone: plain SDC for each mode and corner, held to the block's own constraints within 1 ps
  (on `freeze-7`'s views).
- Spare cells with their tie nets named at placement, the scan port buffers at placement, the ECO's second round, the
  route scan for DRT-1231 and the check on `LANES`, each with its review row in `doc/design_review.rst`.
- CI with every check kept, passing on a fresh clone of `27553f9` (659 s) with an empty home folder.

Open:

- Release 1.1 is not cut: `make signoff` on `freeze-9` ends with exit status 1, since the RC correlation check and
  the clock-path slew check miss (`tb/pending` and "Known issues" below), and no `signoff run --release` was made on it.
- The sign-off command here does not apply the constraints' clock-path slew limit (`set_max_transition -clock_path`),
  and its electrical check passes `freeze-9` with the pins listed under "Known issues". The project's own check,
  `scripts/check_clock_slew.tcl` (`make clock-slew-check`), stands in for it.
- Timing through the SRAM macros at SS and FF rests on the macro's typical-only view, derated by 10%: setup at SS and
  hold at FF are estimates (L3). The margins left through a macro pin are given under "Targets and results".
- RC correlation: worst 8.94% against 5% on `freeze-9`, 19 of 500 endpoints over, worst `dec_slot[241]` (8.13% with
  72 over on `freeze-8`, where every miss was a `dec_slot` output on the east edge whose global-route estimate is short
  of the extracted arrival, 4.62% in 1.0). The cause of the short estimate is not traced, and `make rc-study` was not
  run on these builds (`tb/pending`).
- The tree's skew: 62.4 ps at SS on `freeze-9`'s ECO extraction against 60 ps (`tb/pending`). The late end is the 20
  registers of the stage-one fill tree's leaf at the south edge, 81 um below its level-two buffer (309.2 to 311.3 ps,
  the next leaf 294.3 ps). The tree stage gave 53.0 ps, as for `freeze-8` (52.9 ps extracted), and the route of that
  leaf's net came out about 7 ps slower. The same miss makes the clean case of the fault `macro_clock_late` fail, so
  sign-off's `faults` check is open.
- The hand-off views and the release folder were not rebuilt for `freeze-8` or `freeze-9`: the views, the release SDC's folded clock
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

The constraints hold every clock pin to 65 ps at every corner. On `freeze-9`'s ECO extraction these items miss it,
named as a sign-off command that applies the limit names them (`make clock-slew-check`):

- `ibp:electrical:slew/func/SS` and `ibp:electrical:slew/shift/SS`: 4 pins over; worst
  `clkbuf_leaf_28_u_fill_pipe/stage1_clk/A` 81.9 ps, `clkbuf_trunk_0/A` 80.1 ps, `clkbuf_trunk_2/A` 67.6 ps and
  `clkbuf_0_clk/A` 66.6 ps (at most 65 ps).
- `ibp:electrical:slew/func/TT` and `ibp:electrical:slew/shift/TT`: 2 pins over; `clkbuf_trunk_0/A` 76.8 ps and
  `clkbuf_leaf_28_u_fill_pipe/stage1_clk/A` 74.5 ps.
- `ibp:electrical:slew/func/FF` and `ibp:electrical:slew/shift/FF`: 2 pins over; `clkbuf_trunk_0/A` 76.2 ps and
  `clkbuf_leaf_28_u_fill_pipe/stage1_clk/A` 71.1 ps.

What limits them is the tree above and inside the gated branches, not the macro gates. The entry net runs 70 um from
the entry buffer at the `clk` pin to the root buffer and 121 um to the steering gates' trunk, the root net runs to a
gated trunk near the east edge, and the stage-one fill tree hangs one leaf at the south edge 81 um below a level-two
buffer that stands with its other leaves at the north. Those routes extract slower than the tree stage estimates them.
Repeaters on the long nets above the branches brought the slow corner to 2 pins but took the skew to 84.6 ps, and a
buffer at each macro clock pin moved the macros' trunk onto the entry net (run `cts-6`). On `freeze-8` the same limit
was missed by 28 pins at SS (worst 79.2 ps at the steering gates' trunk) and by that trunk alone at TT and FF.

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
