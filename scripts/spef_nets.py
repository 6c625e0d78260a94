#!/usr/bin/env python3
"""Copy a SPEF with only the nets named in a list: the header, name map and ports stay, and of the *D_NET sections
only those of the listed nets.

spef_nets.py SPEF NAMES OUT
"""
import sys


def fail(text):
    sys.exit(f"FAIL spef_nets: {text}")


if len(sys.argv) != 4:
    fail("usage: spef_nets.py SPEF NAMES OUT")
source, names_file, out = sys.argv[1:]
with open(names_file) as handle:
    wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
if not wanted:
    fail(f"{names_file} names no net")
name_map = {}
kept = set()
section = "header"
keep = True
with open(source) as handle, open(out, "w") as output:
    for line in handle:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            if len(fields) < 3:
                fail(f"unreadable line in {source}: {line.strip()}")
            net = name_map.get(fields[1], fields[1]).replace("\\", "")
            keep = net in wanted
            if keep:
                kept.add(net)
        elif section == "map" and len(fields) == 2 and fields[0][:1] == "*" and fields[0][1:].isdigit():
            name_map[fields[0]] = fields[1]
        elif section == "map" and fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
            section = "header"
        if section != "nets" or keep:
            output.write(line)
missing = wanted - kept
if missing:
    fail(f"{len(missing)} listed nets have no *D_NET in {source}, first {sorted(missing)[0]}")
print(f"spef_nets: {len(kept)} nets written to {out}")
