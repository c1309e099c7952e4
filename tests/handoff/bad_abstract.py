#!/usr/bin/env python3
# ============================================================================
# bad_abstract.py : abstract with deliberate faults
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
faults = 0


def pin_block(name):
    pattern = re.compile(r"  PIN " + re.escape(name) + r"\n.*?  END " + re.escape(name) + r"\n", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"bad_abstract: no pin {name} in {args.lef}")
    return match


# md_data[5] left out
match = pin_block("md_data[5]")
text = text[:match.start()] + text[match.end():]
faults += 1

# csr_addr[2] one track east
match = pin_block("csr_addr[2]")
block = re.sub(r"RECT +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+)",
               lambda m: f"RECT  {float(m[1]) + 0.048:g} {m[2]} {float(m[3]) + 0.048:g} {m[4]}", match[0])
text = text[:match.start()] + block + text[match.end():]
faults += 1

# pt_in_data[7] on M4
match = pin_block("pt_in_data[7]")
text = text[:match.start()] + match[0].replace("LAYER M6 ;", "LAYER M4 ;") + text[match.end():]
faults += 1

# VSS on M8
match = pin_block("VSS")
text = text[:match.start()] + match[0].replace("LAYER M9 ;", "LAYER M8 ;") + text[match.end():]
faults += 1

# no M9 obstruction
obstruction = re.compile(r"(  OBS\n.*?)    LAYER M9 ;\n +RECT [^\n]*\n", re.S)
text, count = obstruction.subn(r"\1", text)
if count != 1:
    sys.exit("bad_abstract: no M9 obstruction to remove")
faults += 1

open(args.out, "w").write(text)
print(f"bad_abstract: {faults} faults written to {args.out}")
