#!/usr/bin/env python3
"""Fit each routing layer's resistance and capacitance per micron to the extraction.

Reads the per-net table that flow/correlate_rc.tcl writes on a routed checkpoint
(the flow's global-route estimate and the extraction of the detailed wires, with
each layer's guide and wire length) and prints:

- the extraction against the estimate, summed over signal nets and by fanout;
- each layer's wire length against its guide length;
- a least-squares fit of the extracted wire capacitance and resistance of each
  net to its per-layer guide lengths, which is what the estimate would need per
  micron of guide to read as the extraction. The detailed wires' vias (about
  11 a net on the base, against the few where a guide changes layer) are part
  of the extracted resistance; the guides do not know them, so the resistance
  is fitted to guide length alone and carries them. A second fit, with the
  wires' via count as a column of its own, is printed beside it for reference.

With --write FILE it writes the fitted values as set_layer_rc commands, for the
flow's rc_file. With --nets clock the fit is made on the clock nets instead of
the signal nets (for flow/probe_clock_estimate.tcl). A table that lacks a
column, has a line that does not parse, or leaves too few nets to fit makes
the script fail.
"""
import argparse
import csv
import sys

import numpy as np

MIN_NETS = 1000
MIN_CLOCK_NETS = 500
MIN_LAYER_LENGTH = 1000.0  # um over all nets: a layer below this is not fitted


