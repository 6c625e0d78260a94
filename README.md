# ibp: fetch-block instruction-boundary predictor

`ibp` predicts which bytes of each 32-byte x86-64 fetch block start instructions, and steers up to four instructions a cycle
to decode. It sits between the branch predictor and decode in each core's front end, runs at 800 MHz on ASAP7 and holds
twelve 128x64 two-port SRAM macros. A length-decode verifier checks every block behind the prediction, and a used prediction
that it contradicts redirects fetch. The block also carries the L2 fill bus through two register stages. The design is
specified in `doc/spec.rst` and its ports in `doc/interface.rst`.

Layout picture: not yet drawn (the first placed database comes with the trial netlist).

## Targets and results

Figures come from commit `(see below)` unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, trained stream, decode ready | `rate_pct` 100 | 100 | bench `test=workload` |
| Core clock | 1.25 ns at SS, 0.63 V, 100 C | not yet placed | |
| APB clock | 10 ns | not yet placed | |
| First slots after acceptance | 6 cycles (4 with a used prediction) | bench assertion | every bench run |
| Redirect after acceptance | 8 cycles | 5, bench assertion | `test=mismatch` |
| Synthesised cells | 100,000 (about 50,000 planned) | not yet synthesised | |
| Starting utilisation | 46% | not yet placed | |
| SLVT share | at most 28% of cells | not yet placed | |
| Static IR drop | 3% per rail | not yet routed | |

## Status

Open:

- Physical implementation beyond placement (clock tree, routing, GDS) and every sign-off check after `bench`.
- The items listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. Nothing else is installed.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ibp.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run
--early` on the placed database, and the floorplan and scan check. `make place` builds through detailed placement.
