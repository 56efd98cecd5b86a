#!/usr/bin/env python3
"""Worst IR drop spots"""
# python3 scripts/ir_spots.py IR_DIR [--count N] [--separation UM] [--box X1 Y1 X2 Y2] [--supply V]
#     [--against SPOTS.csv] [--radius UM]

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Worst IR drop spots of each rail")
parser.add_argument("ir_dir")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--separation", type=float, default=10.0)
parser.add_argument("--box", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--against", help="earlier spots: rail, x_um, y_um, drop_mv")
parser.add_argument("--radius", type=float, default=2.0)
arguments = parser.parse_args()
ir_dir = arguments.ir_dir
count = arguments.count
separation = arguments.separation
supply = arguments.supply
virus_scale = 1.25

# Read the earlier spots to compare against
earlier = []
if arguments.against:
    try:
        with open(arguments.against, newline="") as stream:
            for row in csv.DictReader(stream):
                earlier.append((row["rail"], float(row["x_um"]), float(row["y_um"]), float(row["drop_mv"])))
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_spots: FAIL {arguments.against}: {error}")
        sys.exit(1)
    if not earlier:
        print(f"ir_spots: FAIL {arguments.against} lists no spots")
        sys.exit(1)

status = 0
for net, ground in (("VDD", False), ("VSS", True)):
    path = f"{ir_dir}/{net}.voltage.csv"
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        print(f"ir_spots: FAIL {net}: {error}")
        status = 1
        continue
    if not rows or not {"Instance", "X location", "Y location", "Voltage"} <= set(rows[0]):
        print(f"ir_spots: FAIL {path} has no pin voltages")
        status = 1
        continue

    # Rank the cell pins by drop, then keep spots that lie apart
    pins = []
    for row in rows:
        voltage = float(row["Voltage"])
        drop = voltage if ground else supply - voltage
        x = float(row["X location"])
        y = float(row["Y location"])
        if arguments.box:
            x1, y1, x2, y2 = arguments.box
            if not (x1 <= x <= x2 and y1 <= y <= y2):
                continue
        pins.append((drop, x, y, row["Instance"]))
    if not pins:
        print(f"ir_spots: FAIL {net}: no pins in the box {arguments.box}")
        status = 1
        continue
    pins.sort(reverse=True)
    spots = []
    for drop, x, y, instance in pins:
        if all(abs(x - sx) + abs(y - sy) >= separation for _, sx, sy, _ in spots):
            spots.append((drop, x, y, instance))
            if len(spots) == count:
                break

    where = f" in the box {' '.join(f'{v:g}' for v in arguments.box)} um" if arguments.box else ""
    print(f"ir_spots: {net}, {len(pins)} pins{where}, worst {count} spots at least {separation:g} um apart")
    print(f"{'rank':>4} {'x um':>8} {'y um':>8} {'drop mV':>8} {'drop %':>7} {'x1.25 %':>8}  instance")
    for rank, (drop, x, y, instance) in enumerate(spots, 1):
        percent = 100.0 * drop / supply
        print(f"{rank:>4} {x:8.2f} {y:8.2f} {1e3 * drop:8.2f} {percent:7.2f} {virus_scale * percent:8.2f}  {instance}")

    # Compare the worst drop near each earlier spot of this rail
    for rail, ex, ey, limit in earlier:
        if rail != net:
            continue
        near = [p for p in pins if abs(p[1] - ex) <= arguments.radius and abs(p[2] - ey) <= arguments.radius]
        if not near:
            print(f"ir_spots: FAIL {net} no pin within {arguments.radius:g} um of ({ex:g}, {ey:g})")
            status = 1
            continue
        drop, x, y, instance = max(near)
        verdict = "above" if round(1e3 * drop, 2) > limit else "within"
        print(f"ir_spots: {net} at ({ex:g}, {ey:g}) {1e3 * drop:.2f} mV ({instance}), {verdict} the earlier {limit:.2f} mV")
        if verdict == "above":
            status = 1
sys.exit(status)
