#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/: the verdict, the items of the
timing, electrical, clock, drop, power, routing and physical checks from the
sign-off command's report.json, and the summary lines of the own checks.

Reads what the run left and writes one text file; it fails when the report
or the own checks' log is missing or holds none of the expected sections."""

import argparse
import json
import re
import sys

CHECKS = ("slack", "electrical", "clocks", "ir", "power", "routing", "drc", "lvs",
          "equiv", "gatesim")
OWN = re.compile(r"^(?:(PASS|FAIL)  (clock_slew_\S+|transition_\S+|clock_layers|slvt_share|"
                 r"derates_\S+|die_\S+|core_aspect|abstract|liberty_\S+|chain +[0-9]+ +length)\b"
                 r"|(FOUR STATE) (PASS|FAIL)$)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--own-log", required=True, help="own_checks.log of make signoff")
    parser.add_argument("--run", required=True, help="run name and commit, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    lines = [f"Excerpt of the sign-off of run {args.run}, written by flow/scripts/signoff_excerpt.py",
             f"from the sign-off command's report.json and the own checks' log.",
             f"Verdict: {report['verdict']}", ""]
    for name in CHECKS:
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"signoff_excerpt: no {name} check in {args.report}")
        lines.append(f"[{name}] {check['status']}")
        for item in check.get("items", []):
            text = item.get("text", "")
            if "[open:" in text:
                text = text[:text.index("[open:")].rstrip() + " [pending row]"
            lines.append(f"  {item['status']:5} {item['name']}: {text[:230]}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note[:200]}")
    lines += ["", "[own checks] (their runs on faulty inputs are left out)"]
    # make signoff runs the own checks before their runs on faulty inputs,
    # so the first summary line of each check is the one of the tile.
    own = []
    seen = set()
    for line in open(args.own_log):
        match = OWN.match(line)
        if match:
            key = " ".join((match.group(2) or match.group(3)).split())
            if key not in seen:
                seen.add(key)
                own.append(line.rstrip()[:200])
    if not any(line.startswith(("PASS  slvt_share", "FAIL  slvt_share")) for line in own):
        sys.exit(f"signoff_excerpt: no own check summary in {args.own_log}")
    lines += ["  " + line for line in own]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
