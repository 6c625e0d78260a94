# ibp: fetch-block instruction-boundary predictor

`ibp` predicts which bytes of each 32-byte x86-64 fetch block start instructions, and steers up to four instructions a cycle
to decode. It sits between the branch predictor and decode in each core's front end, runs at 800 MHz on ASAP7 and holds
twelve 128x64 two-port SRAM macros. A length-decode verifier checks every block behind the prediction, and a used prediction
that it contradicts redirects fetch. The block also carries the L2 fill bus through two register stages. The design is
specified in `doc/spec.rst`, its ports in `doc/interface.rst`, its use in `doc/integration.rst` and its reviews in
`doc/design_review.rst`.

![Routed design, run freeze-7](runs/freeze-7-final.png)

The picture, drawn by `scripts/layout_picture.tcl` from the final database of run `freeze-7` (release 1.1's second
build), shows the
macro block at the centre, the verifier to the west, steering to the east and the two fill stages along the north and
south edges.

## RTL freeze

The RTL is frozen at commit `7acf59b`. Later RTL changes need a reason from a report, a review or a failing test. The
outline below is fixed from the synthesis of run `freeze-1` and stays fixed (`floorplan(core_size)` in the settings).
Synthesis has since kept one register per array word, and the same RTL now gives 65,135 cells (8,505 flip-flops) and
11,106 um2 (run `freeze-2`).

| Figure | At RTL freeze |
|---|---|
| Cells after synthesis | 64,642 standard cells (8,508 flip-flops) and 12 macros |
| Standard-cell area, plain and with scan flip-flops | 7,770 um2 and 8,458 um2 |
| Macro area | 3,371 um2 |
| Taps | 2,875 |
| Core at 46% starting utilisation, 1.5 to 1 | 197.69 x 131.76 um (26,048 um2) |
| Die | 199.85 x 133.92 um (26,764 um2) |

## Targets and results

Release 1.1 is not cut yet. Its second build, run `freeze-7`, is one `make signoff` on a clean clone of commit
`87eff96` (recorded in `runs/freeze-7.rst`), and its sign-off run inside that make, `signoff-9`, gives SIGNOFF PASS
with the lock (limits and bench) compared. It meets both power goals of release 1.1 (standard-cell power at most
16.0 mW and clock-network power at most 3.0 mW at the bench workload) and every target of release 1.0 and every
check of the project's own but one: the RC correlation of the global-route estimate (worst 7.89% against 5%), which
stands in `tb/pending`, the one list of open items. The first build, `freeze-6` at `29892a8`, also missed the tree's
skew target, which `freeze-7` meets. The commits after `87eff96` add study scripts, records and documents, and change
one comment in the technology set-up, whose output stays the same byte for byte, so `make signoff` at the last commit
redoes that step and the sign-off on `freeze-7`'s build and no stage. The right-hand column gives `freeze-7`'s
figures. Release 1.0 (commit `f08085f`, runs `freeze-4` and `signoff-5`) is the signed-off release and stays
reproducible: `git checkout f08085f` and `make signoff` on a clean clone rebuild it, as `freeze-4` did.

| Target | Limit | Release 1.0 (`f08085f`, `freeze-4`, `signoff-5`) | Release 1.1 build (`87eff96`, `freeze-7`, `signoff-9`) |
|---|---|---|---|
| Sustained rate, trained stream, decode ready | `rate_pct` 100 | 100 | 100 |
| First slots after acceptance, redirect | 6 cycles (4 with a used prediction), 8 cycles | asserted on every block, 5 | the same bench, unchanged |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +29.5 ps setup slack | +40.9 ps setup slack |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 | +13.4, +9.8, +4.1 ps | +22.0, +15.5, +8.8 ps |
| Hold inside the block after the ECO's own route | 10 ps (the ECO's margin) | +2.5 ps at FF | +10.1 ps at FF |
| Standard-cell power at the bench workload | at most 16.0 mW (1.1 goal) | 17.85 mW | 14.92 mW |
| Clock-network power at the bench workload | at most 3.0 mW (1.1 goal) | 5.15 mW | 2.19 mW |
| Power at the bench workload, macros | reported, macros unchanged | 40.51 mW, 22.66 mW | 37.58 mW, 22.66 mW |
| Clock tree at SS, extracted | skew 60 ps (100 ps in 1.0), latency 420 ps | skew 98.6 ps, 292.1 to 390.7 ps | skew 58.7 ps, 245.0 to 303.7 ps (`freeze-6`: 61.1 ps) |
| Clock tree buffers, levels | sized for their loads | 874 BUFx16f, 12 BUFx4, 162 dummy loads, 3 delay buffers at the root; 9 levels | 360 BUFx4 (two of them the stage-two fill branch's feed line), 95 BUFx8, 100 BUFx12, 13 BUFx16f, no dummy load or delay buffer at the root; 6 to 8 cells from the port (`runs/freeze-7.rst`) |
| Clock slew at TT, extracted | 60 ps | 35.4 ps | 40.1 ps |
| Hold cells in the final database | as few as the tree allows | 2,210 | 1,717 |
| Scan shift at 10 ns | every chain | 16 chains | 16 chains |
| Starting utilisation | 46% | 46.6% | 46.3% |
| Outline | 1.5 to 1, fixed at RTL freeze | 199.85 x 133.92 um (26,764 um2) | the same |
| SLVT share | at most 28% of cells | 12.2% | 12.2% |
| Static IR drop, SRAMs at 1.5 mW | 3% per rail | VDD 0.985%, VSS 0.981% | VDD 0.99%, VSS 1.27% |
| Slew | the constraints' 280 ps (kit 320 ps) | worst 275.3 ps at SS | worst 273.2 ps at SS |
| RC correlation, 500 worst endpoints | within 5% | worst 4.62% | **missed**: worst 7.89%, 5 of 500 over (`freeze-6`: 7.52%, 39 over) |
| Stage margin, route against the tree | 10 to 50 ps below the tree's WNS | +29.9 ps (window +12.3 to +52.3) | +40.8 ps (window +14.5 to +54.5) |
| Routing, LVS, grid, crossings, DRC | clean | clean | clean |
| Final netlist against the RTL and the synthesised netlist | proved | proved | proved |
| Port buffers | a buffer at each port | every port, `scan_en` and `scan_mode` from the ECO | every port, all from placement |
| Spare cells | a set for metal-only changes | none | 20 groups, 180 cells (`doc/integration.rst`) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, control 20 of 20 | 27 of 30, control 20 of 20 |
| Line and branch coverage | 90% | 99.2% and 97.9% | 99.2% and 97.9% |
| CI run time | aim 20 minutes | 1,669 s | 1,266 s on a fresh clone of `a402340` (1,080 s when measured for review H7, `doc/flow.rst`, "Continuous integration"); over the aim |

## Status

Closed:

- The specification, the interface, the reference model, the whole RTL at full size with LANES at 32 (any other value
  stops elaboration), and the self-checking bench, which is locked at release 1.0 and passes at RTL and on the
  synthesised and final netlists. The reviews of the plan and of release 1.0, and the causes and fixes of every
  sign-off miss, are in `doc/design_review.rst`, each case with its test or run.
- The flow from synthesis to GDS and the hand-off views: scan, spare cells and port buffers at placement, the clock
  tree rebuilt for power and skew (runs `cts-4` and `cts-5`), routing, and an ECO on the extracted route with a second
  round when its route leaves a margin unmet (run `eco-3`) and the route scan that removed the DRT-1231 stop (run
  `drt-1231`).
- Release 1.1's second build, `freeze-7`, from one `make signoff` on a clean clone of `87eff96`, and its sign-off run
  inside that make, `signoff-9`: SIGNOFF PASS with the lock (limits and bench) compared.
- Both power goals of release 1.1: 14.92 mW in the standard cells (17.85 mW in 1.0) and 2.19 mW in the clock network
  (5.15 mW), with setup at +40.9 ps, hold at +10.1 ps at FF inside the block after the ECO's own route, and the
  macros' power unchanged (`runs/freeze-7.rst`; `runs/power-2.rst` for `freeze-6`'s breakdown against 1.0).
