#!/usr/bin/env python3
"""Replace the named nets of one SPEF with the same nets of another.

Usage: merge_spef.py [--only] BASE OTHER NAMES OUT. BASE and OTHER are written
by OpenROAD's estimate_parasitics -spef_file for the same netlist, without a
name map. Each net listed in NAMES (one per line, as the database names it)
takes its *D_NET section from OTHER; every other section, and the header, is
BASE's. With --only, OUT holds the header and the listed nets alone. A listed
net missing from either file makes the script fail.
"""
import sys


def sections(path):
    header, nets, current = [], {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                sys.exit(f"merge_spef: {path} has a name map, which this script does not read")
            if line.startswith("*D_NET "):
                name = line.split()[1].replace("\\", "")
                current = nets.setdefault(name, [])
            if current is None:
                header.append(line)
            else:
                current.append(line)
    return header, nets


def main():
    arguments = sys.argv[1:]
    only = bool(arguments) and arguments[0] == "--only"
    if only:
        arguments = arguments[1:]
    if len(arguments) != 4:
        sys.exit(__doc__)
    base, other, names_path, out = arguments
    with open(names_path) as stream:
        names = {line.strip().replace("\\", "") for line in stream if line.strip()}
    header, base_nets = sections(base)
    _, other_nets = sections(other)
    missing = [name for name in names if name not in base_nets or name not in other_nets]
    if missing:
        sys.exit(f"merge_spef: {len(missing)} listed nets missing, first {missing[0]}")
    with open(out, "w") as stream:
        stream.writelines(header)
        for name, lines in base_nets.items():
            if name in names:
                stream.writelines(other_nets[name])
            elif not only:
                stream.writelines(lines)
    print(f"merge_spef: {len(names)} of {len(base_nets)} nets from {other}")


if __name__ == "__main__":
    main()
