#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LIMIT_CYCLES = 16
RUN = "+test=latency"
FIGURE = re.compile(r"^FIGURE header_to_write_cycles (\S+)\s*$")


def bench_sources(design):
    bench = design["bench"]

    # The SRAM macros and the kit's clock gate are simulated from the models in sim/.
    sources = list(design["files"]) + list(bench["files"]) + sorted(str(path) for path in Path("sim").glob("*.sv"))
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        raise RuntimeError("missing sources: " + " ".join(missing))
    return sources


def build_and_run(work, log):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    if RUN not in bench["plusargs"]:
        raise RuntimeError(f"design.json lists no run {RUN}")
    period = design["clocks"][0]["period_ns"]
    objects = work / "obj"
    objects.mkdir(parents=True, exist_ok=True)

    # BUILD
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", str(objects), "-o", bench["top"], "--build-jobs", "4"]
    command += [f"-I{path}" for path in design.get("inc", []) + bench.get("inc", [])]
    command += bench_sources(design)
    with open(work / "build.log", "w") as build_log:
        if subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT, timeout=1800).returncode:
            raise RuntimeError(f"verilator failed, see {work / 'build.log'}")

    # RUN
    # The run is given the first clock's period last, as the bench is always run.
    command = [str(objects / bench["top"]), RUN, f"+period_ns={period}"]
    with open(log, "w") as run_log:
        return subprocess.run(command, stdout=run_log, stderr=subprocess.STDOUT, timeout=600).returncode


def judge(log):
    lines = [("", "log", str(log))]
    text = log.read_text(errors="replace").splitlines()

    # Verilator closes a run with its own report, every line of which starts with "- ".
    printed = [line.strip() for line in text if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else "nothing printed"
    passed = last == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in printed)
    lines.append(("PASS" if passed else "FAIL", "bench run", last))

    figures = [FIGURE.match(line) for line in text]
    figures = [match.group(1) for match in figures if match]
    if len(figures) != 1:
        lines.append(("FAIL", "header to write", f"{len(figures)} FIGURE header_to_write_cycles lines, 1 expected"))
    elif not figures[0].isdigit():
        lines.append(("FAIL", "header to write", f"unreadable figure '{figures[0]}'"))
    else:
        cycles = int(figures[0])
        verdict = "PASS" if cycles <= LIMIT_CYCLES else "FAIL"
        lines.append((verdict, "header to write", f"{cycles} cycles, limit {LIMIT_CYCLES}"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Header-to-write latency from the bench's latency run.")
    parser.add_argument("--build-dir", default="build/rxd")
    parser.add_argument("--log", help="judge this saved bench log instead of building and running the bench")
    parser.add_argument("--report", help="report file, by default latency.txt in the build's reports")
    arguments = parser.parse_args()

    build = Path(arguments.build_dir)
    report = Path(arguments.report) if arguments.report else build / "reports" / "latency.txt"
    report.parent.mkdir(parents=True, exist_ok=True)
    try:
        status = 0
        if arguments.log:
            log = Path(arguments.log)
        else:
            log = build / "logs" / "latency_run.log"
            log.parent.mkdir(parents=True, exist_ok=True)
            status = build_and_run(build / "latency", log)
        lines = judge(log)
        if status:
            lines.append(("FAIL", "bench exit", f"status {status}"))
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        lines = [("FAIL", "latency run", str(error))]

    text = "".join(f"{verdict:<4} {name:<24} {value}\n" for verdict, name, value in lines)
    report.write_text(text)
    print(text, end="")
    failures = sum(verdict == "FAIL" for verdict, _, _ in lines)
    if failures:
        print(f"measure_latency: {failures} failed, report in {report}")
        return 1
    print(f"measure_latency: passed, report in {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
