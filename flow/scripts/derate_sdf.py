#!/usr/bin/env python3
# ============================================================================
# derate_sdf.py : grade derates folded into SDF delays
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdf", required=True)
parser.add_argument("--derates", required=True)
parser.add_argument("--clock-tree", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Factors and clock tree
# ----------------------------------------------------------------------------
# Each line: type side path factor lib_cell ("*" for the design). A lib
# cell's factor replaces the design's for that cell's delays.
factors = {}
for line in open(args.derates):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 5:
        sys.exit(f"derate_sdf: unparsed derate line: {line.strip()}")
    kind, side, path, value, lib_cell = fields
    factors[(kind, side, path, lib_cell)] = float(value)

for kind in ("cell_delay", "net_delay"):
    for side in ("early", "late"):
        for path in ("clock", "data"):
            if (kind, side, path, "*") not in factors:
                sys.exit(f"derate_sdf: no {side} {kind} derate for {path} paths")

clock_cells = set()
clock_drivers = set()
for line in open(args.clock_tree):
    fields = line.split(maxsplit=1)
    if len(fields) != 2 or fields[0] not in ("cell", "driver"):
        sys.exit(f"derate_sdf: unparsed clock tree line: {line.strip()}")
    name = plain(fields[1].strip().strip("{}"))
    (clock_cells if fields[0] == "cell" else clock_drivers).add(name)


def factor(kind, side, path, lib_cell):
    return factors.get((kind, side, path, lib_cell), factors[(kind, side, path, "*")])


# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
triple = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
arc = re.compile(r"\((IOPATH|INTERCONNECT)\s+(\S+)\s+(\S+)")


def scale(text, early, late):
    def one(match):
        low, typical, high = match.groups()
        low = f"{float(low) * early:.4f}" if low else low
        high = f"{float(high) * late:.4f}" if high else high
        return f"({low}:{typical}:{high})"
    return triple.sub(one, text)


# Timing checks are left out, so that each check is taken from Liberty at
# the slews of the session, as with the derates. The values that the SDF
# writer gives for them can differ by a few ps.
cell_type = None
instance = None
seen_cells = set()
seen_drivers = set()
arcs = {"IOPATH": 0, "INTERCONNECT": 0}
checks = 0
check_depth = 0
with open(args.sdf) as source, open(args.out, "w") as target:
    for line in source:
        stripped = line.strip()
        if check_depth:
            check_depth += line.count("(") - line.count(")")
            continue
        if stripped == "(TIMINGCHECK":
            check_depth = 1
            checks += 1
            continue
        if stripped.startswith("(CELLTYPE"):
            cell_type = stripped.split('"')[1]
        elif stripped.startswith("(INSTANCE"):
            instance = plain(stripped[len("(INSTANCE"):].rstrip(")").strip())
        match = arc.search(line)
        if match:
            kind, start, _ = match.groups()
            if kind == "IOPATH":
                path = "clock" if instance in clock_cells else "data"
                if path == "clock":
                    seen_cells.add(instance)
                early = factor("cell_delay", "early", path, cell_type)
                late = factor("cell_delay", "late", path, cell_type)
            else:
                path = "clock" if plain(start) in clock_drivers else "data"
                if path == "clock":
                    seen_drivers.add(plain(start))
                early = factor("net_delay", "early", path, "*")
                late = factor("net_delay", "late", path, "*")
            arcs[kind] += 1
            line = line[:match.end()] + scale(line[match.end():], early, late)
        target.write(line)

# Every tree cell and tree net must have been found under its SDF name.
missing_cells = clock_cells - seen_cells
missing_drivers = {d for d in clock_drivers - seen_drivers if "/" in d}
if missing_cells or missing_drivers:
    first = sorted(missing_cells | missing_drivers)[0]
    sys.exit(f"derate_sdf: {len(missing_cells)} clock cells and {len(missing_drivers)} "
             f"clock nets not found in the SDF, first {first}")
if not arcs["IOPATH"] or not arcs["INTERCONNECT"]:
    sys.exit("derate_sdf: no delays in the SDF")
print(f"derate_sdf: {arcs['IOPATH']} cell arcs and {arcs['INTERCONNECT']} net arcs scaled, "
      f"{len(seen_cells)} clock cells, {checks} timing check groups left to Liberty")
