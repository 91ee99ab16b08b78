#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

OWN = Path(__file__).resolve().parent.parent / "tests" / "own"
PROBE = OWN / "latency_probe.sv"
CELL_MODELS = OWN / "asap7_sequential_models.v"
REGFILE_MODEL = "tb/models/fakeregfile_64x64.sv"


class CheckError(Exception):
    pass


def run_bench(design, build, threads, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    bench = design["bench"]
    sources = list(design["files"])
    if REGFILE_MODEL not in sources:
        sources.append(REGFILE_MODEL)
    sources += bench["files"] + [str(CELL_MODELS), str(PROBE)]
    for source in sources:
        if not Path(source).exists():
            raise CheckError(f"missing input {source}")
    plusargs = [p for p in bench["plusargs"] if "+test=latency" in p.split()]
    if not plusargs:
        raise CheckError("the design file lists no +test=latency run")
    period = design["clocks"][0]["period_ns"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-Mdir", str(build / "obj")] + sources
    started = time.time()
    with open(build / "build.log", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"the bench did not build, see {build / 'build.log'}")
    built = time.time()
    log = build / "latency.log"
    with open(log, "w") as handle:
        subprocess.run([str(build / "obj" / f"V{bench['top']}")] + plusargs[0].split() + [f"+period_ns={period}"],
                       stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    print(f"latency: bench built in {built - started:.0f} s, ran {plusargs[0]} in {time.time() - built:.0f} s")
    return log


def main():
    parser = argparse.ArgumentParser(description="ingress to SerDes FIFO write latency from the latency run")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=9, help="core cycles, counting the sampling cycle as 1")
    parser.add_argument("--log", help="judge this log of an earlier run instead of running the bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    build = Path(args.out)
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    if args.log:
        log = Path(args.log)
        if not log.exists():
            raise CheckError(f"missing input {log}")
    else:
        log = run_bench(design, build, args.threads, args.timeout)
    text = log.read_text()

    period_match = re.search(r"core period ([0-9.]+) ns", text)
    if period_match is None:
        raise CheckError(f"no core period in {log}")
    period = float(period_match.group(1))
    sampled = {int(m.group(1)): (m.group(2), float(m.group(3))) for m in re.finditer(
        r"^lane (\d+) \((\w+)\): group 0 completed by the block sampled at ([0-9.]+) ns", text, re.M)}
    writes = {int(m.group(1)): float(m.group(2)) for m in re.finditer(
        r"^FIFO_WRITE lane (\d+) first (-?[0-9.]+) ns", text, re.M)}
    figures = dict(re.findall(r"^FIGURE (latency_\w+_cycles|read_side_serdes_cycles) ([0-9.]+)", text, re.M))

    # The bench prints the sampling edge of the block that completes the first group of lanes 0,
    # 8, ..., 56, and the probe the edge of each lane's first FIFO write. The sampling cycle counts
    # as cycle 1, as the specification numbers the pipeline.
    failures = 0
    if not sampled:
        print(f"latency: FAIL, the bench printed no ingress time (see {log})")
        return 1
    if "BENCH PASS" not in text:
        print(f"latency: FAIL, the latency run did not pass (see {log})")
        failures += 1
    worst = 0
    for lane, (mode, ingress) in sorted(sampled.items()):
        write = writes.get(lane, -1.0)
        if write < 0.0:
            print(f"lane {lane:2d} ({mode}): FAIL, no FIFO write seen")
            failures += 1
            continue
        edges = (write - ingress) / period
        if abs(edges - round(edges)) > 0.01:
            print(f"lane {lane:2d} ({mode}): FAIL, FIFO write at {write:.3f} ns is off the core edges")
            failures += 1
            continue
        cycles = round(edges) + 1
        worst = max(worst, cycles)
        verdict = "pass" if cycles <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"lane {lane:2d} ({mode}): block sampled at {ingress:.3f} ns, first FIFO entry written "
              f"{round(edges)} core edges later, cycle {cycles} counting the sampling cycle: {verdict}")
    if figures:
        print("  for reference, the bench's own figures (ingress to the first ser_data bit): "
              + ", ".join(f"{name} {value}" for name, value in sorted(figures.items())))
    if failures:
        print(f"latency: FAIL, worst cycle {worst} against a limit of {args.limit} core cycles, "
              f"{failures} {'problem' if failures == 1 else 'problems'}")
        return 1
    print(f"latency: pass, worst cycle {worst} of at most {args.limit} core cycles over {len(sampled)} lanes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"latency: FAIL, {error}")
        sys.exit(2)
    except subprocess.TimeoutExpired as error:
        print(f"latency: FAIL, timed out after {error.timeout:.0f} s")
        sys.exit(2)
