#!/usr/bin/env python3
# ============================================================================
# early_model.py : early timing model from the late one
# ============================================================================

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--library-name", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Arrivals at the outputs
# ----------------------------------------------------------------------------
# Each line: port, late rise, late fall, early rise, early fall in ps. An
# output that no path reaches (a constant) has infinite arrivals.
shifts = {}
for line in open(args.arrivals):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 5:
        sys.exit(f"early_model: unparsed arrival line: {line.strip()}")
    name = fields[0]
    late_rise, late_fall, early_rise, early_fall = (float(value) for value in fields[1:])
    values = (late_rise, late_fall, early_rise, early_fall)
    if not any(math.isfinite(value) for value in values):
        continue
    if not all(math.isfinite(value) for value in values):
        sys.exit(f"early_model: {name} has arrivals for some edges only")
    shifts[name] = {"cell_rise": late_rise - early_rise, "cell_fall": late_fall - early_fall}
    if min(shifts[name].values()) < 0:
        sys.exit(f"early_model: {name} arrives earlier late than early")

# ----------------------------------------------------------------------------
# Clock-to-output tables
# ----------------------------------------------------------------------------
text = open(args.lib).read()
text, count = re.subn(r"^library \(\S+\) \{", f"library ({args.library_name}) {{", text, count=1)
if count != 1:
    sys.exit(f"early_model: no library group in {args.lib}")
text = re.sub(r'(\n  comment +: )"[^"]*";',
              r'\1"early companion, read with read_liberty -min";', text, count=1)

pin_group = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)\n    \}$', re.S | re.M)
table = re.compile(r'((cell_rise|cell_fall)\([^)]*\) \{\n(?:\s*index_1\([^)]*\);\n)?\s*)values\("([^"]*)"\)')
moved = []


def early_pin(match):
    name, body = match[1], match[2]
    if "direction : output;" not in body or "timing() {" not in body:
        return match[0]
    types = re.findall(r"timing_type : (\w+);", body)
    if types != ["rising_edge"]:
        sys.exit(f"early_model: {name} has the arcs {types}, one rising_edge arc expected")
    if name not in shifts:
        sys.exit(f"early_model: no arrivals for {name}")
    shift = shifts.pop(name)

    def one(table_match):
        amount = shift[table_match[2]]
        values = ",".join(f"{float(value) - amount:.5f}" for value in table_match[3].split(","))
        return f'{table_match[1]}values("{values}")'

    body, tables = table.subn(one, body)
    if tables != 2:
        sys.exit(f"early_model: {name} has {tables} delay tables, two expected")
    moved.extend(shift.values())
    return f'    pin("{name}") {{\n{body}\n    }}'


text = pin_group.sub(early_pin, text)
if shifts:
    sys.exit(f"early_model: {len(shifts)} outputs with arrivals and no arc, first {sorted(shifts)[0]}")
if not moved:
    sys.exit(f"early_model: no clock-to-output arc in {args.lib}")

open(args.out, "w").write(text)
print(f"early_model: {len(moved) // 2} outputs moved earlier by {min(moved):.1f} to {max(moved):.1f} ps")
