#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import fnmatch
import re
import sys
import tempfile
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
# Cells that a chain may pass through: repair and hold buffers, and inverters, among them
# the clock inverters that setup repair also uses as data repeaters
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Instances with their master and pins, and the assign statements, of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        instances[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins) if net})
    return instances, assigns


def trace(instances, assigns, ports, excluded):
    """Follow every chain from its scan_out port back to a scan_in port."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    failures = []
    chains = {}
    seen = set()
    for index in sorted(ports):
        net = f"scan_out[{index}]"
        flops = []
        for _ in range(200000):
            net = assigns.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if net not in drivers:
                failures.append(f"chain {index}: net {net} has no driver after {len(flops)} flops")
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                if name in seen:
                    failures.append(f"chain {index}: {name} is on a chain twice")
                    break
                seen.add(name)
                flops.append(name)
                net = pins.get("SI", "")
            elif REPEATER.match(master) and pin == "Y":
                net = pins.get("A", "")
            else:
                failures.append(f"chain {index}: net {net} is driven by {name} ({master}), not a chain cell")
                break
        else:
            failures.append(f"chain {index}: no scan_in reached")
        flops.reverse()
        chains[index] = flops
        if flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in excluded):
            failures.append(f"chain {index}: ends on {flops[-1]}, a synchronizer stage")
        for flop in flops:
            if any(fnmatch.fnmatchcase(flop, pattern) for pattern in excluded):
                failures.append(f"chain {index}: holds the synchronizer stage {flop}")
    scan = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    missing = scan - seen
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return chains, failures


def check(path, excluded, only=None):
    instances, assigns = read_netlist(path)
    ports = sorted({int(index) for index in re.findall(r"scan_out\[(\d+)\]", " ".join(
        pins.get("Y", "") for master, pins in instances.values()) + " " + " ".join(assigns))})
    if only:
        absent = sorted(set(only) - set(ports))
        if absent:
            print(f"check_scan_chains: FAIL scan_out {absent} not driven by a chain cell in {path}")
            return 1
        ports = sorted(only)
    if not ports:
        print(f"check_scan_chains: no scan_out port is driven in {path}")
        return 1
    print(f"check_scan_chains: {path}, {len(instances)} instances, chains {ports}")
    chains, failures = trace(instances, assigns, ports, excluded)
    for index, flops in chains.items():
        print(f"check_scan_chains: chain {index}: {len(flops)} flops"
              + (f", {flops[0]} first, {flops[-1]} last" if flops else ""))
    for failure in failures:
        print(f"check_scan_chains: FAIL {failure}")
    total = sum(len(flops) for flops in chains.values())
    print(f"check_scan_chains: {len(chains)} chains, {total} flops, "
          + ("passed" if not failures else f"failed {len(failures)} checks"))
    return 1 if failures else 0


def write_case(path, broken):
    """Two chains of three flops each, the second cut in the middle when broken."""
    lines = ["// Generated by scripts/check_scan_chains.py --self-test", "module case (scan_in, scan_out);",
             " input [1:0] scan_in;", " output [1:0] scan_out;"]
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        for flop in range(3):
            source = "n_tie" if broken and chain == 1 and flop == 1 else previous
            lines.append(f" SDFHx1_ASAP7_75t_R \\c{chain}_f{flop}  (.CLK(clk), .D(d), .SE(se), .SI({source}), "
                         f".QN(q{chain}_{flop}));")
            previous = f"q{chain}_{flop}"
        lines.append(f" BUFx2_ASAP7_75t_L scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append(" TIELOx1_ASAP7_75t_R tie (.L(n_tie));")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.v"
        bad = Path(folder) / "bad.v"
        write_case(good, False)
        write_case(bad, True)
        passed = check(good, []) == 0
        failed = check(bad, []) == 1
        named = check(good, [], [0, 1]) == 0 and check(bad, [], [0, 1]) == 1 and check(good, [], [0, 1, 2]) == 1
    if passed and failed and named:
        print("check_scan_chains: self-test passed: whole chains pass, and a cut chain or a named chain without "
              "a driver fails")
        return 0
    print("check_scan_chains: self-test FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_out to scan_in.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--exclude", nargs="*", default=["*sync_stage*"])
    parser.add_argument("--chains", nargs="*", type=int,
                        help="trace only these chains, such as the top's own beside the partitions'")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.netlist:
        parser.error("a netlist is needed")
    return check(args.netlist, args.exclude, args.chains)


if __name__ == "__main__":
    sys.exit(main())