- The rebuilt tree's skew: 58.7 ps at SS on `freeze-7`'s extracted route, against 60 ps, since the stage-two fill
  branch hangs on a feed line from the entry net (review H10).
- The technology set-up's layer RC takes the extraction rules' wire resistance, which cut the RC correlation's misses
  from 39 to 5 (review H9, `runs/rc-study-1.rst`).
- The release SDC stands alone: plain SDC for each mode and corner, held to the block's own constraints within 1 ps.
- Spare cells with their tie nets named at placement, the scan port buffers at placement, the ECO's second round, the
  route scan for DRT-1231 and the check on `LANES`, each with its review row in `doc/design_review.rst`.
- CI with every check kept: 1,080 s when measured for review H7.

Open:

- Release 1.1 is not cut: `make signoff` on `freeze-7` ends with exit status 1, since the RC correlation check misses
  (`tb/pending`), and no `signoff run --release` was made on it.
- RC correlation: worst 7.89% against 5% on `freeze-7`, 5 of 500 endpoints over (4.62% in 1.0). The misses are
  outputs on the east edge: their estimate carries the clock's excess of about 25 ps (the clock nets extract at 0.83 of
  their global-route estimate) and long upright wires to the output buffers, which extract at about 0.1 fF/um against
  the per-layer table's 0.15 to 0.17. `make rc-study` on both builds tried a capacitance fitted on the signal nets (worse
  on both) and a separate scale for the clock nets (passes on `freeze-7`'s route, 13 over on `freeze-6`'s), so no
  layer RC found yet holds on both routes (`runs/rc-study-1.rst`, `runs/rc-study-2.rst`). The next step is in the
  design of those output paths, which moves the placement and needs a new build.
- The tree's skew has 1.3 ps of margin on `freeze-7`: its ends are a leaf of two registers under `u_steer`'s pick gate
  (245.0 ps) and the stage-one fill registers (303.7 ps), which the extraction moved 11 ps later than the tree stage's
  estimate.
- CI took 1,266 s on a fresh clone of `a402340`, over its 20-minute aim (1,080 s when measured for review H7); the
  cause is not found.
- A build repeats exactly only on the same kind of host: `freeze-6` repeated `freeze-5` through the tree but not from
  global routing on. `freeze-7` repeated run `cts-5` through global routing on the same machine.
- From release 1.0 and still open: the clock slew passes 55 ps (the tree's own target) at a few pins at SS (56.7 ps),
  inside the 60 ps limit at TT; the DRT-1231 router defect is worked round, not mended; the locked limits give no budget
  to `fetch_ready`, `dec_ready` or the scan ports, which the configuration adds; three verifier mutants survive at
  lanes that no input reaches; `LANES` is built only at 32.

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
| `make rc-check`, `make margin-check`, `make clock-check` | the RC correlation, the stage-margin result and the clock tree's targets, after routing |
| `make power-record`, `make clock-rc-record`, `make rc-study` | after `make signoff`: power by group, unit and tree level; the clock nets' estimated and extracted capacitance against their routed length, and the ends of the skew; the global-route estimate under other layer RC against the extracted delay |
| `make signoff` | everything to GDS, then `signoff run` and every check of the project's own |

Stages run at 10 threads and detailed routing and the ECO at 14 (`NUM_CORES`, `ROUTE_CORES`), and a result repeats only
at the same thread counts.
