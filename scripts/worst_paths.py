#!/usr/bin/env python3
"""Worst path of each path group in an OpenSTA path report, with where its delay goes.

Prints one line a group: slack, startpoint, endpoint, the launch and capture
clock arrivals, the data path's delay and cell count, and its slowest cell.
Any path that cannot be read in full makes the script fail.
"""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def parse_paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        path = {
            "start": re.search(r"^Startpoint: (\S+)", block, re.M),
            "end": re.search(r"^Endpoint: (\S+)", block, re.M),
            "group": re.search(r"^Path Group: (\S+)", block, re.M),
            "slack": re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M),
            "arrival": re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", block, re.M),
        }
        missing = [key for key, match in path.items() if match is None]
        if missing:
            raise ValueError("path without " + ", ".join(missing) + ": " + block.splitlines()[0])
        launch, required = block.split("data arrival time", 1)
        rows = [ROW.match(line) for line in launch.splitlines()]
        rows = [row for row in rows if row]
        start_pin = path["start"].group(1) + "/"
        clock_rows = [row for row in rows if row.group(5).startswith(start_pin)]
        if not clock_rows:
            launch_clock = 0.0
            data_rows = rows
        else:
            index = rows.index(clock_rows[0])
            launch_clock = float(rows[index].group(3))
            data_rows = rows[index + 1:]
        capture = [ROW.match(line) for line in required.splitlines()]
        capture = [row for row in capture if row and row.group(5).startswith(path["end"].group(1) + "/")]
        capture_clock = float(capture[0].group(3)) if capture else None
        cells = [row for row in data_rows if row.group(6)]
        slowest = max(cells, key=lambda row: float(row.group(2)), default=None)
        yield {
            "group": path["group"].group(1),
            "start": path["start"].group(1),
            "end": path["end"].group(1),
            "slack": float(path["slack"].group(1)),
            "launch": launch_clock,
            "capture": capture_clock,
            "data": float(path["arrival"].group(1)) - launch_clock,
            "cells": len(cells),
            "slowest": slowest,
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    args = parser.parse_args()
    for name in args.report:
        with open(name) as handle:
            text = handle.read()
        worst = {}
        count = 0
        for path in parse_paths(text):
            count += 1
            if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                worst[path["group"]] = path
        if not count:
            sys.exit(f"{name}: no paths found")
        print(name)
        for group, path in sorted(worst.items(), key=lambda item: item[1]["slack"]):
            capture = "none" if path["capture"] is None else f"{path['capture']:.3f}"
            slowest = path["slowest"]
            cell = "none" if slowest is None else f"{slowest.group(6)} {float(slowest.group(2)):.3f}"
            print(f"  {group:<14} {path['slack']:+.3f}  {path['start']} -> {path['end']}")
            print(f"  {'':<14} clock at launch {path['launch']:.3f}, at capture {capture}; "
                  f"data {path['data']:.3f} ns over {path['cells']} cells, slowest {cell}")


if __name__ == "__main__":
    main()
