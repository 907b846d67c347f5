#!/usr/bin/env python3
"""Where the clock arrivals of an estimate part from the extraction.

Reads the three views that flow/probe_clock_estimate.tcl writes into a report
folder (probe_clock_signal.txt, probe_clock_clock_figures.txt,
probe_clock_extracted.txt) and prints, for each estimate and corner:

- the flop clock pins' arrival error (extracted minus estimated): mean,
  standard deviation, 1st and 99th percentiles;
- the 1st-to-99th percentile spread of the flop arrivals in each view;
- for the second estimate, the error that each stage of the tree adds, counted
  upward from the flop (level 0 is the cluster net, level 1 the cluster
  driver's input net, and so on), so that an error that grows along the
  branch shows as many small ones.

A view that is missing, a line that does not parse, or a view with no flop pins
makes the script fail.
"""
import collections
import os
import sys

import numpy as np

VIEWS = ("signal", "clock_figures", "extracted")
DRIVER_MASTERS = ("BUF", "ICG", "HB", "INV")
FLOP_MASTERS = ("DFF", "SDF", "ASYNC")


def fail(message):
    print(f"clock_error_levels: {message}", file=sys.stderr)
    sys.exit(1)


def read_view(folder, view):
    path = os.path.join(folder, f"probe_clock_{view}.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("#"):
                continue
            fields = line.split()
            try:
                pin, driver, master = fields[0], fields[1], fields[2]
                pins[pin] = {"driver": driver, "master": master, "ss": float(fields[3]), "ff": float(fields[4])}
            except (IndexError, ValueError) as error:
                fail(f"line {number} of {path} does not parse: {error}")
    return pins


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_error_levels.py REPORT_FOLDER")
    views = {view: read_view(sys.argv[1], view) for view in VIEWS}
    extracted = views["extracted"]
    flops = [pin for pin, row in extracted.items()
             if pin.endswith("/CLK") and row["master"].startswith(FLOP_MASTERS)]
    if not flops:
        fail("no flop clock pins in the extracted view")
    for view in VIEWS[:2]:
        missing = [pin for pin in flops if pin not in views[view]]
        if missing:
            fail(f"{len(missing)} flop pins missing in the {view} view, first {missing[0]}")
    print(f"flop clock pins: {len(flops)}")
    for corner, label in (("ss", "slow corner, late"), ("ff", "fast corner, early")):
        print(f"\n{label}")
        for view in VIEWS:
            values = np.array([views[view][pin][corner] for pin in flops])
            low, high = np.percentile(values, [1, 99])
            print(f"  {view:14s} mean {values.mean():7.1f}  p1-p99 {high - low:6.1f} ps")
        for view in VIEWS[:2]:
            error = np.array([extracted[pin][corner] - views[view][pin][corner] for pin in flops])
            low, high = np.percentile(error, [1, 99])
            print(f"  extracted - {view:14s} mean {error.mean():6.1f}  sd {error.std():5.1f}  p1 {low:6.1f}  p99 {high:6.1f} ps")

        # Stage by stage for the estimate with the clock figures.
        estimate = views["clock_figures"]
        inputs = {}
        for pin, row in estimate.items():
            inst, term = pin.rsplit("/", 1)
            if term in ("A", "CLK") and row["master"].startswith(DRIVER_MASTERS):
                inputs[inst] = pin
        levels = collections.defaultdict(list)
        for pin in flops:
            chain = [pin]
            while estimate[chain[-1]]["driver"] in inputs and len(chain) < 64:
                chain.append(inputs[estimate[chain[-1]]["driver"]])
            for level in range(len(chain) - 1):
                lower, upper = chain[level], chain[level + 1]
                if lower in extracted and upper in extracted:
                    levels[level].append((extracted[lower][corner] - extracted[upper][corner])
                                         - (estimate[lower][corner] - estimate[upper][corner]))
        print("  stage errors, extracted - clock_figures, counted up from the flop")
        for level in sorted(levels):
            values = np.array(levels[level])
            low, high = np.percentile(values, [1, 99])
            print(f"    level {level:2d}  pins {len(values):6d}  mean {values.mean():5.1f}  sd {values.std():4.1f}  "
                  f"p1 {low:5.1f}  p99 {high:5.1f} ps")


if __name__ == "__main__":
    main()