def fail(message):
    print(f"correlate_rc: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines)
    rows = []
    layers = [name[len("guide_"):] for name in reader.fieldnames or [] if name.startswith("guide_")]
    needed = ["net", "type", "fanout", "estimate_r", "estimate_c", "extracted_r", "extracted_c", "vias"]
    for column in needed + [f"wire_{layer}" for layer in layers]:
        if column not in (reader.fieldnames or []):
            fail(f"column {column} missing in {path}")
    if not layers:
        fail(f"no guide length columns in {path}")
    for number, row in enumerate(reader, start=2):
        try:
            parsed = {
                "net": row["net"],
                "type": row["type"],
                "fanout": int(row["fanout"]),
                "vias": float(row["vias"]),
            }
            for key in ("estimate_r", "estimate_c", "extracted_r", "extracted_c"):
                parsed[key] = float(row[key])
            parsed["guide"] = np.array([float(row[f"guide_{layer}"]) for layer in layers])
            parsed["wire"] = np.array([float(row[f"wire_{layer}"]) for layer in layers])
        except (TypeError, ValueError) as error:
            fail(f"data line {number - 1} of {path} (after the header) does not parse: {error}")
        rows.append(parsed)
    return layers, rows


def fit(lengths, target, names):
    """Least squares with no intercept; a negative coefficient fails."""
    solution, _, rank, _ = np.linalg.lstsq(lengths, target, rcond=None)
    if rank < lengths.shape[1]:
        fail(f"the fit is rank deficient ({rank} of {lengths.shape[1]} columns)")
    for name, value in zip(names, solution):
        if value <= 0:
            fail(f"the fit gives {name} a value of {value:.3e}, not positive")
    predicted = lengths @ solution
    residual = target - predicted
    spread = float(np.sqrt(np.mean(residual ** 2)) / max(np.mean(target), 1e-30))
    return solution, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="correlate_nets.csv written by flow/correlate_rc.tcl")
    parser.add_argument("--write", help="write the fitted set_layer_rc commands here")
    parser.add_argument("--source", default="", help="the run that wrote the table, for the written file's header")
    parser.add_argument("--nets", choices=("signal", "clock"), default="signal", help="the nets fitted")
    args = parser.parse_args()

    layers, rows = read_table(args.table)
    # The variable keeps its name; with --nets clock it holds the clock nets.
    signal = [row for row in rows if row["type"] == args.nets and row["extracted_c"] > 0 and row["guide"].sum() > 0]
    minimum = MIN_NETS if args.nets == "signal" else MIN_CLOCK_NETS
    if len(signal) < minimum:
        fail(f"only {len(signal)} {args.nets} nets with guides and extracted capacitance, {minimum} needed")

    estimate_c = sum(row["estimate_c"] for row in signal)
    extracted_c = sum(row["extracted_c"] for row in signal)
    estimate_r = sum(row["estimate_r"] for row in signal)
    extracted_r = sum(row["extracted_r"] for row in signal)
    print(f"{args.nets} nets: {len(signal)} of {len(rows)}")
    print(f"wire capacitance, extracted over estimate: {extracted_c / estimate_c:.3f} "
          f"({extracted_c * 1e12:.1f} pF against {estimate_c * 1e12:.1f} pF)")
    # The global-route estimate may leave no resistor network to sum; its
    # resistance then reads zero on every net, and no ratio is given for it.
    if estimate_r > 0:
        print(f"wire resistance, extracted over estimate: {extracted_r / estimate_r:.3f}")
    else:
        print("wire resistance, extracted over estimate: not measured, the estimate's resistance reads zero on every net")
    print()
    print("fanout    nets  C extracted/estimate  R extracted/estimate")
    for low, high in ((1, 1), (2, 3), (4, 7), (8, 15), (16, 10**9)):
        group = [row for row in signal if low <= row["fanout"] <= high]
        if not group:
            continue
        c_ratio = sum(row["extracted_c"] for row in group) / max(sum(row["estimate_c"] for row in group), 1e-30)
        group_r = sum(row["estimate_r"] for row in group)
        r_ratio = f"{sum(row['extracted_r'] for row in group) / group_r:20.3f}" if group_r > 0 else f"{'not measured':>20s}"
        label = f"{low}-{high}" if high < 10**9 else f"{low}+"
        print(f"{label:>7} {len(group):7d}  {c_ratio:20.3f}  {r_ratio}")
    print()

    guide_total = np.sum([row["guide"] for row in signal], axis=0)
    wire_total = np.sum([row["wire"] for row in signal], axis=0)
    print("layer   guide um     wire um   wire/guide")
    for layer, guide, wire in zip(layers, guide_total, wire_total):
        ratio = f"{wire / guide:10.3f}" if guide > 0 else "         -"
        print(f"{layer:5s} {guide:11.0f} {wire:11.0f} {ratio}")
    print(f"all   {guide_total.sum():11.0f} {wire_total.sum():11.0f} {wire_total.sum() / guide_total.sum():10.3f}")
    print()

    layer_minimum = MIN_LAYER_LENGTH if args.nets == "signal" else MIN_LAYER_LENGTH / 5
    fitted = [index for index, total in enumerate(guide_total) if total >= layer_minimum]
    names = [layers[index] for index in fitted]
    lengths = np.array([row["guide"][fitted] for row in signal])
    c_target = np.array([row["extracted_c"] for row in signal])
    c_fit, c_spread = fit(lengths, c_target, names)
    r_rows = [row for row in signal if row["extracted_r"] > 0]
    r_target = np.array([row["extracted_r"] for row in r_rows])
    r_fit, r_spread = fit(np.array([row["guide"][fitted] for row in r_rows]), r_target, names)
    r_via_lengths = np.array([np.append(row["guide"][fitted], row["vias"]) for row in r_rows])
    r_via_fit, r_via_spread = fit(r_via_lengths, r_target, names + ["via"])
    print("fit per micron of guide (extraction of the detailed wires):")
    print("layer   C fF/um   R ohm/um   R ohm/um beside a via column")
    for name, c_value, r_value, r_via_value in zip(names, c_fit, r_fit, r_via_fit):
        print(f"{name:5s} {c_value * 1e15:9.4f} {r_value:10.4f} {r_via_value:10.4f}")
    print(f"via   {'':9s} {'':10s} {r_via_fit[-1]:10.4f} ohm each, "
          f"{sum(row['vias'] for row in r_rows) / len(r_rows):.1f} vias a net in the wires")
    print(f"rms residual over mean: capacitance {c_spread:.3f}, resistance {r_spread:.3f} "
          f"({r_via_spread:.3f} beside a via column)")
    predicted = lengths @ c_fit
    print("fanout    nets  C extracted/fitted")
    for low, high in ((1, 1), (2, 3), (4, 7), (8, 15), (16, 10**9)):
        index = [k for k, row in enumerate(signal) if low <= row["fanout"] <= high]
        if index:
            label = f"{low}-{high}" if high < 10**9 else f"{low}+"
            print(f"{label:>7} {len(index):7d}  {c_target[index].sum() / predicted[index].sum():18.3f}")

    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# Generated by scripts/correlate_rc.py from flow/correlate_rc.tcl's table"
                         f"{' of ' + args.source if args.source else ''}, fitted on its {args.nets} nets: each routing layer's\n"
                         "# resistance and capacitance per micron of global-route guide, fitted to the\n"
                         "# extraction of the detailed wires, in the libraries' units (kohm and fF per um).\n"
                         "# The resistance carries the detailed wires' vias, which the guides do not have;\n"
                         "# the guides' own vias keep the platform's values, which the flow reads first.\n")
            for name, c_value, r_value in zip(names, c_fit, r_fit):
                stream.write(f"set_layer_rc -layer {name} -resistance {r_value / 1e3:.5e} -capacitance {c_value * 1e15:.5e}\n")
        print(f"wrote {args.write}")


if __name__ == "__main__":
    main()
