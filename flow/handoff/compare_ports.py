#!/usr/bin/env python3
"""Compares a level's Liberty port arcs with the port timing of its routed database."""
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token
    if position != len(text):
        raise ValueError(f"unparsed text at offset {position}")


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            if stream[index + 1] == ":":
                # OpenSTA ends the cell's area without a semicolon
                group.attributes[name] = stream[index + 2]
                index += 4 if stream[index + 3] == ";" else 3
            elif stream[index + 1] == "(":
                end = stream.index(")", index)
                args = [item for item in stream[index + 2:end] if item != ","]
                index = end + 1
                if stream[index] == "{":
                    index += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                elif stream[index] == ";":
                    group.attributes[name] = args
                    index += 1
                else:
                    raise ValueError(f"unexpected token {stream[index]!r} after {name}")
            else:
                raise ValueError(f"unexpected token {name!r} in {group.kind}")
        index += 1

    if stream[:2] != ["library", "("]:
        raise ValueError("not a Liberty library")
    end = stream.index(")")
    library = Group("library", stream[2:end])
    index = end + 2
    try:
        group_body(library)
    except IndexError:
        raise ValueError("the library ends before its last group closes") from None
    if index != len(stream):
        raise ValueError(f"text follows the library: {stream[index]!r}")
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def table_value(group, load):
    if "index_1" not in group.attributes:
        return numbers(group.attributes["values"])[0]
    axis = numbers(group.attributes["index_1"])
    values = numbers(group.attributes["values"])
    if not axis[0] <= load <= axis[-1]:
        raise ValueError(f"load {load} lies outside the table's {axis[0]} to {axis[-1]}")
    upper = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    share = (load - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def liberty_arcs(path, cell_name, clock, load):
    with open(path) as handle:
        try:
            library = parse_liberty(handle.read())
        except ValueError as error:
            raise ValueError(f"{path}: {error}") from None
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named {cell_name}")
    arcs = {}
    for pin in pins(cells[0]):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            if kind in CLOCK_TREE and pin.args == [clock]:
                continue
            if kind not in ARCS or timing.attributes.get("related_pin") != clock:
                raise ValueError(f"{path}: pin {pin.args[0]} has an arc this check does not read "
                                 f"({kind} from {timing.attributes.get('related_pin')})")
            names = ("rise_constraint", "fall_constraint") if ARCS[kind] != "clock_to_output" \
                else ("cell_rise", "cell_fall")
            for table in (group for group in timing.groups if group.kind in names):
                edge = "rise" if table.kind.startswith(("rise", "cell_rise")) else "fall"
                arcs[(pin.args[0], ARCS[kind], edge)] = table_value(table, load)
    if not arcs:
        raise ValueError(f"{path} has no port arc")
    return arcs


def database_arcs(path):
    arcs = {"func": {}, "none": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[4] not in arcs:
                raise ValueError(f"{path} line {number} unparsed: {line.strip()!r}")
            port, arc, edge, value, derates = fields
            arcs[derates][(port, arc, edge)] = float(value)
    if not arcs["func"] or not arcs["none"]:
        raise ValueError(f"{path} lacks the port timing with or without derates")
    return arcs


def bus(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "PORT_TIMING"))
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--load", type=float, required=True, help="output load of the mode's SDC, in fF")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--untimed", default="", help="ports with no timing in the mode, comma separated")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PORT,PORT",
                        help="ports reported together; a port in no group is reported by its bus")
    parser.add_argument("--details", help="file for the difference of every arc")
    args = parser.parse_args()

    groups = {}
    for item in args.group:
        name, _, ports = item.partition("=")
        for port in ports.split(","):
            groups[port] = name
    untimed = set(filter(None, args.untimed.split(",")))

    failures = []
    skipped = 0
    rows = {}
    details = ["corner\tport\tarc\tedge\tliberty\tdatabase\tdifference\tdatabase_with_derates"]
    for corner, liberty_path, database_path in args.corner:
        liberty = liberty_arcs(liberty_path, args.cell, args.clock, args.load)
        database = database_arcs(database_path)
        plain, derated = database["none"], database["func"]
        for key in sorted(set(liberty) | set(plain)):
            port, arc, edge = key
            if key not in plain:
                if bus(port) in untimed:
                    skipped += 1
                else:
                    failures.append(f"{corner} {port} {arc} {edge}: in the Liberty only")
                continue
            if key not in liberty:
                failures.append(f"{corner} {port} {arc} {edge}: in the database only")
                continue
            difference = plain[key] - liberty[key]
            details.append(f"{corner}\t{port}\t{arc}\t{edge}\t{liberty[key]:.2f}\t{plain[key]:.2f}\t"
                           f"{difference:.2f}\t{derated.get(key, float('nan')):.2f}")
            if abs(difference) > args.tolerance:
                failures.append(f"{corner} {port} {arc} {edge}: Liberty {liberty[key]:.2f} ps, "
                                f"database {plain[key]:.2f} ps, {difference:+.2f} ps")
            row = (corner, groups.get(bus(port), bus(port)), arc)
            if row not in rows or abs(difference) > abs(rows[row][3]):
                rows[row] = (f"{port} {edge}", liberty[key], plain[key], difference, derated.get(key))

    if args.details:
        with open(args.details, "w") as handle:
            handle.write("\n".join(details) + "\n")

    print(f"{'corner':6} {'port group':16} {'arc':15} {'worst bit':18} {'Liberty':>9} {'database':>9} "
          f"{'diff':>7} {'derated':>9}")
    for (corner, group, arc), (bit, liberty, plain, difference, derated) in rows.items():
        shown = f"{derated:9.2f}" if derated is not None else f"{'-':>9}"
        print(f"{corner:6} {group:16} {arc:15} {bit:18} {liberty:9.2f} {plain:9.2f} {difference:+7.2f} {shown}")
    for failure in failures:
        print(f"FAIL {failure}")
    compared = len(details) - 1
    if skipped:
        print(f"{skipped} Liberty arcs of ports untimed in the mode ({args.untimed}) left out")
    if failures or not compared:
        print(f"PORT TIMING FAILED: {len(failures)} of {compared} arcs, tolerance {args.tolerance} ps")
        return 1
    print(f"PORT TIMING PASSED: {compared} arcs within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"PORT TIMING FAILED: {error}")
        sys.exit(1)
