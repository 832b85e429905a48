#!/usr/bin/env python3
"""Worst static drop of each supply net from the drop estimate's logs and maps, against a limit."""

import argparse
import csv
import os
import re
import sys

LAYERS = ("M9", "M8", "M7", "M6", "M5", "M4", "M2", "M1")


def read_map(path):
    bins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            value = row.get("value (mV)", "")
            if value not in ("", "nan"):
                bins[(float(row["x0"]), float(row["y0"]))] = float(value)
    return bins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    args = parser.parse_args()

    failed = []
    lines = []
    for net in args.nets:
        log = os.path.join(args.out, f"{net}.log")
        text = open(log).read() if os.path.exists(log) else ""
        worst = re.search(r"Worstcase IR drop:\s*([-\d.eE+]+)\s*V", text)
        power = re.search(r"^POWER ([\d.]+) W on (\d+) instances, (\d+) without a figure of their own", text, re.M)
        if not worst or not power:
            failed.append(f"{net}: no drop figure in {log}")
            continue
        drop_mv = float(worst.group(1)) * 1000.0
        percent = 100.0 * drop_mv / 1000.0 / args.supply
        verdict = "pass" if percent <= args.limit else "FAIL"
        lines.append(f"{verdict} {net}: worst {drop_mv:.1f} mV ({percent:.2f}%) against {args.limit}%, "
                     f"{float(power.group(1)) * 1000:.1f} mW on {power.group(2)} instances, "
                     f"{power.group(3)} at their cell's mean")
        if verdict == "FAIL":
            failed.append(f"{net}: {percent:.2f}%")

        # Layer by layer at the worst bins of the rails
        maps = {}
        for layer in LAYERS:
            path = os.path.join(args.out, f"{net}.{layer}.csv")
            if os.path.exists(path):
                maps[layer] = read_map(path)
        if "M1" not in maps:
            lines.append(f"  no drop maps for {net}")
            continue
        peaks = []
        for layer in LAYERS:
            if layer in maps and maps[layer]:
                (x, y), value = max(maps[layer].items(), key=lambda item: item[1])
                peaks.append(f"{layer} {value:.1f} at ({x:.0f},{y:.0f})")
        lines.append("  worst bin of each layer (mV): " + ", ".join(peaks))
        worst_bins = sorted(maps["M1"].items(), key=lambda item: -item[1])[:5]
        header = "  bin (um)       " + " ".join(f"{layer:>6}" for layer in LAYERS if layer in maps)
        lines.append(header)
        for (x, y), _ in worst_bins:
            values = []
            for layer in LAYERS:
                if layer in maps:
                    value = maps[layer].get((x, y))
                    values.append(f"{value:6.1f}" if value is not None else "     -")
            lines.append(f"  ({x:5.0f},{y:5.0f})  " + " ".join(values))

    report = "\n".join(lines)
    print(report)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(report + "\n")
    if failed:
        print("DROP ESTIMATE FAILED: " + "; ".join(failed))
        return 1
    print("DROP ESTIMATE PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
