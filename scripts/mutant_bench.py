#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PREFIX = "mutant_"
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|var\s+)?(?:logic\s+|bit\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)")


def fail(message):
    sys.exit(f"FAIL, {message}")


def words(text):
    return " ".join(COMMENT.sub(" ", text).split())


def resolve(path, root):
    return os.path.abspath(path if os.path.isabs(path) else os.path.join(root, path))


def closing_paren(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced parentheses in a module header")


def top_ports(text, top):
    text = COMMENT.sub(" ", text)
    match = re.search(r"^\s*module\s+%s\b(?:\s*import\s+[\w:*,\s]+;)*\s*(#\s*)?\(" % top, text, re.M)
    if not match:
        fail(f"module {top} not found")
    start = match.end()
    if match.group(1):
        start = closing_paren(text, start) + 1
        start = text.index("(", start) + 1
    header = text[start:closing_paren(text, start)]
    ports = [(direction, name) for direction, name in PORT.findall(header)]
    if not ports:
        fail(f"no ports read from module {top}")
    return ports


def bench(args):
    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)
    top = design["top"]
    bench = design["bench"]
    rtl = [resolve(path, args.root) for path in design["files"]]
    models = sorted(os.path.abspath(os.path.join(args.source, "sim", name)) for name in os.listdir(os.path.join(args.source, "sim"))
                    if name.endswith(".sv") or name.endswith(".v"))
    bench_files = [resolve(path, args.root) for path in bench["files"]]
    for path in rtl + models + bench_files:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # MUTATED COPY
    mutant_root = os.path.join(args.out, "mutant")
    shutil.rmtree(mutant_root, ignore_errors=True)
    os.makedirs(mutant_root)
    design_files = {}
    for path in rtl + models:
        relative = os.path.relpath(path, args.source)
        if relative.startswith(".."):
            fail(f"{path} is outside {args.source}")
        copy = os.path.join(mutant_root, relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        design_files[relative] = path

    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", mutant_root, "-i", os.path.abspath(args.patch)],
                            capture_output=True, text=True)
    with open(os.path.join(args.out, "patch.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the patch does not apply, see {os.path.join(args.out, 'patch.log')}")

    # A file outside the design would leave the mutant out of the bench.
    changed = []
    for dirpath, _, names in os.walk(mutant_root):
        for name in names:
            copy = os.path.join(dirpath, name)
            relative = os.path.relpath(copy, mutant_root)
            if relative not in design_files:
                fail(f"the patch adds {relative}, which the design does not read")
            with open(copy) as mutated, open(design_files[relative]) as original:
                if words(mutated.read()) != words(original.read()):
                    changed.append(relative)
    if not changed:
        fail("the patch changes nothing outside comments and white space")

    # RENAMED MODULES
    texts = {}
    for relative in design_files:
        with open(os.path.join(mutant_root, relative)) as handle:
            texts[relative] = handle.read()
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(COMMENT.sub(" ", text))})
    if top not in names:
        fail(f"module {top} not found in the design files")
    rename = re.compile(r"\b(%s)\b" % "|".join(map(re.escape, names)))
    for relative, text in texts.items():
        copy = os.path.join(mutant_root, relative)
        with open(copy, "w") as handle:
            handle.write(rename.sub(lambda match: PREFIX + match.group(1), text))

    # PORTS
    top_path = next(path for path in rtl if re.search(r"^\s*module\s+%s\b" % top, open(path).read(), re.M))
    with open(top_path) as handle:
        ports = top_ports(handle.read(), top)
    outputs = [name for direction, name in ports if direction == "output"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # BENCH COPY
    bench_top = bench["top"]
    bench_path = next((path for path in bench_files if re.search(r"^\s*module\s+%s\b" % bench_top, open(path).read(), re.M)), None)
    if bench_path is None:
        fail(f"bench module {bench_top} not found")
    with open(bench_path) as handle:
        text = handle.read()
    instances = list(re.finditer(r"^([ \t]*)%s\s+(\w+)\s*\((.*?)\n[ \t]*\);" % top, text, re.M | re.S))
    if len(instances) != 1:
        fail(f"{len(instances)} instances of {top} in {bench_path}, expected one")
    instance = instances[0]
    indent, instance_name, body = instance.group(1), instance.group(2), instance.group(3)
    connections = dict(CONNECTION.findall(body))
    missing = [name for _, name in ports if name not in connections]
    extra = [name for name in connections if name not in {name for _, name in ports}]
    if missing or extra:
        fail(f"bench instance {instance_name}: ports not connected {missing}, unknown {extra}")
    for name in outputs:
        if not re.fullmatch(r"\w+", connections[name].strip()):
            fail(f"output {name} drives {connections[name]!r}, not a plain signal")
    for clock in clocks:
        if clock not in connections:
            fail(f"clock {clock} not connected")

    copy_lines = [f"{indent}// MUTATED COPY"]
    for name in outputs:
        signal = connections[name].strip()
        copy_lines.append(f"{indent}logic [$bits({signal})-1:0] {PREFIX}{name};")
    copy_lines.append("")
    copy_lines.append(f"{indent}{PREFIX}{top} {PREFIX}{instance_name} (")
    pins = []
    for _, name in ports:
        signal = f"{PREFIX}{name}" if name in outputs else connections[name].strip()
        pins.append(f"{indent}  .{name}({signal})")
    copy_lines.append(",\n".join(pins))
    copy_lines.append(f"{indent});")

    check = [f"{indent}// OUTPUT COMPARISON"]
    check.append(f"{indent}longint compare_cycles[{len(clocks)}] = '{{default: 0}};")
    check.append(f"{indent}longint compare_samples = 0;")
    check.append(f"{indent}longint compare_mismatches = 0;")
    check.append(f"{indent}bit compare_seen[{len(outputs)}] = '{{default: 1'b0}};")
    check.append(f"{indent}int compare_ports_differing = 0;")
    check.append("")
    check.append(f"{indent}function automatic void compare_note(int port, string name, string clock, longint count, string edge_name,")
    check.append(f"{indent}                                    string reference, string mutated);")
    check.append(f"{indent}  compare_mismatches++;")
    check.append(f"{indent}  if (!compare_seen[port]) begin")
    check.append(f"{indent}    compare_seen[port] = 1'b1;")
    check.append(f"{indent}    compare_ports_differing++;")
    check.append(f'{indent}    $display("COMPARE DIFFER port %s %s cycle %0d %s edge at %0t reference %s mutant %s",')
    check.append(f"{indent}             name, clock, count, edge_name, $realtime, reference, mutated);")
    check.append(f"{indent}  end")
    check.append(f"{indent}endfunction")
    check.append("")
    check.append(f"{indent}function automatic void compare_outputs(string clock, longint count, string edge_name);")
    check.append(f"{indent}  compare_samples++;")
    for index, name in enumerate(outputs):
        signal = connections[name].strip()
        check.append(f"{indent}  if ({signal} !== {PREFIX}{name}) begin")
        check.append(f'{indent}    compare_note({index}, "{name}", clock, count, edge_name, $sformatf("%h", {signal}), $sformatf("%h", {PREFIX}{name}));')
        check.append(f"{indent}  end")
    check.append(f"{indent}endfunction")
    check.append("")
    check.append(f"{indent}initial begin")
    check.append(f'{indent}  $display("COMPARE PORTS {len(outputs)} CLOCKS {" ".join(clocks)}");')
    check.append(f"{indent}end")
    check.append("")
    # Both edges are sampled. The rising edge gives what the peers capture, and the
    # falling edge catches a change that the inputs set between edges.
    for index, clock in enumerate(clocks):
        signal = connections[clock].strip()
        check.append(f"{indent}always @(posedge {signal}) begin")
        check.append(f"{indent}  compare_cycles[{index}]++;")
        check.append(f'{indent}  compare_outputs("{clock}", compare_cycles[{index}], "rising");')
        check.append(f"{indent}end")
        check.append("")
        check.append(f"{indent}always @(negedge {signal}) begin")
        check.append(f'{indent}  compare_outputs("{clock}", compare_cycles[{index}], "falling");')
        check.append(f"{indent}end")
        check.append("")
    cycles = " ".join(f"{clock} %0d" for clock in clocks)
    values = ", ".join(f"compare_cycles[{index}]" for index in range(len(clocks)))
    check.append(f"{indent}final begin")
    check.append(f'{indent}  $display("COMPARE END {cycles} samples %0d mismatches %0d ports %0d",')
    check.append(f"{indent}           {values}, compare_samples, compare_mismatches, compare_ports_differing);")
    check.append(f"{indent}end")

    text = text[:instance.end()] + "\n\n" + "\n".join(copy_lines) + "\n" + text[instance.end():]
    closing = list(re.finditer(r"^endmodule\b", text, re.M))
    module_start = re.search(r"^\s*module\s+%s\b" % bench_top, text, re.M).start()
    closing = [match for match in closing if match.start() > module_start]
    if not closing:
        fail(f"end of module {bench_top} not found")
    end = closing[0].start()
    text = text[:end] + "\n" + "\n".join(check) + "\n\n" + text[end:]
    bench_copy = os.path.join(args.out, os.path.basename(bench_path))
    with open(bench_copy, "w") as handle:
        handle.write(text)

    # FILE LIST
    # The reference keeps design.json's order, with the package first, and the copy follows it.
    order = [os.path.join(mutant_root, os.path.relpath(path, args.source)) for path in rtl + models]
    sources = rtl + models + order + [path for path in bench_files if path != bench_path] + [bench_copy]
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(args.out, "outputs.txt"), "w") as handle:
        handle.write("\n".join(outputs) + "\n")
    with open(os.path.join(args.out, "changed.txt"), "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print(f"{len(outputs)} outputs compared on {' and '.join(clocks)}; changed: {' '.join(changed)}")


DIFFER = re.compile(r"COMPARE DIFFER port (\w+) (\w+) cycle (\d+) (rising|falling) edge at (\S+) reference (\S+) mutant (\S+)$")
PORTS = re.compile(r"COMPARE PORTS (\d+) CLOCKS ([\w ]+)$")
END = re.compile(r"COMPARE END ((?:\w+ \d+ )+)samples (\d+) mismatches (\d+) ports (\d+)$")


def judge(args):
    # Exit 0 when no output differed, 1 when one did, 2 when the run can't be judged.
    with open(args.outputs) as handle:
        outputs = handle.read().split()
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return verdict(2, f"no log {args.log}")
    if args.status == 124:
        return verdict(2, "did not finish, time-out")
    errors = [line for line in lines if line.startswith(("%Error", "%Fatal"))]
    if errors:
        return verdict(2, f"simulator error: {errors[0][:120]}")
    if args.status != 0:
        return verdict(2, f"simulator exit status {args.status}")

    ports, ends, differences = [], [], []
    for line in lines:
        if not line.startswith("COMPARE"):
            continue
        for pattern, found in ((PORTS, ports), (END, ends), (DIFFER, differences)):
            match = pattern.match(line)
            if match:
                found.append(match)
                break
        else:
            return verdict(2, f"unparsed line: {line[:120]}")
    if len(ports) != 1 or int(ports[0].group(1)) != len(outputs):
        return verdict(2, f"port count not reported once as {len(outputs)}")
    if len(ends) != 1:
        return verdict(2, "did not finish, no comparison summary")
    counts = ends[0].group(1).split()
    cycles = dict(zip(counts[0::2], map(int, counts[1::2])))
    mismatches = int(ends[0].group(3))
    if sorted(cycles) != sorted(ports[0].group(2).split()) or min(cycles.values()) == 0:
        return verdict(2, f"clock cycles not counted on every clock: {ends[0].group(1).strip()}")
    if int(ends[0].group(4)) != len(differences) or (mismatches == 0) != (not differences):
        return verdict(2, "comparison summary disagrees with its difference lines")
    passed = sum(line == "BENCH PASS" for line in lines)
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if passed != 1 or failed:
        bench = failed[0] if failed else "no bench verdict"
    else:
        bench = ""
    span = " and ".join(f"{count} {clock}" for clock, count in cycles.items())

    if differences:
        first = min(differences, key=lambda match: float(match.group(5)))
        text = (f"differed at {first.group(2)} cycle {first.group(3)} ({first.group(4)} edge, {first.group(5)} ps) "
                f"on port {first.group(1)}, {len(differences)} ports in {mismatches} samples")
        return verdict(1 if not bench else 2, text + (f", {bench}" if bench else ""))
    if bench:
        return verdict(2, f"same over {span} cycles, but {bench}")
    return verdict(0, f"same over {span} cycles")


def verdict(status, text):
    print(text)
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("bench", help="mutated copy and comparison bench")
    build.add_argument("--source", required=True, help="revision folder with design.json, rtl, sim, tb and model")
    build.add_argument("--root", default=".", help="folder that relative paths in design.json start from")
    build.add_argument("--patch", required=True)
    build.add_argument("--out", required=True)
    result = commands.add_parser("judge", help="outcome of one run")
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True)
    result.add_argument("--outputs", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
