# ibp: fetch-block instruction-boundary predictor

`ibp` predicts which bytes of each 32-byte x86-64 fetch block start instructions, and steers up to four instructions a cycle
to decode. It sits between the branch predictor and decode in each core's front end, runs at 800 MHz on ASAP7 and holds
twelve 128x64 two-port SRAM macros. A length-decode verifier checks every block behind the prediction, and a used prediction
that it contradicts redirects fetch. The block also carries the L2 fill bus through two register stages. The design is
specified in `doc/spec.rst`, its ports in `doc/interface.rst`, and its use in `doc/integration.rst`.

![Placed design, run trial-1](runs/trial-1-place.png)

The picture shows the placed design of run `trial-1`: the macro block at the centre, the verifier to the west, steering to
the east and the two fill stages along the north and south edges.

## Targets and results

The design is not signed off. It has been synthesised and placed at full size, and the clock tree, routing and the full
`signoff run` are open. Figures come from the RTL of commit `4b96a81` (run `trial-2`) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, trained stream, decode ready | `rate_pct` 100 | 100 (and on bench seeds 1 to 100) | bench `test=workload` |
| First slots after acceptance | 6 cycles, 4 with a used prediction | asserted on every block | every bench run |
| Redirect after acceptance | 8 cycles | 5, asserted | `test=mismatch` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +105 ps at placement, +66 ps after the tree, +8 ps at global route | `trial-2`, `cts-2`, `grt-1` |
| Synthesised cells | 150,000 (1.5 times the lock's 100,000) | 64,896 (`synth_cells`), 59,664 without buffers and ties (`logic_cells`) | `trial-2` |
| Starting utilisation | 46% | 46.1% | `trial-2` |
| Outline | 1.5 to 1 | 196.83 x 131.22 um core | `trial-2` |
| SLVT share | at most 28% of cells | 10.4% | `trial-2` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants` |
| Line coverage | 90% | 99.2% | `signoff --only coverage` |
| Hold at SS and FF | 8 ps uncertainty | +9 and -4 ps at global route | `grt-1` |
| Global-route overflow | none | 0 | `grt-1` |
| Routing, DRC, LVS, IR drop, power | as locked | not yet measured; detailed route stopped after its first iteration | `drt-1` |

## Status

Closed: the specification, the reference model, the whole RTL at full size with LANES at 32, the self-checking bench with
twelve runs, constraints by mode, and the flow through detailed placement, which meets the clock at the slow corner. The 16
scan chains are stitched by placement and shift correctly (`make scan-test`), and the SLVT share is checked
(`make vt-check`).

Open:

- The clock tree and global route stages have run (runs `cts-2` and `grt-1`). Detailed route ran one iteration and left
  34,170 markers, two thirds on M2, before it was stopped (run `drt-1`). The finish stage and the GDS rule have not run, so
  nothing after global route is measured.
- The full `signoff run` in both modes has not been run, so there is no `signoff/pending` list yet, and the RC correlation
  and stage-margin results are not measured.
- The clock tree spreads register latency from 146 to 355 ps, which costs 7,611 hold buffers (run `cts-2`). `scan_en` needs
  a buffer tree, and clock slew misses the kit's 60 ps at a few pins (run `cts-1`).
- RTL freeze, and with it coverage in CI (99.2% of lines today) and the hand-off views.
- LANES at 16 is not built.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. Nothing else is installed.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ibp.toml --only lock,design,bench,mutants` and the four-state reset simulation beside the flow
through detailed placement, then `signoff run --early` on the placed database and the floorplan and scan check
(`scripts/check_floorplan.tcl`). A run from a fresh clone takes about 25 minutes on this machine (run `trial-2` and the dry
run of commit adbe872).

Other targets, with results in `build/ibp/`:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with chain stitching, detailed placement |
| `make cts`, `make route`, `make final`, `make gds` | the clock tree, global and detailed routing, fill and final database, GDS |
| `make scan-test` | the scan shift simulation through every chain |
| `make vt-check` | the SLVT share |
| `make rc-check`, `make margin-check` | the RC correlation and the stage-margin result, after routing |
| `make signoff` | everything to GDS, then `signoff run` and every check of the project's own |
