#!/usr/bin/env python3
# global-route estimate against extracted delay on the same 500 worst setup endpoints at the slow corner
import os
import statistics
import sys

LIMIT_PCT = 5.0
COUNT = 500


def read_arrivals(path):
    arrivals = {}
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL rc_correlation: {path}:{number} is not 'endpoint arrival required slack': {line}")
            try:
                arrivals[fields[0]] = float(fields[1])
                slacks[fields[0]] = float(fields[3])
            except ValueError:
                sys.exit(f"FAIL rc_correlation: {path}:{number} has no number for the arrival or slack: {line}")
    return arrivals, slacks


build = sys.argv[1] if len(sys.argv) > 1 else os.path.join("build", "ibp")
estimate_file = os.path.join(build, "5_1_worst_endpoints.txt")
extracted_file = os.path.join(build, "5_2_worst_endpoints.txt")
for path in (estimate_file, extracted_file):
    if not os.path.exists(path):
        sys.exit(f"FAIL rc_correlation: {path} is missing")

estimate, estimate_slack = read_arrivals(estimate_file)
extracted, _ = read_arrivals(extracted_file)
if len(estimate) < COUNT:
    sys.exit(f"FAIL rc_correlation: {len(estimate)} endpoints after global route, expected {COUNT}")

# the list holds the worst paths of every path group, so the 500 worst of them all are taken by slack
worst = sorted(estimate, key=lambda endpoint: estimate_slack[endpoint])[:COUNT]
estimate = {endpoint: estimate[endpoint] for endpoint in worst}
missing = sorted(set(estimate) - set(extracted))
if missing:
    sys.exit(f"FAIL rc_correlation: {len(missing)} endpoints have no extracted delay, first {missing[0]}")

# the arrival is the path's delay from the launching clock edge, clock network included
errors = []
for endpoint, estimated in estimate.items():
    actual = extracted[endpoint]
    if actual <= 0:
        sys.exit(f"FAIL rc_correlation: extracted arrival {actual} ps at {endpoint}")
    errors.append((100.0 * abs(estimated - actual) / actual, endpoint, estimated, actual))
errors.sort(reverse=True)
worst_pct, worst_endpoint, worst_estimate, worst_actual = errors[0]
over = sum(1 for error in errors if error[0] > LIMIT_PCT)
median = statistics.median(error[0] for error in errors)
verdict = "PASS" if over == 0 else "FAIL"
print(f"{verdict} rc_correlation: {COUNT} endpoints, median error {median:.2f}%, worst {worst_pct:.2f}% "
      f"({worst_endpoint}: {worst_estimate:.1f} ps estimated, {worst_actual:.1f} ps extracted), "
      f"{over} over {LIMIT_PCT:.0f}%")
sys.exit(0 if over == 0 else 1)
