#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

TIME_LIMIT = 900
CHAIN_LIMIT = 200000

# Kit cell models, and the threshold voltages that the kit gives no model of
CELL_FILES = ["stdcell/asap7sc7p5t_AO_RVT_TT_201020.v", "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v", "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "stdcell/empty.v"]
KIT_SUFFIX = "_ASAP7_75t_R"
COPIED_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:=#])|(\S)")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
DATA_LINE = re.compile(r"^(\S+) (\d+) ([01xXzZ]+)$")
PROGRESS_LINE = re.compile(r"^(\S+) shifted (\d+) of (\d+) cycles$")


def report(text):
    print(f"scan_sim: {text}", flush=True)


# Pattern that every chain carries
# Alternating bits and pairs exercise both transitions in every flop, the walking one and zero
# fix the arrival to the cycle, and a tail seeded by the chain number tells the chains apart.
def pattern(chain):
    bits = [index % 2 for index in range(32)]
    bits += [(index // 2) % 2 for index in range(32)]
    bits += [0] * 16 + [1] + [0] * 16
    bits += [1] * 16 + [0] + [1] * 16
    state = (0x5A ^ (chain * 0x1D + 1)) & 0x7F or 1
    for _ in range(64):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("other", other)


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(Path(path).read_text(errors="replace")))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise ValueError(f"{self.path}: expected '{expected}' at token {self.position}, found '{item[1]}'")
        self.position += 1
        return item

    def bit_select(self, name):
        if self.peek()[1] == "[" and self.peek(1)[0] == "number" and self.peek(2)[1] == "]":
            self.take()
            number = self.take()[1]
            self.take()
            return f"{name}[{number}]"
        return name

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # Read a net expression as a list of bits, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in digits.lower()]
        if kind == "name":
            self.take()
            name = self.bit_select(value)
            if name == value and value in module.ranges:
                msb, lsb = module.ranges[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        raise ValueError(f"{self.path}: unreadable net expression at '{value}'")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise ValueError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                bounds = self.range()
                while self.peek()[1] != ";":
                    item = self.take()
                    if item[0] == "name":
                        module.ports[item[1]] = value
                        module.port_order.append(item[1])
                        if bounds:
                            module.ranges[item[1]] = bounds
                self.take(";")
            elif value in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.take()
                bounds = self.range()
                while self.peek()[1] != ";":
                    item = self.take()
                    if item[0] == "name" and bounds:
                        module.ranges[item[1]] = bounds
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            elif kind == "name":
                self.instance(module)
            else:
                raise ValueError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.bit_select(self.take()[1])
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_netlist(path):
    parser = Parser(path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


# Bits of an instance's pins, by pin and bit name
def pin_bits(pins, submodule):
    bits = {}
    for pin, nets in pins.items():
        if not nets:
            continue
        if len(nets) == 1 and (submodule is None or pin not in submodule.ranges):
            bits[pin] = nets[0]
            continue
        msb, lsb = submodule.ranges[pin] if submodule and pin in submodule.ranges else (len(nets) - 1, 0)
        step = -1 if msb >= lsb else 1
        indices = list(range(msb, lsb + step, step))
        if len(indices) != len(nets):
            raise ValueError(f"pin {pin} carries {len(nets)} bits for a port of {len(indices)}")
        for index, net in zip(indices, nets):
            bits[f"{pin}[{index}]"] = net
    return bits


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.segments = []
        self.length = 0
        self.inversions = 0
        self.buffers = 0
        self.inverters = 0
        self.clocks = set()
        self.failure = None


class Level:
    """One level's netlist, with its scan chains traced from scan_out back to scan_in."""

    def __init__(self, module, submodules):
        self.module = module
        self.instances = {}
        for name, (master, pins) in module.instances.items():
            self.instances[name] = (master, pin_bits(pins, submodules.get(master)))
        self.drivers = {}
        self.shorted = set()
        for name, (master, pins) in self.instances.items():
            submodule = submodules.get(master)
            for pin, net in pins.items():
                port = pin.split("[")[0]
                if (submodule and submodule.ports.get(port) == "output") or (not submodule and pin in CELL_OUTPUTS):
                    if net in self.drivers:
                        self.shorted.add(net)
                    self.drivers[net] = (name, pin)
        self.roots = {}

    def resolve(self, net):
        for _ in range(64):
            if net not in self.module.assigns:
                return net
            net = self.module.assigns[net]
        return net

    def is_input(self, net):
        return self.module.ports.get(net.split("[")[0]) == "input"

    # Follow a clock net back through buffers, inverters and clock gates to an input port
    def clock_root(self, net):
        start = net
        for _ in range(64):
            net = self.resolve(net)
            if net in self.roots:
                break
            if self.is_input(net):
                self.roots[start] = net
                return net
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A", "")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK", "")
            else:
                return None
        root = self.roots.get(net)
        self.roots[start] = root
        return root

    def trace(self, sub_chains):
        """Trace every chain, with the chains of each submodule instance as traced in its own netlist."""
        bounds = self.module.ranges.get("scan_out", (0, 0) if "scan_out" in self.module.ports else None)
        indices = range(min(bounds), max(bounds) + 1) if bounds else []
        chains = {}
        seen = set()
        used_segments = set()
        for index in indices:
            chain = Chain(index)
            chains[index] = chain
            net = f"scan_out[{index}]"
            steps = 0
            while chain.failure is None:
                steps += 1
                if steps > CHAIN_LIMIT:
                    chain.failure = f"no scan_in reached after {CHAIN_LIMIT} cells"
                    break
                net = self.resolve(net)
                match = SCAN_PORT.match(net)
                if match and match.group(1) == "in":
                    if int(match.group(2)) != index:
                        chain.failure = f"reaches scan_in[{match.group(2)}]"
                    break
                if net not in self.drivers:
                    chain.failure = f"net {net} has no driver after {chain.length} flops"
                    break
                if net in self.shorted:
                    chain.failure = f"net {net} has more than one driver"
                    break
                name, pin = self.drivers[net]
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "QN":
                    if name in seen:
                        chain.failure = f"{name} is on a chain twice"
                        break
                    seen.add(name)
                    chain.flops.append(name)
                    chain.length += 1
                    chain.inversions += 1
                    root = self.clock_root(pins.get("CLK", ""))
                    chain.clocks.add(root)
                    net = pins.get("SI", "")
                elif BUFFER.match(master):
                    chain.buffers += 1
                    net = pins.get("A", "")
                elif INVERTER.match(master):
                    chain.inverters += 1
                    chain.inversions += 1
                    net = pins.get("A", "")
                elif master in sub_chains and SCAN_PORT.match(pin):
                    number = int(SCAN_PORT.match(pin).group(2))
                    inner = sub_chains[master].get(number)
                    if inner is None or inner.failure:
                        chain.failure = f"passes through {name} chain {number}, which is not traced"
                        break
                    if (name, number) in used_segments:
                        chain.failure = f"passes through {name} chain {number} twice"
                        break
                    used_segments.add((name, number))
                    chain.segments.append((name, number, inner.length))
                    chain.length += inner.length
                    chain.inversions += inner.inversions
                    chain.buffers += inner.buffers
                    chain.inverters += inner.inverters
                    inner_clock = next(iter(inner.clocks))
                    chain.clocks.add(self.clock_root(pins.get(inner_clock, "")))
                    net = pins.get(f"scan_in[{number}]", "")
                else:
                    chain.failure = f"net {net} is driven by {name} ({master}), not a chain cell"
            if chain.failure is None and len(chain.clocks) != 1:
                listed = ", ".join(sorted(str(clock) for clock in chain.clocks)) or "none"
                chain.failure = f"its flops are clocked from {listed}, not one clock port"
            chain.flops.reverse()
            chain.segments.reverse()

        failures = []
        scan = {name for name, (master, pins) in self.instances.items() if SCAN_FLOP.match(master)}
        if scan - seen:
            missing = sorted(scan - seen)
            failures.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
        for name, (master, pins) in self.instances.items():
            if master in sub_chains:
                for number in sub_chains[master]:
                    if (name, number) not in used_segments:
                        failures.append(f"{name} chain {number} is on no chain of this level")
        return chains, failures


def trace_level(path, top, sub_chains, submodules):
    modules = read_netlist(path)
    if top not in modules:
        raise ValueError(f"{path} holds no module {top}")
    level = Level(modules[top], submodules)
    chains, failures = level.trace(sub_chains)
    return modules, level, chains, failures


def report_trace(top, level, chains, failures):
    report(f"{top}: {len(level.instances)} instances, {len(chains)} chains traced from scan_out to scan_in")
    for index, chain in chains.items():
        clock = next(iter(chain.clocks)) if len(chain.clocks) == 1 else "?"
        inside = "".join(f", {length} in {name} chain {number}" for name, number, length in chain.segments)
        parity = "inverting" if chain.inversions % 2 else "not inverting"
        if chain.failure:
            report(f"chain {index}: not traced, {chain.failure}")
        else:
            report(f"chain {index} on {clock}: {chain.length} flops{inside}, {chain.buffers} buffers, "
                   f"{chain.inverters} inverters, {parity}")
    if failures:
        report(f"{top}: {len(failures)} structure failure{'s' if len(failures) != 1 else ''}, listed at the end")


# Simulation inputs
def cell_library(kit, folder):
    files = []
    names = set()
    for relative in CELL_FILES:
        path = Path(kit) / relative
        if not path.is_file():
            raise FileNotFoundError(f"no cell models at {path}")
        files.append(path)
        text = path.read_text(errors="replace")
        names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        for suffix in COPIED_SUFFIXES:
            copy = folder / f"{path.stem}_{suffix.split('_')[-1]}.v"
            copy.write_text(f"// Generated by scripts/scan_sim.py from {path}\n" + text.replace(KIT_SUFFIX, suffix))
            files.append(copy)
    names.update(name.replace(KIT_SUFFIX, suffix) for name in list(names) for suffix in COPIED_SUFFIXES)
    return files, names


# Empty shells for the macros, whose pins are taken from their instances
def macro_shells(modules, known, path):
    widths = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            if master in known or master in modules:
                continue
            for pin, nets in pins.items():
                widths.setdefault(master, {})
                widths[master][pin] = max(widths[master].get(pin, 1), len(nets))
    lines = ["// Generated by scripts/scan_sim.py: macros hold no scan flop, so they are left empty"]
    for master in sorted(widths):
        pins = widths[master]
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin, width in pins.items():
            lines.append(f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{pin};")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return sorted(widths)


def write_bench(module, chains, phases, folder):
    width = max(chains) + 1
    clocks = sorted({phase["clock"] for phase in phases})
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines = ["// Generated by scripts/scan_sim.py", "`timescale 1ns/1ps", "module scan_sim_tb;",
             f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;"]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines.append(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    for number, phase in enumerate(phases):
        lines.append(f"  logic [{width - 1}:0] stimulus_{number} [0:{phase['cycles'] - 1}];")
    lines += ["", "  initial begin"]
    for number, phase in enumerate(phases):
        clock = phase["clock"]
        cycles = phase["cycles"]
        lines += [
            f"    $readmemb(\"{phase['file']}\", stimulus_{number});",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      scan_in = stimulus_{number}[cycle];",
            "      #2;",
            f"      $display(\"scan_sim: {clock} %0d %b\", cycle, scan_out);",
            f"      {clock} = 1'b1;",
            "      #5;",
            f"      {clock} = 1'b0;",
            "      #3;",
            f"      if ((cycle + 1) % 1000 == 0 || cycle + 1 == {cycles})",
            f"        $display(\"scan_sim: {clock} shifted %0d of {cycles} cycles\", cycle + 1);",
            "    end",
            "    scan_in = '0;",
        ]
    lines += ["    $display(\"scan_sim: bench done\");", "    $finish;", "  end", "endmodule"]
    path = folder / "scan_sim_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def plan_phases(chains, folder):
    """One phase for each clock, in which only that clock pulses and its chains shift."""
    width = max(chains) + 1
    by_clock = {}
    for index, chain in chains.items():
        if chain.failure is None:
            by_clock.setdefault(next(iter(chain.clocks)), []).append(index)
    phases = []
    for clock, members in sorted(by_clock.items(), key=lambda item: min(item[1])):
        cycles = max(chains[index].length for index in members) + len(pattern(0))
        rows = [[0] * width for _ in range(cycles)]
        for index in members:
            for cycle, bit in enumerate(pattern(index)):
                rows[cycle][width - 1 - index] = bit
        path = folder / f"stimulus_{clock}.mem"
        path.write_text("".join("".join(str(bit) for bit in row) + "\n" for row in rows))
        phases.append({"clock": clock, "chains": members, "cycles": cycles, "file": str(path.resolve())})
    return phases


def simulate(simulator, files, threads, folder):
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    log_path = folder / "scan_sim.log"
    command = shlex.split(simulator) + [str(file_list.resolve()), "scan_sim_tb", str(threads)]
    if Path(command[0]).is_file():
        command[0] = str(Path(command[0]).resolve())
    report(f"running the simulator on {len(files)} files, log {log_path}")
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            report(f"FAIL the simulator did not start: {error}")
            return None, log_path

        # Kill a silent run too, since the log is read line by line
        timer = threading.Timer(TIME_LIMIT, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_sim: ") and PROGRESS_LINE.match(line[len("scan_sim: "):].strip()):
                print(f"{line.rstrip()} ({time.monotonic() - started:.0f} s)", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        report(f"FAIL the simulator ran past {TIME_LIMIT} s")
        return None, log_path
    report(f"simulator exited with {status} after {time.monotonic() - started:.0f} s")
    return status, log_path


def judge(log_path, status, chains, phases):
    failures = []
    width = max(chains) + 1
    samples = {phase["clock"]: {} for phase in phases}
    done = False
    for number, raw in enumerate(Path(log_path).read_text(errors="replace").splitlines(), 1):
        if not raw.startswith("scan_sim: "):
            continue
        text = raw[len("scan_sim: "):].strip()
        match = DATA_LINE.match(text)
        if match and match.group(1) in samples and len(match.group(3)) == width:
            samples[match.group(1)][int(match.group(2))] = match.group(3).lower()
        elif PROGRESS_LINE.match(text):
            pass
        elif text == "bench done":
            done = True
        else:
            failures.append(f"log line {number} is not understood: {text}")
    if status is None:
        failures.append("the simulation did not finish")
    elif status != 0:
        failures.append(f"the simulator exited with {status}")
    if not done:
        failures.append("the bench did not reach its end")

    passed = 0
    for phase in phases:
        clock = phase["clock"]
        lines = samples[clock]
        if sorted(lines) != list(range(phase["cycles"])):
            failures.append(f"{clock}: {len(lines)} of {phase['cycles']} cycles sampled")
            continue
        for index in phase["chains"]:
            chain = chains[index]
            position = width - 1 - index
            stream = [lines[cycle][position] for cycle in range(phase["cycles"])]
            flip = chain.inversions % 2
            expected = [str(bit ^ flip) for bit in pattern(index)]
            first_known = next((cycle for cycle, bit in enumerate(stream) if bit in "01"), None)
            window = stream[chain.length:chain.length + len(expected)]
            wrong = [offset for offset, (seen, want) in enumerate(zip(window, expected)) if seen != want]
            problems = []
            if first_known is None:
                problems.append("scan_out stays X")
            elif first_known != chain.length:
                problems.append(f"the first known bit leaves at cycle {first_known}, not {chain.length}")
            if first_known is not None and wrong:
                offset = wrong[0]
                problems.append(f"{len(wrong)} of {len(expected)} pattern bits wrong, the first at cycle "
                                f"{chain.length + offset} (saw {window[offset]}, expected {expected[offset]})")
            if problems:
                failures.append(f"chain {index} on {clock}: " + ", ".join(problems))
            else:
                passed += 1
                report(f"chain {index} on {clock}: pass, {len(expected)} pattern bits out at cycles "
                       f"{chain.length} to {chain.length + len(expected) - 1}"
                       f"{', inverted' if flip else ''}")
    return passed, failures


def run_level(args):
    top = args.top
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + ([args.bank_netlist] if args.bank_netlist else []):
        if not Path(path).is_file():
            report(f"FAIL no netlist at {path}")
            return 1

    # Trace the partition first, then the level itself
    started = time.monotonic()
    sub_chains = {}
    submodules = {}
    extra_modules = {}
    failures = []
    try:
        if args.bank_netlist:
            bank_modules, bank_level, bank_chains, bank_failures = trace_level(args.bank_netlist, "slc_bank", {}, {})
            report_trace("slc_bank", bank_level, bank_chains, bank_failures)
            failures += [f"slc_bank: {failure}" for failure in bank_failures]
            failures += [f"slc_bank chain {index}: not traced" for index, chain in bank_chains.items() if chain.failure]
            sub_chains["slc_bank"] = bank_chains
            submodules["slc_bank"] = bank_modules["slc_bank"]
            extra_modules = bank_modules
        modules, level, chains, level_failures = trace_level(args.netlist, top, sub_chains, submodules)
    except (ValueError, OSError) as error:
        report(f"FAIL the netlist was not read: {error}")
        return 1
    report_trace(top, level, chains, level_failures)
    report(f"traced in {time.monotonic() - started:.0f} s")
    failures += level_failures
    failures += [f"chain {index}: not traced, {chain.failure}" for index, chain in chains.items() if chain.failure]
    if not chains:
        failures.append("no scan_out port")
        return finish(top, 0, 0, failures)

    # Build the bench and run it
    try:
        (folder / "cells").mkdir(exist_ok=True)
        cells, known = cell_library(args.kit, folder / "cells")
    except OSError as error:
        report(f"FAIL {error}")
        return 1
    all_modules = dict(extra_modules)
    all_modules.update(modules)
    missing = sorted({master for module in all_modules.values() for master, pins in module.instances.values()
                      if STANDARD_CELL.match(master) and master not in known})
    if missing:
        failures.append(f"no cell model for {', '.join(missing)}")
        return finish(top, 0, len(chains), failures)
    shells = macro_shells(all_modules, known, folder / "macros.v")
    if shells:
        report(f"empty macro shells: {', '.join(shells)}")
    phases = plan_phases(chains, folder)
    for phase in phases:
        report(f"phase on {phase['clock']}: chains {', '.join(str(index) for index in phase['chains'])}, "
               f"{phase['cycles']} cycles")
    bench = write_bench(modules[top], chains, phases, folder)
    netlists = [args.netlist] + ([args.bank_netlist] if args.bank_netlist else [])
    status, log_path = simulate(args.simulator, cells + [folder / "macros.v"] + netlists + [bench], args.threads,
                                folder)
    passed, sim_failures = judge(log_path, status, chains, phases)
    failures += sim_failures
    return finish(top, passed, len(chains), failures)


def finish(top, passed, total, failures):
    for failure in failures:
        report(f"FAIL {failure}")
    if failures:
        report(f"{top}: {passed} of {total} chains shift, failed {len(failures)} "
               f"check{'s' if len(failures) != 1 else ''}")
        return 1
    report(f"{top}: pass, all {total} chains shift their pattern at their traced length")
    return 0


# Cut one flop's pin in a copy of a netlist
def cut_flop(text, flop, pin):
    if re.fullmatch(r"[A-Za-z_]\w*", flop):
        name = r"\s" + re.escape(flop) + r"\s*\("
    else:
        name = r"\\" + re.escape(flop) + r"\s+\("
    match = re.search(name, text)
    if match is None:
        raise ValueError(f"{flop} not found")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    if pin == "SI":
        output = re.search(r"\.QN\s*\(([^()]*)\)", statement)
        if output is None:
            raise ValueError(f"{flop} has no QN pin to loop back")
        changed = re.sub(r"\.SI\s*\([^()]*\)", f".SI({output.group(1)})", statement)
    else:
        changed = re.sub(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", statement)
    if changed == statement:
        raise ValueError(f"{flop} has no {pin} pin to cut")
    report(f"cut {flop}: {pin} " + ("from its own QN" if pin == "SI" else "held at 0"))
    return text[:match.end()] + changed + text[end:]


def middle_flop(chains, index):
    chain = chains.get(index)
    if chain is None or chain.failure or not chain.flops:
        raise ValueError(f"chain {index} is not traced, so it cannot be cut")
    return chain.flops[len(chain.flops) // 2]


# Cut two chains in copies of the netlists
# One flop takes its scan input from its own output, which the trace must find, and another
# keeps its place but loses scan_en, which only the simulation can find. At the top the first
# cut is in chain 16 and the second in the partition's chain 2, so the top's chains 2, 6, 10
# and 14 must all fail their shift.
def run_fails(args):
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + ([args.bank_netlist] if args.bank_netlist else []):
        if not Path(path).is_file():
            report(f"-fails FAILED: no netlist at {path}")
            return 1
    command = [sys.executable, str(Path(__file__).resolve()), "--top", args.top, "--out", str(folder / "run"),
               "--simulator", args.simulator, "--threads", str(args.threads), "--kit", str(args.kit)]
    try:
        if args.top == "slc_bank":
            modules, level, chains, failures = trace_level(args.netlist, "slc_bank", {}, {})
            text = Path(args.netlist).read_text()
            text = cut_flop(text, middle_flop(chains, 1), "SI")
            text = cut_flop(text, middle_flop(chains, 2), "SE")
            cut = folder / "slc_bank_cut.v"
            cut.write_text(text)
            command += ["--netlist", str(cut)]
            untraced, wrong = [1], [2]
        else:
            bank_modules, bank_level, bank_chains, failures = trace_level(args.bank_netlist, "slc_bank", {}, {})
            modules, level, chains, failures = trace_level(args.netlist, "slc_top", {"slc_bank": bank_chains},
                                                           {"slc_bank": bank_modules["slc_bank"]})
            top_cut = folder / "slc_top_cut.v"
            top_cut.write_text(cut_flop(Path(args.netlist).read_text(), middle_flop(chains, 16), "SI"))
            bank_cut = folder / "slc_bank_cut.v"
            bank_cut.write_text(cut_flop(Path(args.bank_netlist).read_text(), middle_flop(bank_chains, 2), "SE"))
            command += ["--netlist", str(top_cut), "--bank-netlist", str(bank_cut)]
            untraced, wrong = [16], [2, 6, 10, 14]
    except (ValueError, OSError) as error:
        report(f"-fails FAILED: the netlist was not cut: {error}")
        return 1

    lines = []
    with open(folder / "run.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            print(f"  {line.rstrip()}", flush=True)
        process.wait()
    found_untraced = [index for index in untraced if any(f"FAIL chain {index}: not traced" in line for line in lines)]
    found_wrong = [index for index in wrong if any(f"FAIL chain {index} on " in line for line in lines)]
    others = [index for index in chains if index not in untraced + wrong]
    passing = [index for index in others if any(re.search(rf"chain {index} on \S+: pass", line) for line in lines)]
    if process.returncode != 0 and found_untraced == untraced and found_wrong == wrong and passing == others:
        shifted = f"chains {', '.join(map(str, wrong))} fail" if len(wrong) > 1 else f"chain {wrong[0]} fails"
        report(f"-fails passed: chain {', '.join(map(str, untraced))} fails its trace, {shifted} the shift, "
               f"and the other {len(others)} pass")
        return 0
    report(f"-fails FAILED: exit {process.returncode}, trace failures found for chains {found_untraced} of "
           f"{untraced}, shift failures for {found_wrong} of {wrong}, {len(passing)} of {len(others)} others pass")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist and "
                                                 "check it at scan_out after the traced length.")
    parser.add_argument("--top", required=True, choices=["slc_bank", "slc_top"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--bank-netlist", type=Path, help="partition netlist linked under the top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM_RUN"),
                        help="command that takes a file list, a top and a thread count")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "verilog")
    parser.add_argument("--fails", action="store_true", help="cut two chains in copies and expect the check to fail")
    args = parser.parse_args()
    if not args.simulator:
        report("FAIL no simulator command (--simulator or NETLIST_SIM_RUN)")
        return 1
    if args.top == "slc_top" and not args.bank_netlist:
        report("FAIL the top needs the partition's netlist (--bank-netlist)")
        return 1
    return run_fails(args) if args.fails else run_level(args)


if __name__ == "__main__":
    sys.exit(main())
