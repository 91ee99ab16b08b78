#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent.parent / "tests" / "own" / "four_state_bench.sv"
REGFILE_MODEL = "tb/models/fakeregfile_64x64.sv"
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]


class CheckError(Exception):
    pass


def kit_wrappers(sources, kit, target):
    # only the kit's RVT models are installed, so the RTL's L and SL cells get wrappers
    names = set()
    for source in sources:
        names |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL))\b", Path(source).read_text()))
    text = "\n".join(Path(kit / name).read_text() for name in KIT_FILES)
    lines = []
    for name in sorted(names):
        model = re.sub(r"_(L|SL)$", "_R", name)
        match = re.search(r"\bmodule\s+" + model + r"\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S)
        if match is None:
            raise CheckError(f"the kit has no model of {model} for {name}")
        ports = [p.strip() for p in match.group(1).split(",")]
        outputs = set()
        for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
            outputs |= {p.strip() for p in declaration.group(1).split(",")}
        declarations = ", ".join(f"{'output' if p in outputs else 'input'} {p}" for p in ports)
        connections = ", ".join(f".{p}({p})" for p in ports)
        lines.append(f"module {name} ({declarations});\n  {model} u_cell ({connections});\nendmodule\n")
    Path(target).write_text("\n".join(lines))
    return sorted(names)


def yosys_copies(files, sources, build):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    stub = build / "macro_stubs.v"
    stub.write_text("(* blackbox *)\nmodule fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, "
                    "output [63:0] rdata_out, input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, "
                    "input [63:0] wmask_in);\nendmodule\n(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, "
                    "input ENA, input SE, output GCLK);\nendmodule\n")
    others = [s for s in sources if s not in files and s != REGFILE_MODEL]
    replaced = {}
    for name in files:
        modules = re.findall(r"(?m)^\s*module\s+(\w+)", Path(name).read_text())
        target = build / (Path(name).stem + "_yosys.v")
        # Undefined mux inputs are don't-cares of the elaboration, not states of the design, so they
        # take the other input instead of injecting an X that the RTL never holds.
        script = [f"read_verilog -lib {stub}"]
        for module in modules:
            script.append(f"read_slang --top {module} --keep-hierarchy --ignore-assertions "
                          + " ".join(others + [name]))
        script += ["proc", "opt_expr -mux_undef", "opt_clean", "select " + " ".join(modules),
                   f"write_verilog -noattr -selected {target}", "select -clear", "design -reset"]
        log = build / (Path(name).stem + "_yosys.log")
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not target.exists():
            raise CheckError(f"yosys could not elaborate {name}, see {log}")

        # instances keep their own RTL, under the name that the elaboration made unique
        text = re.sub(r"(?m)^(\s*)\\(\w+)\$\S+(\s)", r"\1\2\3", target.read_text())
        target.write_text(text)
        replaced[name] = (str(target), modules)
    return replaced


def drop_reset(source, target, register):
    # the first constant assignment to the register is taken as its reset
    lines = Path(source).read_text().splitlines(keepends=True)
    pattern = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*('0|'1|\d*'[bdh][0-9a-fA-F_]+|[A-Z_][A-Z0-9_]*)\s*;\s*$")
    for number, line in enumerate(lines):
        if pattern.match(line):
            del lines[number]
            Path(target).write_text("".join(lines))
            return f"{source} line {number + 1} removed: {line.strip()}"
    raise CheckError(f"{source} has no reset assignment of {register}")


def main():
    parser = argparse.ArgumentParser(description="four-state check of the top RTL's control outputs after reset")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER", help="run on a copy of FILE whose REGISTER has no reset")
    parser.add_argument("--yosys", nargs="*", default=[], metavar="FILE",
                        help="RTL files that Icarus cannot elaborate, simulated as yosys elaborates them")
    parser.add_argument("--idle-cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = Path(args.out)
    build.mkdir(parents=True, exist_ok=True)
    for stale in build.glob("*.log"):
        stale.unlink()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")

    design = json.loads(Path(args.design).read_text())
    sources = list(design["files"])
    if REGFILE_MODEL not in sources:
        sources.append(REGFILE_MODEL)
    for source in sources + [str(BENCH)]:
        if not Path(source).exists():
            raise CheckError(f"missing input {source}")
    if args.drop_reset:
        file_name, register = args.drop_reset.split(":")
        if file_name not in sources:
            raise CheckError(f"{file_name} is not in the design's file list")
        copy = build / Path(file_name).name
        print(f"four-state {design['top']}: mutated copy, {drop_reset(file_name, copy, register)}")
        sources[sources.index(file_name)] = str(copy)

    if args.yosys:
        for name in args.yosys:
            if name not in sources:
                raise CheckError(f"{name} is not in the design's file list")
        for name, (target, modules) in yosys_copies(args.yosys, sources, build).items():
            sources[sources.index(name)] = target
            print(f"four-state {design['top']}: {name} ({', '.join(modules)}) simulated as yosys elaborates it")

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for name in KIT_FILES:
        if not (kit / name).exists():
            raise CheckError(f"missing input {kit / name}")
    wrappers = build / "kit_wrappers.v"
    cells = kit_wrappers(sources, kit, wrappers)

    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    plusargs = []
    for port, name in (("core_clk", "core_ns"), ("serdes_clk", "serdes_ns"), ("ahb_hclk", "ahb_ns")):
        if port not in periods:
            raise CheckError(f"the design file gives no period for {port}")
        plusargs.append(f"+{name}={periods[port]}")
    plusargs.append(f"+idle_cycles={args.idle_cycles}")

    started = time.time()
    command = (["iverilog", "-g2012", "-s", "four_state_bench", "-o", str(build / "bench.vvp"), str(BENCH)]
               + sources + [str(wrappers)] + [str(kit / name) for name in KIT_FILES])
    with open(build / "build.log", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"the bench did not build, see {build / 'build.log'}")
    built = time.time()
    with open(build / "simulation.log", "w") as handle:
        result = subprocess.run(["vvp", "-n", str(build / "bench.vvp")] + plusargs,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = (build / "simulation.log").read_text()
    if "FOUR STATE PASS" not in text and "FOUR STATE FAIL" not in text:
        raise CheckError(f"the simulation stopped early (exit {result.returncode}), see {build / 'simulation.log'}")

    print(f"four-state {design['top']}: Icarus, kit models for {', '.join(cells)}, "
          f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    for line in text.splitlines():
        if re.match(r"(UNKNOWN|output|read|\d+ samples|\d+ register|ahb_hrdata unknown)", line):
            print("  " + line)
    if "FOUR STATE PASS" in text:
        print(f"four-state {design['top']}: pass, no control output unknown in the second half of reset or after it")
        return 0
    print(f"four-state {design['top']}: FAIL, see {build / 'simulation.log'}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state: FAIL, {error}")
        sys.exit(2)
    except subprocess.TimeoutExpired as error:
        print(f"four-state: FAIL, timed out after {error.timeout:.0f} s")
        sys.exit(2)
