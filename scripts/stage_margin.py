#!/usr/bin/env python3
# extracted slow-corner WNS after route against the post-tree WNS less the tree's setup margin
import os
import re
import sys

BETTER_LIMIT_PS = 40.0

build = sys.argv[1] if len(sys.argv) > 1 else os.path.join("build", "ibp")
summary = os.path.join(build, "summary.txt")
settings = os.path.join("flow", "settings.tcl")
for path in (summary, settings):
    if not os.path.exists(path):
        sys.exit(f"FAIL stage_margin: {path} is missing")

margin = None
with open(settings) as handle:
    for line in handle:
        found = re.match(r"set cts\(setup_margin\)\s+([-\d.]+)", line)
        if found:
            margin = float(found.group(1))
if margin is None:
    sys.exit("FAIL stage_margin: no cts(setup_margin) in flow/settings.tcl")

wns = {}
with open(summary) as handle:
    for line in handle:
        found = re.match(r"summary (cts|detail_route): (?:extracted )?setup WNS ([-\d.]+)", line)
        if found:
            wns[found.group(1)] = float(found.group(2))
for stage in ("cts", "detail_route"):
    if stage not in wns:
        sys.exit(f"FAIL stage_margin: no setup WNS for {stage} in {summary}")

floor = wns["cts"] - margin
route = wns["detail_route"]
ok = floor <= route <= floor + BETTER_LIMIT_PS
verdict = "PASS" if ok else "FAIL"
print(f"{verdict} stage_margin: extracted WNS after route {route:.1f} ps, post-tree WNS {wns['cts']:.1f} ps less its "
      f"{margin:.0f} ps margin is {floor:.1f} ps, allowed {floor:.1f} to {floor + BETTER_LIMIT_PS:.1f} ps")
sys.exit(0 if ok else 1)
