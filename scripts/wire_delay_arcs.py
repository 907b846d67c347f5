#!/usr/bin/env python3
"""Split the worst paths' delay difference between extraction and estimate into wire and cell arcs.

Reads the path reports of flow/probe_wire_delay.tcl: the extraction's and one
or more global-route estimates', each holding one worst setup path for each
of the same endpoints, with input pins, slews and loads. For each estimate it
prints:

- the endpoints' slack in both views: the mean and spread of the extraction
  less the estimate, over all endpoints and over the worst by extraction;
- for paths that pass the same pins in both views, the difference summed over
  wire arcs (a driver's output to a load's input) and over cell arcs;
- the wire arcs' difference by the estimate's wire delay, and the largest.

A report that is missing, holds no path, holds a path without its slack, or a
pin line that does not parse makes the script fail.
"""
import argparse
import re
import statistics
import sys

PIN_LINE = re.compile(r"^\s*([-\d.\s]+?)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"wire_delay_arcs: {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(path):
    """Endpoint -> (startpoint, slack, [pin dicts]) for each path of a report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths = {}
    start = end = None
    pins = []
    in_data = False
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if end is not None:
                fail(f"{path} line {number}: the path to {end} has no slack")
            start, pins, in_data = line.split()[1], [], True
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        if "data arrival time" in line:
            in_data = False
            continue
        match = SLACK_LINE.match(line)
        if match:
            if end is None:
                fail(f"{path} line {number}: a slack without a path")
            paths[end] = (start, float(match.group(1)), pins)
            end = None
            continue
        if not in_data or end is None:
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        try:
            numbers = [float(value) for value in match.group(1).split()]
        except ValueError:
            fail(f"{path} line {number} does not parse: {line!r}")
        if len(numbers) == 3:
            slew, delay, _ = numbers
            kind, fanout, load = "input", None, None
        elif len(numbers) == 5:
            fanout, load, slew, delay, _ = numbers
            kind = "output"
        else:
            fail(f"{path} line {number} does not parse: {line!r}")
        pins.append({"pin": match.group(2), "cell": match.group(3), "kind": kind,
                     "slew": slew, "delay": delay, "load": load, "fanout": fanout})
    if end is not None:
        fail(f"{path}: the path to {end} has no slack")
    if not paths:
        fail(f"{path} holds no path")
    return paths


def spread(values):
    return statistics.mean(values), statistics.pstdev(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("extracted", help="probe_wire_delay_extracted.rpt")
    parser.add_argument("estimates", nargs="+", help="probe_wire_delay_estimate_N.rpt")
    parser.add_argument("--worst", type=int, default=100, help="the worst endpoints by extraction, counted apart")
    args = parser.parse_args()

    extracted = read_paths(args.extracted)
    worst = sorted(extracted, key=lambda end: extracted[end][1])[:args.worst]
    print(f"extraction: {len(extracted)} endpoints, worst slack {extracted[worst[0]][1]:.1f} ps ({worst[0]})")
    for path in args.estimates:
        estimate = read_paths(path)
        missing = [end for end in extracted if end not in estimate]
        if missing:
            fail(f"{path} lacks {len(missing)} of the extraction's endpoints, first {missing[0]}")
        print()
        print(f"estimate {path}: worst slack on these endpoints {min(p[1] for p in estimate.values()):.1f} ps")
        mean, sd = spread([extracted[end][1] - estimate[end][1] for end in extracted])
        print(f"  slack, extraction less estimate: mean {mean:6.1f} ps, sd {sd:5.1f} ps over {len(extracted)} endpoints")
        mean, sd = spread([extracted[end][1] - estimate[end][1] for end in worst])
        print(f"  the same over the {len(worst)} worst by extraction: mean {mean:6.1f} ps, sd {sd:5.1f} ps")
        wires, cells, arcs = [], [], {}
        for end, (start, _, pins) in extracted.items():
            other = estimate[end]
            if other[0] != start or [p["pin"] for p in pins] != [p["pin"] for p in other[2]]:
                continue
            wire = cell = 0.0
            driver = None
            for mine, theirs in zip(pins, other[2]):
                difference = mine["delay"] - theirs["delay"]
                if mine["kind"] == "output":
                    driver = mine
                    cell += difference
                elif driver is not None:
                    wire += difference
                    arcs[(driver["pin"], mine["pin"])] = (difference, theirs["delay"], driver["cell"],
                                                         driver["fanout"], theirs["slew"], mine["slew"])
            wires.append(wire)
            cells.append(cell)
        if not wires:
            fail(f"{path}: no path passes the same pins in both views")
        wire_mean, wire_sd = spread(wires)
        cell_mean, cell_sd = spread(cells)
        print(f"  {len(wires)} paths through the same pins in both views; summed over a path, extraction less estimate:")
        print(f"    wire arcs mean {wire_mean:6.1f} ps, sd {wire_sd:5.1f} ps; cell arcs mean {cell_mean:6.1f} ps, sd {cell_sd:5.1f} ps")
        print("  wire arcs by the estimate's wire delay: from (ps), arcs, mean and largest difference (ps)")
        for low, high in ((0, 10), (10, 20), (20, 40), (40, 1e9)):
            group = [a[0] for a in arcs.values() if low <= a[1] < high]
            if group:
                print(f"    {low:4d} {len(group):6d} {statistics.mean(group):7.1f} {max(group):7.1f}")
        print("  largest wire arcs: difference, estimate's delay, driver (cell, fanout), load, slew at the load est/ext")
        for (driver, load), a in sorted(arcs.items(), key=lambda item: -item[1][0])[:8]:
            print(f"    {a[0]:6.1f} {a[1]:6.1f}  {driver} ({a[2]}, {a[3]:.0f}) -> {load}  {a[4]:.0f}/{a[5]:.0f}")


if __name__ == "__main__":
    main()
