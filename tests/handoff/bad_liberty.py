#!/usr/bin/env python3
# ============================================================================
# bad_liberty.py : timing model with deliberate faults
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--early-lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--early-out", required=True)
args = parser.parse_args()

text = open(args.lib).read()


def pin_group(name):
    match = re.search(r'\n    pin\("' + re.escape(name) + r'"\) \{\n.*?\n    \}\n', text, re.S)
    if not match:
        sys.exit(f"bad_liberty: no pin {name} in the model")
    return match


def shift_values(group, kinds, amount):
    def one(match):
        values = ",".join(f"{float(value) + amount:.5f}" for value in match[2].split(","))
        return f'{match[1]}values("{values}")'
    pattern = r'((?:' + "|".join(kinds) + r')\([^)]*\) \{\n(?:\s*index_1\([^)]*\);\n)?\s*)values\("([^"]*)"\)'
    changed, count = re.subn(pattern, one, group)
    if count == 0:
        sys.exit("bad_liberty: no table to change")
    return changed


def replace(match, group):
    global text
    text = text[:match.start()] + group + text[match.end():]


# md_data[0]: setup 30 ps longer
match = pin_group("md_data[0]")
timings = re.split(r"(?=\n      timing\(\) \{)", match[0])
timings = [shift_values(part, ["rise_constraint", "fall_constraint"], 30.0)
           if "timing_type : setup_rising;" in part else part for part in timings]
replace(match, "".join(timings))

# ex_data[0]: clock-to-output 20 ps longer
match = pin_group("ex_data[0]")
replace(match, shift_values(match[0], ["cell_rise", "cell_fall"], 20.0))


# pt_out_valid: no arc, in both models so that they still pair
def remove_arc(name):
    match = pin_group(name)
    replace(match, re.sub(r"\n      timing\(\) \{.*?\n      \}", "", match[0], flags=re.S))


remove_arc("pt_out_valid")
open(args.out, "w").write(text)

# csr_ack: early clock-to-output 25 ps longer, so that hold at the chip
# reads better than it is
text = open(args.early_lib).read()
remove_arc("pt_out_valid")
match = pin_group("csr_ack")
replace(match, shift_values(match[0], ["cell_rise", "cell_fall"], 25.0))
open(args.early_out, "w").write(text)

print(f"bad_liberty: 3 faults written to {args.out}, 2 to {args.early_out}")
