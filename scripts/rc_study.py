#!/usr/bin/env python3
"""Layer-RC variants for the global-route estimate, and how each correlates with the extracted delay.

  rc_study.py variants RC_TCL SETRC_TCL CLOCK_RC_SPLIT OUT_DIR
      writes, from the technology set-up's rc.tcl, the kit's setRC.tcl and the clock record (clock_rc_split.rpt):
        kit           the kit's setRC.tcl resistance and capacitance on M1 to M7 (release 1.0 and freeze-6)
        rules         the technology set-up's own file: the extraction rules' resistance, the kit's capacitance
        signal_fit    rules, with the capacitance per um fitted on the other signal nets' detailed route (the record's
                      least-squares fit), on the layers where the fit has a figure
        clock.rc      for the clock nets alone: rules, with every layer's capacitance scaled by the record's ratio of
                      extracted to estimated clock wire capacitance
  rc_study.py compare EXTRACTED_ENDPOINTS VARIANT_DIR...
      compares each variant's estimate (rc_estimate.tcl) with the route's extracted list on the 500 endpoints that the
      check takes, the stage's worst by its own slack, and prints one line a variant; an endpoint listed twice keeps
      its worst path, where the check keeps its last line.

The study shows how far each estimate departs; it is no sign-off, and the RC correlation check stays the measure.
"""
import os
import re
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LIMIT_PCT = 5.0
COUNT = 500


def fail(text):
    sys.exit(f"FAIL rc_study: {text}")


def read_layer_rc(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                table[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        fail(f"{path} gives no RC for {', '.join(missing)}")
    return table


def rewrite(rc_text, values):
    lines = []
    for line in rc_text.splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) ", line)
        if match and match.group(1) in values:
            r, c = values[match.group(1)]
            line = f"set_layer_rc -layer {match.group(1)} -resistance {r:.6g} -capacitance {c:.6g}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def read_split(path):
    with open(path) as handle:
        text = handle.read()
    total = re.search(r"^clock nets: \d+, wire capacitance estimated (\S+) fF, extracted (\S+) fF", text, re.M)
    if not total:
        fail(f"{path} has no clock wire capacitance line")
    signal = re.search(r"^signal nets: \d+;.*?\n((?:  M\d \S+ against \S+ \(\S+\)\n)+)", text, re.M)
    if not signal:
        fail(f"{path} has no fit for the signal nets")
    fit = {}
    for line in signal.group(1).splitlines():
        layer, value = line.split()[:2]
        fit[layer] = float(value)
    return float(total.group(2)) / float(total.group(1)), fit


def variants(rc_path, setrc_path, split_path, out):
    with open(rc_path) as handle:
        rc_text = handle.read()
    rules = read_layer_rc(rc_path)
    kit = read_layer_rc(setrc_path)
    clock_ratio, fit = read_split(split_path)
    kit_values = {layer: (kit[layer][0], rules[layer][1]) for layer in LAYERS}
    fit_values = {layer: (rules[layer][0], fit.get(layer, rules[layer][1])) for layer in LAYERS}
    clock_values = {layer: (rules[layer][0], rules[layer][1] * clock_ratio) for layer in LAYERS}
    written = {"kit": rewrite(rc_text, kit_values), "rules": rc_text, "signal_fit": rewrite(rc_text, fit_values),
               "clock.rc": rewrite(rc_text, clock_values)}
    os.makedirs(out, exist_ok=True)
    for name, text in written.items():
        path = os.path.join(out, name if name.endswith(".rc") else name + ".rc")
        with open(path, "w") as handle:
            handle.write(text)
    print(f"rc_study: variants in {out}; clock wire capacitance extracted/estimated {clock_ratio:.3f}; "
          f"signal fit on {', '.join(sorted(fit))}")


def read_endpoints(path, fields):
    """endpoint -> (arrival, slack by which the 500 are picked); an endpoint listed twice keeps its lower slack"""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != fields:
                fail(f"{path}:{number} has {len(parts)} fields, expected {fields}")
            try:
                arrival, slack = float(parts[1]), float(parts[fields - 1])
            except ValueError:
                fail(f"{path}:{number} has no number for the arrival or slack")
            if parts[0] not in table or slack < table[parts[0]][1]:
                table[parts[0]] = (arrival, slack)
    if not table:
        fail(f"{path} holds no endpoint")
    return table


def compare(extracted_path, directories):
    extracted = read_endpoints(extracted_path, 4)
    for directory in directories:
        # each line: endpoint, arrival, required and slack under the variant, and the stage's own slack
        estimate = read_endpoints(os.path.join(directory, "5_1_worst_endpoints.txt"), 5)
        worst = sorted(estimate, key=lambda endpoint: estimate[endpoint][1])[:COUNT]
        if len(worst) < COUNT:
            fail(f"{directory}: {len(worst)} endpoints, expected {COUNT}")
        missing = [endpoint for endpoint in worst if endpoint not in extracted]
        if missing:
            fail(f"{directory}: {len(missing)} endpoints have no extracted delay, first {missing[0]}")
        errors = sorted((100.0 * (estimate[e][0] - extracted[e][0]) / extracted[e][0], e) for e in worst)
        over = sum(1 for error, _ in errors if abs(error) > LIMIT_PCT)
        print(f"{os.path.basename(directory.rstrip('/')):16s} signed median {statistics.median(e for e, _ in errors):+.2f}%  "
              f"lowest {errors[0][0]:+.2f}% ({errors[0][1]})  highest {errors[-1][0]:+.2f}% ({errors[-1][1]})  "
              f"over {LIMIT_PCT:.0f}%: {over}")


if len(sys.argv) >= 2 and sys.argv[1] == "variants" and len(sys.argv) == 6:
    variants(*sys.argv[2:])
elif len(sys.argv) >= 4 and sys.argv[1] == "compare":
    compare(sys.argv[2], sys.argv[3:])
else:
    fail(__doc__.strip().splitlines()[0])
