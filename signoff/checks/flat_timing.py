#!/usr/bin/env python3
"""Flat timing and clock-tree check of the top with its tiles read from their own netlists.

Each corner and mode runs flat_timing.tcl in its own sta session, since several corners in one session mix
their clock latencies. We then judge the sessions: any warning or error while reading, negative slack or an
unconstrained endpoint fails the timing, and arrivals outside the limits below fail the clock tree.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Every register within 47 ps (5% of the period) of its own level's mean, as sign-off holds the port registers
REGISTER_WINDOW_PS = 47.0

# The tile's registers run about 37 ps ahead of the top's, and the offset may move by the same window
TILE_LEAD_PS = 37.0

# Each memory is clocked 75 ps early. It may not be late, nor earlier than that lead plus the window.
MEMORY_LEAD_PS = 75.0

TILE_COUNT = 8
MEMORY_COUNT = 33


def session(args, corner, mode):
    out = Path(args.out) / f"{corner}_{mode}"
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("result.txt", "sta.log"):
        (out / stale).unlink(missing_ok=True)
    libraries = args.liberty[corner] + args.memory_liberty
    env = dict(os.environ,
               LIBERTY_FILES=" ".join(libraries),
               TILE_NETLIST=args.tile_netlist or f"{args.tile}/fdtd_tile.v",
               TILE_SPEF=args.tile_spef or f"{args.tile}/fdtd_tile.spef",
               TOP_NETLIST=args.top_netlist or f"{args.top}/fdtd_top.v",
               TOP_SPEF=args.top_spef or f"{args.top}/fdtd_top.spef",
               SDC=args.sdc.replace("MODE", mode) if args.sdc else f"{args.top}/fdtd_top_{mode}.sdc",
               TOP="fdtd_top",
               TILE_PATTERN="u_tile_*",
               RAM_CELLS=" ".join(args.ram_cells),
               OUT=str(out))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "flat_timing.tcl")]
    with open(out / "sta.log", "w") as log:
        log.write(" ".join(f"{key}='{env[key]}'" for key in
                           ("TILE_NETLIST", "TILE_SPEF", "TOP_NETLIST", "TOP_SPEF", "SDC")) + "\n")
        log.flush()
        code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    return corner, mode, out, code


def read_result(out):
    figures = {"clock": {}, "unclocked": []}
    path = out / "result.txt"
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "clock":
            if words[2] == "0":
                figures["clock"][words[1]] = None
            else:
                count, low, mean, high = int(words[2]), *map(float, words[3:6])
                figures["clock"][words[1]] = {"count": count, "min": low, "mean": mean, "max": high}
        elif words[0] == "unclocked":
            figures["unclocked"].append(words[1])
        else:
            figures[words[0]] = float(words[1])
    return figures


# Warnings and errors in the log, with SPEF nets that were not found kept apart
def read_log(out):
    lines = (out / "sta.log").read_text(errors="replace").splitlines()
    problems, missing_nets = [], []
    for line in lines:
        if not re.match(r"(Warning|Error)\b|\[(WARNING|ERROR)", line):
            continue
        if re.search(r"(net|pin|instance) .* not found", line, re.IGNORECASE) and "spef" in line.lower():
            missing_nets.append(line)
        else:
            problems.append(line)
    done = any(line.startswith("SESSION DONE") for line in lines)
    return problems, missing_nets, done


def judge_timing(name, out, code, args):
    failures = []
    problems, missing_nets, done = read_log(out)
    figures = read_result(out)
    if code != 0 or not done or figures is None:
        failures.append(f"session did not finish (exit {code}), see {out / 'sta.log'}")
    for line in problems[:5]:
        failures.append(f"read: {line.strip()}")
    if len(problems) > 5:
        failures.append(f"read: {len(problems) - 5} more warnings or errors in {out / 'sta.log'}")
    # Netlist and SPEF are written from the same database, so every name must match.
    if missing_nets:
        failures.append(f"{len(missing_nets)} SPEF names not found in the netlist, first: {missing_nets[0].strip()}")
    if figures is not None and done:
        if figures["unconstrained"] > 0:
            failures.append(f"{int(figures['unconstrained'])} unconstrained endpoints, see {out / 'unconstrained.txt'}")
        if figures["unannotated"] > 0:
            failures.append(f"{int(figures['unannotated'])} nets without parasitics, see {out / 'annotation.txt'}")
        for side in ("setup", "hold"):
            if figures[f"{side}_wns_ps"] < 0:
                failures.append(f"{side} slack {figures[side + '_wns_ps']:.1f} ps, TNS {figures[side + '_tns_ps']:.1f} ps")
        print(f"{name:10s} setup {figures['setup_wns_ps']:8.1f} ps  hold {figures['hold_wns_ps']:8.1f} ps  "
              f"unconstrained {int(figures['unconstrained'])}  unannotated {int(figures['unannotated'])}  "
              f"SPEF names not found {len(missing_nets)}  outputs driving nothing {int(figures['floating'])}")
    return failures


def judge_clock(name, out, args):
    figures = read_result(out)
    if figures is None:
        return [f"no clock figures, see {out / 'sta.log'}"]
    failures = []
    groups = figures["clock"]
    top = groups.get("top")
    tiles = sorted((group for group in groups if group.startswith("u_tile_")), key=lambda group: int(group[7:]))
    if top is None:
        return ["no clock reaches the top's registers"]
    if len(tiles) != TILE_COUNT:
        failures.append(f"{len(tiles)} tiles found, not {TILE_COUNT}")
    if figures.get("memory_macros") != MEMORY_COUNT:
        failures.append(f"{int(figures.get('memory_macros', 0))} memories clocked, not {MEMORY_COUNT}")
    for pin in figures["unclocked"]:
        failures.append(f"no clock at {pin}")

    rows = []
    for group in ["top", *tiles, "memories"]:
        figure = groups[group]
        if figure is None:
            failures.append(f"no clock reaches the registers of {group}")
            continue
        offset = figure["mean"] - top["mean"]
        rows.append(f"  {group:9s} {figure['count']:6d} {figure['min']:8.1f} {figure['mean']:8.1f} {figure['max']:8.1f} "
                    f"{figure['max'] - figure['min']:8.1f} {offset:8.1f}")
        if group == "memories":
            low, high = top["mean"] - MEMORY_LEAD_PS - REGISTER_WINDOW_PS, top["mean"]
            if figure["min"] < low or figure["max"] > high:
                failures.append(f"memory clock pins {figure['min']:.1f} to {figure['max']:.1f} ps, "
                                f"outside {low:.1f} to {high:.1f} ps")
            continue
        for side, value in (("earliest", figure["min"]), ("latest", figure["max"])):
            if abs(value - figure["mean"]) > REGISTER_WINDOW_PS:
                failures.append(f"{group} {side} register {value - figure['mean']:+.1f} ps from its mean, "
                                f"over {REGISTER_WINDOW_PS:.1f} ps")
        if group != "top" and abs(offset + TILE_LEAD_PS) > REGISTER_WINDOW_PS:
            failures.append(f"{group} registers {offset:+.1f} ps from the top's, outside "
                            f"{-TILE_LEAD_PS - REGISTER_WINDOW_PS:.1f} to {-TILE_LEAD_PS + REGISTER_WINDOW_PS:.1f} ps")

    table = [f"{name}: clock arrival in ps",
             f"  {'sinks':9s} {'count':>6s} {'min':>8s} {'mean':>8s} {'max':>8s} {'spread':>8s} {'offset':>8s}", *rows]
    print("\n".join(table))
    (out / "clock_tree.txt").write_text("\n".join(table) + "\n")
    return failures


def liberty_option(text):
    corner, _, path = text.partition(":")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", default="build/fdtd_tile/handoff", help="the tile's hand-off folder")
    parser.add_argument("--top", default="build/fdtd_top/handoff", help="the top's hand-off folder")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="'none' leaves the top's nets without parasitics, for trials only")
    parser.add_argument("--sdc", help="SDC file, with MODE standing for the mode's name")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--liberty", action="append", type=liberty_option, default=[], metavar="CORNER:FILE")
    parser.add_argument("--memory-liberty", action="append", default=[], metavar="FILE")
    parser.add_argument("--ram-cells", nargs="+", default=["fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--check", choices=["timing", "clock", "both"], default="both")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    libraries = {}
    for corner, path in args.liberty:
        libraries.setdefault(corner, []).append(path)
    args.liberty = libraries
    for corner in args.corners:
        if not libraries.get(corner):
            parser.error(f"no --liberty {corner}:FILE given")
    modes = args.modes if args.check != "clock" else ["func"]
    inputs = [args.tile_netlist or f"{args.tile}/fdtd_tile.v", args.top_netlist or f"{args.top}/fdtd_top.v",
              args.tile_spef or f"{args.tile}/fdtd_tile.spef"]
    if args.top_spef != "none":
        inputs.append(args.top_spef or f"{args.top}/fdtd_top.spef")
    inputs += [args.sdc.replace("MODE", mode) if args.sdc else f"{args.top}/fdtd_top_{mode}.sdc" for mode in modes]
    missing = [path for path in inputs + sum(libraries.values(), []) + args.memory_liberty if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path}")
        return 1

    jobs = [(corner, mode) for corner in args.corners for mode in modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda job: session(args, *job), jobs))

    failed = False
    for corner, mode, out, code in runs:
        name = f"{corner} {mode}"
        failures = []
        if args.check in ("timing", "both"):
            failures += judge_timing(name, out, code, args)
        if args.check == "clock":
            problems, _, done = read_log(out)
            failures += [f"read: {line.strip()}" for line in problems[:5]]
            if code != 0 or not done:
                failures.append(f"session did not finish (exit {code}), see {out / 'sta.log'}")
        if args.check in ("clock", "both") and mode == "func":
            failures += judge_clock(name, out, args)
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        failed |= bool(failures)
    if args.top_spef == "none":
        print("NOTE the top's nets were read without parasitics")
    print("FLAT FAIL" if failed else "FLAT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
