#!/usr/bin/env python3
"""Static drop map of one rail from the sign-off command's voltage table
(ir/RAIL.voltage.csv: instance, terminal, layer, x, y in um, voltage in V).

The die is cut into square bins; each bin shows the largest drop of the
cell terminals in it, on a scale from 0 (dark blue) to the largest drop of
the rail (red), and the bins without a terminal stay black. The picture is
written as a binary PPM, which ImageMagick turns into PNG. The script fails
on a missing table, an unparsed row or a table without rows."""

import argparse
import csv
import sys


def colour(fraction):
    # dark blue, blue, cyan, yellow, red
    stops = [(0.0, (0, 0, 96)), (0.25, (0, 64, 255)), (0.5, (0, 224, 224)),
             (0.75, (255, 224, 0)), (1.0, (255, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="RAIL.voltage.csv of the sign-off's ir check")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--out", required=True, help="PPM file")
    args = parser.parse_args()

    columns = int(args.width / args.bin) + 1
    rows = int(args.height / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.voltage) as table:
        reader = csv.reader(table)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header {header} in {args.voltage}")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"drop_map: unparsed row {row} in {args.voltage}")
            drop = args.supply - volts if args.rail == "VDD" else volts
            column = min(columns - 1, max(0, int(x / args.bin)))
            line = min(rows - 1, max(0, int(y / args.bin)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
    if not count:
        sys.exit(f"drop_map: no rows in {args.voltage}")
    largest = max(d for line in worst for d in line if d is not None)
    with open(args.out, "wb") as out:
        out.write(f"P6 {columns} {rows} 255\n".encode())
        for line in reversed(worst):
            for drop in line:
                pixel = (0, 0, 0) if drop is None else colour(max(0.0, drop) / largest if largest > 0 else 0.0)
                out.write(bytes(pixel))
    print(f"drop_map: {args.rail} {count} terminals, largest drop {largest * 1000:.1f} mV "
          f"({100 * largest / args.supply:.2f} % of {args.supply} V), scale 0 to that")


if __name__ == "__main__":
    main()
