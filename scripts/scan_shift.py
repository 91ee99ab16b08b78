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

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
OWN_DIR = Path(__file__).resolve().parent.parent / "tests" / "own"
OWN_SEQUENTIAL = OWN_DIR / "asap7_sequential_models.v"
REGFILE_MODEL = Path("tb/models/fakeregfile_64x64.sv")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class CheckError(Exception):
    pass


def rvt_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ".":
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.take()
                    return bits
                if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression_list(module)
                    bits.extend(inner * count)
                    self.take("}")
                else:
                    bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            radix, digits = value[0].lower(), value[1:].replace("_", "")
            if radix != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[radix]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{d}" for d in digits]
        if re.fullmatch(r"\d+", token):
            return [f"1'b{d}" for d in bin(int(token))[2:].rjust(32, "0")]
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek() == ",":
            self.take()
            bits.extend(self.expression(module))
        return bits


def read_netlist(path):
    return Parser(Path(path).read_text(), path).modules()


def read_model_directions(paths):
    # output pins of every module
    outputs = {}
    module_pattern = re.compile(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"(?m)//.*$", " ", text)
        text = re.sub(r"(?s)\bprimitive\b.*?\bendprimitive\b", " ", text)
        for match in module_pattern.finditer(text):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                for item in declaration.group(1).split(","):
                    names.add(item.split()[-1] if item.split() else "")
            for declaration in re.finditer(r"\boutput\s+(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                names.add(declaration.group(1))
            outputs[name] = {n for n in names if n}
    return outputs


# connectivity

class Design:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.driver = {}
        self.pin_net = []
        self.masters = []
        self.names = []
        self.index = {}
        self.port_sink = {}
        for bit in module.port_bits("input"):
            self.driver[self.net(bit)] = ("port", bit)
        for bit in module.port_bits("output"):
            self.port_sink.setdefault(self.net(bit), []).append(bit)
        missing = set()
        for number, (master, name, pins) in enumerate(module.instances):
            self.masters.append(master)
            self.names.append(name)
            self.index[name] = number
            nets = {}
            if master in blocks:
                block = blocks[master]
                for pin, bits in pins.items():
                    names = block.bits(pin)
                    if len(names) != len(bits):
                        raise CheckError(f"{name}: pin {pin} has {len(bits)} bits, {master} declares {len(names)}")
                    for pin_bit, net_name in zip(names, bits):
                        nets[pin_bit] = self.net(net_name)
                outs = set(block.port_bits("output"))
            else:
                model = rvt_name(master)
                if model not in outputs:
                    missing.add(master)
                    outs = set()
                else:
                    outs = outputs[model]
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        nets[pin] = self.net(bits[0])
                    else:
                        for offset, net_name in enumerate(bits):
                            nets[f"{pin}[{len(bits) - 1 - offset}]"] = self.net(net_name)
            self.pin_net.append(nets)
            for pin, net in nets.items():
                if net.startswith("1'b"):
                    continue
                if pin.split("[")[0] in outs or pin in outs:
                    self.driver[net] = (number, pin)
                else:
                    self.loads.setdefault(net, []).append((number, pin))
        self.missing_models = missing

    def union(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.alias[b] = a

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def kind(self, number):
        master = self.masters[number]
        if master in self.blocks:
            return "block"
        name = base_name(master)
        if SCAN_FLOP.match(name):
            return "scan"
        if BUFFER.match(name):
            return "buffer"
        if INVERTER.match(name):
            return "inverter"
        if CLOCK_GATE.match(name):
            return "gate"
        return "other"

    def clock_port(self, net):
        # the input port behind a clock net, through buffers, inverters and clock gates
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            number = driver[0]
            kind = self.kind(number)
            if kind in ("buffer", "inverter"):
                net = self.pin_net[number].get("A")
            elif kind == "gate":
                net = self.pin_net[number].get("CLK")
            else:
                return None
            if net is None:
                return None
        return None

    def reach(self, net):
        # scan inputs and scan_out ports behind a net, through buffers and inverters
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_sink.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for number, pin in self.loads.get(net, []):
                kind = self.kind(number)
                if kind == "scan" and pin == "SI":
                    found.append(("scan", number, parity))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", number, pin, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin_net[number].get("Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.parity = 0
        self.clocks = set()
        self.stages = []
        self.error = None
        self.segments = []


def chain_indices(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError(f"{module.name} has no scan_in and scan_out buses")
    msb, lsb = module.ranges["scan_in"]
    return list(range(min(msb, lsb), max(msb, lsb) + 1))


def trace_chains(design, block_chains, limit):
    chains = []
    visited = {}
    for index in chain_indices(design.module):
        chain = Chain(index)
        chains.append(chain)
        net = design.net(f"scan_in[{index}]")
        parity = 0
        where = f"scan_in[{index}]"
        while True:
            terminals = design.reach(net)
            stages = [t for t in terminals if t[0] in ("scan", "block")]
            ends = [t for t in terminals if t[0] == "port"]
            if len(stages) > 1:
                names = ", ".join(design.names[t[1]] for t in stages[:4])
                chain.error = f"forks after {where} into {len(stages)} scan inputs ({names})"
                break
            if stages and ends:
                chain.error = f"{where} feeds both {ends[0][1]} and {design.names[stages[0][1]]}"
                break
            if ends:
                if len(ends) > 1 or ends[0][1] != f"scan_out[{index}]":
                    chain.error = f"ends at {', '.join(e[1] for e in ends)} after {where}"
                elif chain.flops == 0:
                    chain.error = "holds no flop"
                else:
                    chain.parity = parity ^ ends[0][2]
                break
            if not stages:
                chain.error = f"broken after {where}: net {net} reaches no scan input and no scan_out"
                break
            stage = stages[0]
            number = stage[1]
            key = (number, stage[2]) if stage[0] == "block" else number
            if key in visited:
                chain.error = f"reaches {design.names[number]} a second time (it is on chain {visited[key]})"
                break
            visited[key] = index
            parity ^= stage[-1]
            if stage[0] == "scan":
                chain.flops += 1
                chain.stages.append(number)
                clock = design.clock_port(design.pin_net[number].get("CLK"))
                chain.clocks.add(clock or f"untraced clock of {design.names[number]}")
                parity ^= 1
                net = design.pin_net[number].get("QN")
                where = design.names[number]
                if net is None:
                    chain.error = f"{where} has no QN net"
                    break
            else:
                master = design.masters[number]
                inner_index = int(stage[2][len("scan_in["):-1])
                inner = block_chains[master].get(inner_index)
                if inner is None or inner.error:
                    chain.error = f"passes {design.names[number]} chain {inner_index}, which does not trace"
                    break
                chain.flops += inner.flops
                chain.segments.append((design.names[number], inner_index, inner.flops))
                parity ^= inner.parity
                for clock in inner.clocks:
                    pin_net = design.pin_net[number].get(clock)
                    port = design.clock_port(pin_net) if pin_net else None
                    chain.clocks.add(port or f"untraced clock {clock} of {design.names[number]}")
                net = design.pin_net[number].get(f"scan_out[{inner_index}]")
                where = f"{design.names[number]}.scan_out[{inner_index}]"
                if net is None:
                    chain.error = f"{where} is not connected"
                    break
            if chain.flops > limit:
                chain.error = f"longer than {limit} flops"
                break
        if chain.error is None and len(chain.clocks) != 1:
            chain.error = f"mixes clocks {', '.join(sorted(chain.clocks))}"
    return chains, visited


def load_block(path, name, outputs, limit):
    modules = read_netlist(path)
    if name not in modules:
        raise CheckError(f"{path} defines no module {name}")
    design = Design(modules[name], outputs, {})
    if design.missing_models:
        raise CheckError(f"no simulation model for {', '.join(sorted(design.missing_models))}")
    chains, _ = trace_chains(design, {}, limit)
    return modules[name], {chain.index: chain for chain in chains}


# netlist preparation

def write_netlist(source, target, build):
    source = Path(source)
    if not source.exists():
        raise CheckError(f"missing input {source}")
    if source.suffix == ".v":
        shutil.copyfile(source, target)
        return
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    script = build / f"{target.stem}.tcl"
    script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        raise CheckError(f"openroad could not write {target}: {result.stdout[-500:]}{result.stderr[-500:]}")


def simulation_copy(source, target):
    # only the kit's RVT models are installed, so L and SL cells take their RVT names
    pattern = re.compile(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)(\s)", re.M)
    target.write_text(pattern.sub(r"\1_ASAP7_75t_R\2", Path(source).read_text()))


def break_chain(source, target, kind, chain_index, limit, outputs):
    modules = read_netlist(source)
    module = next(iter(modules.values()))
    design = Design(module, outputs, {})
    chains, _ = trace_chains(design, {}, limit)
    victim = next((c for c in chains if c.index == chain_index and not c.error), None)
    if victim is None or len(victim.stages) < 8:
        raise CheckError(f"chain {chain_index} does not trace in {source}, nothing to break")
    flop = design.names[victim.stages[len(victim.stages) // 2]]
    if kind == "si":
        # the scan input takes the output of a flop on another chain
        donor_chain = next(c for c in chains if c.index != chain_index and not c.error)
        donor = design.names[donor_chain.stages[len(donor_chain.stages) // 2]]
        donor_pins = next(pins for master, name, pins in module.instances if name == donor)
        new_net = donor_pins["QN"][0]
        pin = "SI"
    else:
        # the flop leaves shift mode, which only the simulation sees
        new_net = "1'b0"
        pin = "SE"
    text = Path(source).read_text()
    escaped = re.escape(flop + (" " if flop.startswith("\\") else ""))
    instance = re.compile(r"(\b\w+\s+" + escaped + r"\s*\((?:[^;])*?\." + pin + r"\()([^)]*)(\))", re.S)
    text, count = instance.subn(lambda m: m.group(1) + new_net + (" " if new_net.startswith("\\") else "") + m.group(3), text, count=1)
    if count != 1:
        raise CheckError(f"could not find pin {pin} of {flop} in {source}")
    Path(target).write_text(text)
    return f"{pin} of {flop} on chain {chain_index} now driven by {new_net}"


# testbench

def bench_text(module, chains, clocks, resets, margin, seed, simulated):
    inputs = {bit.split("[")[0] for bit in module.port_bits("input")}
    chain_count = len(chain_indices(module))
    phases = []
    for clock in clocks:
        members = [c for c in chains if c.index in simulated and next(iter(c.clocks)) == clock]
        if members:
            longest = max(c.flops for c in members)
            phases.append((clock, members, 2 * longest + margin))
    depth = max([p[2] for p in phases] + [1])
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", f"  localparam int CHAINS = {chain_count};",
             f"  localparam int DEPTH = {depth};", ""]
    reset_level = {r["port"]: (0 if r["active"] == "low" else 1) for r in resets}

    # dut ports
    connections = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.direction[port] == "output":
            lines.append(f"  wire {width}{port};")
        elif port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
        elif port in reset_level:
            lines.append(f"  logic {port} = 1'b{reset_level[port]};")
        elif port in ("scan_en", "test_mode"):
            lines.append(f"  logic {port} = 1'b1;")
        elif port == "scan_in":
            lines.append(f"  logic {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    lines += [
        "  int length [CHAINS];",
        "  bit inverting [CHAINS];",
        "  bit stimulus [CHAINS][DEPTH];",
        "  int unsigned state [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "",
        "  function automatic bit next_bit(int chain);",
        "    state[chain] ^= state[chain] << 13;",
        "    state[chain] ^= state[chain] >> 17;",
        "    state[chain] ^= state[chain] << 5;",
        "    return state[chain][0];",
        "  endfunction",
        "",
        "  task automatic pulse(int clock);",
        "    #4;",
        "    case (clock)",
    ]
    for number, clock in enumerate(clocks):
        lines.append(f"      {number}: begin {clock} = 1'b1; #5; {clock} = 1'b0; end")
    lines += [
        "      default: begin",
    ]
    lines += [f"        {clock} = 1'b1;" for clock in clocks] + ["        #5;"] + [f"        {clock} = 1'b0;" for clock in clocks]
    lines += [
        "      end",
        "    endcase",
        "    #1;",
        "  endtask",
        "",
        "  // shift one pattern through every chain of one clock",
        "  task automatic shift(int clock, bit [CHAINS-1:0] members, int cycles);",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      compared[c] = 0;",
        "      mismatches[c] = 0;",
        "      first_mismatch[c] = -1;",
        "    end",
        "    for (int k = 0; k < cycles; k++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (members[c]) begin",
        "          stimulus[c][k] = next_bit(c);",
        "          scan_in[c] = stimulus[c][k];",
        "        end",
        "      end",
        "      pulse(clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (members[c] && k + 1 >= length[c]) begin",
        "          compared[c]++;",
        "          if (scan_out[c] !== (stimulus[c][k + 1 - length[c]] ^ inverting[c])) begin",
        "            mismatches[c]++;",
        "            if (first_mismatch[c] < 0) first_mismatch[c] = k + 1;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (members[c]) $display(\"CHAIN %0d compared %0d mismatches %0d first %0d\", c, compared[c], mismatches[c], first_mismatch[c]);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for chain in chains:
        lines.append(f"    length[{chain.index}] = {max(chain.flops, 1)};")
        lines.append(f"    inverting[{chain.index}] = 1'b{chain.parity};")
        lines.append(f"    state[{chain.index}] = 32'd{(seed * 7919 + chain.index * 104729 + 1) & 0xFFFFFFFF};")
    lines += ["", "    // resets asserted with every clock running, then released",
              "    repeat (4) pulse(-1);"]
    for port, level in reset_level.items():
        if port in inputs:
            lines.append(f"    {port} = 1'b{1 - level};")
    lines += ["    repeat (2) pulse(-1);", ""]
    for clock, members, cycles in phases:
        mask = sum(1 << c.index for c in members)
        lines.append(f"    $display(\"PHASE {clock} {cycles} cycles\");")
        lines.append(f"    shift({clocks.index(clock)}, {chain_count}'h{mask:x}, {cycles});")
    lines += ["    $display(\"SCAN SHIFT END\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def stub_text(block):
    lines = [f"module {block.name} ("]
    declarations = []
    for port in block.ports:
        span = block.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        kind = block.direction[port]
        declarations.append(f"  {kind} wire {width}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port in block.ports:
        if block.direction[port] == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(args, build, sources, top_file, hierarchy):
    log = build / "simulation.log"
    started = time.time()
    if args.simulator == "verilator":
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        # each block is verilated once for all its instances, which halves the build of the top
        extra = []
        if hierarchy:
            control = build / "hierarchy.vlt"
            control.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in hierarchy))
            extra = ["--hierarchical", str(control)]
        command = ["verilator", "--binary", "--timing"] + extra + ["-j", str(args.threads), "--x-initial", "unique",
                   "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "-Wno-MULTIDRIVEN", "--output-split", "20000", "-CFLAGS", "-O1", "--top-module",
                   "scan_shift_bench", "-Mdir", str(build / "obj"), str(top_file)] + [str(s) for s in sources]
        run = [str(build / "obj" / "Vscan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        if shutil.which("iverilog") is None:
            raise CheckError("iverilog not found")
        command = ["iverilog", "-g2012", "-o", str(build / "bench.vvp"), "-s", "scan_shift_bench", str(top_file)] + [str(s) for s in sources]
        run = ["vvp", "-n", str(build / "bench.vvp")]
    with open(build / "build.log", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    built = time.time()
    if result.returncode != 0:
        raise CheckError(f"the bench did not build, see {build / 'build.log'}")
    with open(log, "w") as handle:
        result = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text()
    if "SCAN SHIFT END" not in text:
        raise CheckError(f"the simulation stopped early (exit {result.returncode}), see {log}")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", text, re.M):
        results[int(match.group(1))] = tuple(int(match.group(i)) for i in (2, 3, 4))
    return results, built - started, time.time() - built


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--design", required=True, help="design file with the clocks and resets")
    parser.add_argument("--netlist", required=True, help="database (.odb) or Verilog netlist of the design")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=PATH",
                        help="hardened block with chains of its own, as database or netlist")
    parser.add_argument("--blocks", choices=["flat", "stubs"], default="flat",
                        help="simulate blocks from their netlists, or as stubs with their chains left out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=3000, help="longest chain allowed, in flops")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--chains-per-block", type=int, default=0,
                        help="top chain i must pass chain i mod N of the block instance i / N, instances in name order")
    parser.add_argument("--break-chain", choices=["si", "se"], help="break one chain in a copy of the netlist")
    parser.add_argument("--break-index", type=int, default=2)
    args = parser.parse_args()

    build = Path(args.out)
    build.mkdir(parents=True, exist_ok=True)
    for stale in ("simulation.log", "build.log"):
        (build / stale).unlink(missing_ok=True)

    design_file = json.loads(Path(args.design).read_text())
    top = design_file["top"]
    clocks = [c["port"] for c in design_file["clocks"]]
    resets = [design_file["reset"]] + design_file.get("more_resets", [])

    # models
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for name in KIT_FILES:
        if not (kit / name).exists():
            raise CheckError(f"missing input {kit / name}")
    for path in (OWN_SEQUENTIAL, REGFILE_MODEL):
        if not path.exists():
            raise CheckError(f"missing input {path}")
    kit_outputs = read_model_directions([kit / name for name in KIT_FILES])
    outputs = dict(kit_outputs)
    outputs.update(read_model_directions([REGFILE_MODEL]))

    # netlists
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        target = build / f"{name}.v"
        write_netlist(path, target, build)
        block, block_chains = load_block(target, name, outputs, args.limit)
        blocks[name] = (block, block_chains, target)
    netlist = build / f"{top}.v"
    write_netlist(args.netlist, netlist, build)
    if args.break_chain:
        broken = build / f"{top}_broken.v"
        change = break_chain(netlist, broken, args.break_chain, args.break_index, args.limit, outputs)
        print(f"scan {top}: broken copy, {change}")
        netlist = broken
    modules = read_netlist(netlist)
    if top not in modules:
        raise CheckError(f"{netlist} defines no module {top}")
    module = modules[top]
    design = Design(module, outputs, {name: entry[0] for name, entry in blocks.items()})
    if design.missing_models:
        raise CheckError(f"no simulation model for {', '.join(sorted(design.missing_models))}")

    # kit models of the scan flops and clock gates
    masters = set(design.masters)
    for block, _, _ in blocks.values():
        masters |= {instance[0] for instance in block.instances}
    for master in sorted(masters):
        if SCAN_FLOP.match(base_name(master)) or CLOCK_GATE.match(base_name(master)):
            if rvt_name(master) not in read_model_directions([kit / KIT_SEQUENTIAL]):
                raise CheckError(f"the kit has no model of {rvt_name(master)}")

    chains, visited = trace_chains(design, {name: entry[1] for name, entry in blocks.items()}, args.limit)
    scan_flops = [n for n in range(len(design.masters)) if design.kind(n) == "scan"]
    plain_flops = sum(1 for master in design.masters if re.match(r"^DFF", base_name(master)))
    # flops left out are counted only when every chain traced to its end
    outside = []
    if all(c.error is None for c in chains):
        outside = [design.names[n] for n in scan_flops if n not in visited]
    failures = 0

    # what is simulated
    simulated = {c.index for c in chains if not c.error}
    if args.blocks == "stubs":
        simulated = {c.index for c in chains if not c.error and not c.segments}
    unknown = [c for c in chains if not c.error and next(iter(c.clocks)) not in clocks]
    for chain in unknown:
        chain.error = f"runs on {next(iter(chain.clocks))}, which the design file does not list as a clock"
        simulated.discard(chain.index)

    # every chain of every block instance must be reached from the top
    unreached = []
    for number, master in enumerate(design.masters):
        if master in blocks:
            for inner, inner_chain in blocks[master][1].items():
                if (number, f"scan_in[{inner}]") not in visited:
                    unreached.append(f"{design.names[number]}.{inner}")
    if args.chains_per_block:
        instances = sorted((n for n, m in enumerate(design.masters) if m in blocks),
                           key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", design.names[n])])
        for chain in chains:
            if chain.error or chain.index >= len(instances) * args.chains_per_block:
                continue
            expected = (design.names[instances[chain.index // args.chains_per_block]], chain.index % args.chains_per_block)
            if [segment[:2] for segment in chain.segments] != [expected]:
                chain.error = f"should pass {expected[0]} chain {expected[1]} alone"

    traced_ok = all(c.error is None for c in chains) and not outside and not unreached
    results = {}
    build_seconds = run_seconds = 0.0
    how = "nothing, since the trace failed"
    if traced_ok:
        sources = [kit / name for name in KIT_FILES]
        if args.simulator == "verilator":
            # The kit's sequential cells are UDP tables with delayed timing-check nets, which Verilator
            # evaluates after a gated clock has already seen the new data, so own models replace them.
            sources = [kit / name for name in KIT_FILES if name != KIT_SEQUENTIAL] + [OWN_SEQUENTIAL]
        sources.append(REGFILE_MODEL)
        for name, (block, _, path) in blocks.items():
            copy = build / f"{name}_sim.v"
            if args.blocks == "flat":
                simulation_copy(path, copy)
            else:
                copy.write_text(stub_text(block))
            sources.append(copy)
        copy = build / f"{top}_sim.v"
        simulation_copy(netlist, copy)
        sources.append(copy)
        bench = build / "scan_shift_bench.sv"
        bench.write_text(bench_text(module, chains, clocks, resets, args.margin, args.seed, simulated))
        hierarchy = sorted(blocks) if args.blocks == "flat" else []
        results, build_seconds, run_seconds = simulate(args, build, sources, bench, hierarchy)
        if blocks:
            how = f"{args.simulator}, blocks {'as flat netlists' if args.blocks == 'flat' else 'as stubs'}"
        else:
            how = args.simulator

    # report
    print(f"scan {top}: {Path(args.netlist)}, {len(chains)} chains, {len(scan_flops)} scan flops and "
          f"{plain_flops} non-scan flops at this level, simulated with {how}")
    for chain in chains:
        clock = ", ".join(sorted(chain.clocks)) or "-"
        through = ""
        if chain.segments:
            through = " via " + ", ".join(f"{name}.{inner} ({flops})" for name, inner, flops in chain.segments)
        if chain.error:
            print(f"chain {chain.index:2d}: FAIL, {chain.error}")
            failures += 1
            continue
        polarity = "inverting" if chain.parity else "non-inverting"
        head = f"chain {chain.index:2d}: {chain.flops:5d} flops, {clock}, {polarity}{through}"
        if chain.index not in simulated:
            if traced_ok and args.blocks == "stubs":
                print(f"{head}: traced, shift left to the block's own check")
            else:
                print(f"{head}: traced, not simulated")
            continue
        result = results.get(chain.index)
        if result is None:
            if traced_ok:
                print(f"{head}: FAIL, no result from the simulation")
                failures += 1
            else:
                print(f"{head}: traced, not simulated")
            continue
        compared, mismatches, first = result
        expected = (2 * max(c.flops for c in chains if c.index in simulated and c.clocks == chain.clocks)
                    + args.margin - chain.flops + 1)
        if mismatches or compared < chain.flops + args.margin or compared != expected:
            print(f"{head}: FAIL, {mismatches} of {compared} bits differ, first after shift {first}")
            failures += 1
        else:
            print(f"{head}: pass, {compared} bits compared")
    if unreached:
        print(f"FAIL: block chains reached from no top chain: {', '.join(unreached[:8])}")
        failures += 1
    if outside:
        print(f"FAIL: {len(outside)} scan flops on no chain, for example {', '.join(outside[:3])}")
        failures += 1
    if traced_ok:
        print(f"bench build {build_seconds:.0f} s, shift {run_seconds:.0f} s, log {build / 'simulation.log'}")
    if failures:
        print(f"scan {top}: FAIL, {failures} {'problem' if failures == 1 else 'problems'}")
        return 1
    print(f"scan {top}: pass, {len(simulated)} chains shifted")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan: FAIL, {error}")
        sys.exit(2)
    except subprocess.TimeoutExpired as error:
        print(f"scan: FAIL, timed out after {error.timeout:.0f} s")
        sys.exit(2)
