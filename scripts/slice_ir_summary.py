#!/usr/bin/env python3
"""Summary of the slice's IR drop at each position against the top's M7 straps.

Reads the sign-off report that 'make slice-ir-positions' writes for each position
(build/slice_ir/xX/signoff/report.json) and prints one line a position: the origin, its
place in the M7 pitch, the feed points of each net and the drop of each net. It exits
with 1 if a report is missing, holds no IR result, or has a line it cannot read.
"""
import argparse
import json
import os
import re
import sys

M7_PITCH = 10.8
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")
POINTS = re.compile(r"VDD at the (\d+) points of power\.sources; VSS at the (\d+) points of power\.sources")


def read_position(folder, position):
    path = os.path.join(folder, f"x{position}", "signoff", "report.json")
    if not os.path.exists(path):
        raise ValueError(f"{path}: no report")
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if not check or "items" not in check:
        raise ValueError(f"{path}: no IR result")
    drops = {}
    for item in check["items"]:
        net = item["name"].split("/")[-1]
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unread line '{item.get('text', '')}'")
        drops[net] = (item["status"], float(match.group(1)), float(match.group(3)), match.group(4))
    if set(drops) != {"VDD", "VSS"}:
        raise ValueError(f"{path}: nets {sorted(drops)} in place of VDD and VSS")
    points = None
    for note in check.get("notes", []):
        match = POINTS.search(note)
        if match:
            points = (int(match.group(1)), int(match.group(2)))
    if points is None:
        raise ValueError(f"{path}: no feed-point note")
    return drops, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("positions", nargs="+")
    parser.add_argument("--folder", default="build/slice_ir")
    arguments = parser.parse_args()

    status = 0
    rows = []
    for position in arguments.positions:
        try:
            drops, points = read_position(arguments.folder, position)
        except (ValueError, OSError, json.JSONDecodeError) as error:
            print(f"FAIL slice IR at x {position}: {error}")
            status = 1
            continue
        into = round(float(position) % M7_PITCH, 3)
        rows.append((into, position, drops, points))
        if any(drop[0] != "pass" for drop in drops.values()):
            status = 1

    print(f"{'origin x':>9} {'in pitch':>8} {'points':>9} {'VDD drop':>20} {'VSS drop':>20}  worst VDD cell")
    for into, position, drops, points in sorted(rows):
        vdd, vss = drops["VDD"], drops["VSS"]
        print(f"{position:>9} {into:8.3f} {points[0]:4d},{points[1]:4d} "
              f"{vdd[1]:7.3f}% {vdd[2]:5.2f} mV {vdd[0]:4s} {vss[1]:7.3f}% {vss[2]:5.2f} mV {vss[0]:4s}  {vdd[3]}")
    if rows:
        worst = max(rows, key=lambda row: row[2]["VDD"][1])
        print(f"worst VDD drop {worst[2]['VDD'][1]:.3f}% at x {worst[1]}; "
              f"{len(rows)} of {len(arguments.positions)} positions read")
    sys.exit(status)


if __name__ == "__main__":
    main()
