#!/usr/bin/env python3
"""Hand-off views of the cluster"""

import argparse
import hashlib
import json
import mmap
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan_chains  # noqa: E402
import scan_sim  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
TOP = "slc_top"
BANK = "slc_bank"


def report(text):
    print(f"handoff: {text}", flush=True)


class View:
    def __init__(self, name, what, source, check, corners=()):
        self.name = name
        self.what = what
        self.source = Path(source)
        self.check = check
        self.corners = list(corners)


# Check what a view holds
# Each check reads only the head and tail of a text view, enough to tell a cut or foreign file.
def text_ends(path, size=65536):
    with open(path, "rb") as file:
        head = file.read(size).decode(errors="replace")
        file.seek(max(0, os.path.getsize(path) - size))
        tail = file.read().decode(errors="replace")
    return head, tail


def check_gds(path, cells):
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            return "has no GDS header record"
        if not data[-4096:].rstrip(b"\0").endswith(b"\x00\x04\x04"):
            return "does not end with an ENDLIB record, so it is cut"
        for cell in cells:
            name = cell.encode() + (b"\0" if len(cell) % 2 else b"")
            if data.find((len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name) < 0:
                return f"holds no cell {cell}"
    return None


def check_text(head_patterns, tail_patterns=(), anywhere=()):
    def check(path):
        head, tail = text_ends(path)
        for pattern in head_patterns:
            if not re.search(pattern, head, re.M):
                return f"does not start as expected (no {pattern!r} in its head)"
        for pattern in tail_patterns:
            if not re.search(pattern, tail, re.M):
                return f"is cut or foreign (no {pattern!r} in its tail)"
        if anywhere:
            with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
                for pattern in anywhere:
                    if not re.search(pattern.encode(), data):
                        return f"holds no {pattern!r}"
        return None
    return check


def netlist_check(module):
    return check_text([rf"^module {module} \("], [r"^endmodule\s*$"])


def spef_check(design):
    return check_text([r"^\*SPEF", rf'^\*DESIGN "{design}"'], [r"\S"])


# List the views of a layout
def spef_views(level, results, work):
    flow = {corner: results / f"6_final.{corner.lower()}.spef" for corner in CORNERS}
    written = {corner: path for corner, path in flow.items() if path.exists()}
    views = []
    shared = []
    for corner in CORNERS:
        if corner in written:
            source, how = written[corner], "written by the flow"
        elif (work / f"{level}_{corner}.spef").exists() or written:
            source, how = work / f"{level}_{corner}.spef", "extracted for the hand-off"
        else:
            shared.append(corner)
            continue
        views.append(View(f"{level}_{corner}.spef", f"parasitics of {level} at {corner}, {how}", source,
                          spef_check(level), [corner]))
    if shared:
        views.append(View(f"{level}.spef", f"parasitics of {level}, one extraction for {', '.join(shared)} "
                          "(the kit has one set of extraction rules)", results / "6_final.spef", spef_check(level),
                          shared))
    return views


def plan(args):
    views = [
        View(f"{TOP}.gds", "merged GDS of the top with the four partitions", args.top_results / "6_final.gds",
             lambda path: check_gds(path, [TOP, BANK])),
        View(f"{TOP}.lef", "abstract of the top, written from its final database", args.work / f"{TOP}.lef",
             check_text([rf"^MACRO {TOP}\s*$"], [rf"^END {TOP}\s*$", r"^END LIBRARY"])),
    ]
    for corner in CORNERS:
        views.append(View(f"{TOP}_{corner}.lib", f"timing view of the top at {corner}", args.work / f"{TOP}_{corner}.lib",
                          check_text([rf"^library\s*\(\s*{TOP}_{corner}\s*\)"], [r"}\s*$"],
                                     [rf"cell\s*\(\s*\"?{TOP}\"?\s*\)"]), [corner]))
    views.append(View(f"{TOP}.v", "final netlist of the top", args.top_results / "6_final.v", netlist_check(TOP)))
    views.append(View(f"{BANK}.v", "final netlist of the partition, for all four copies",
                      args.bank_results / "6_final.v", netlist_check(BANK)))
    views += spef_views(TOP, args.top_results, args.work)
    views += spef_views(BANK, args.bank_results, args.work)
    modes = sorted(args.constraints.glob(f"{TOP}.*.sdc"))
    for path in modes:
        mode = path.name.split(".")[1]
        views.append(View(path.name, f"constraints of the {mode} mode", path,
                          check_text([r"^create_clock "])))
    return views, [path.name.split(".")[1] for path in modes]


def check_views(views, modes):
    failures = []
    if not modes:
        failures.append("no mode constraints (slc_top.MODE.sdc) were found")
    for view in views:
        if not view.source.exists():
            failures.append(f"{view.name} is missing: {view.source} does not exist")
            continue
        if view.source.stat().st_size == 0:
            failures.append(f"{view.name} is empty: {view.source}")
            continue
        try:
            problem = view.check(view.source)
        except (OSError, ValueError) as error:
            problem = f"was not read ({error})"
        if problem:
            failures.append(f"{view.name} {problem}: {view.source}")
        else:
            report(f"found {view.name} ({view.source.stat().st_size:,} bytes) from {view.source}")
    return failures


# Trace the scan chains from the netlists
def scan_chains(top_netlist, bank_netlist):
    started = time.monotonic()
    failures = []
    instances, assigns = check_scan_chains.read_netlist(bank_netlist)
    ports = sorted({int(index) for index in re.findall(r"scan_out\[(\d+)\]", " ".join(
        pins.get("Y", "") for master, pins in instances.values()) + " " + " ".join(assigns))})
    flat, flat_failures = check_scan_chains.trace(instances, assigns, ports, ["*sync_stage*"])
    failures += [f"{BANK}: {failure}" for failure in flat_failures]

    modules, level, bank_chains, bank_failures = scan_sim.trace_level(bank_netlist, BANK, {}, {})
    failures += [f"{BANK}: {failure}" for failure in bank_failures]
    for index, chain in bank_chains.items():
        if chain.failure:
            failures.append(f"{BANK} chain {index}: {chain.failure}")
        elif len(flat.get(index, [])) != chain.length:
            failures.append(f"{BANK} chain {index}: {len(flat.get(index, []))} flops by check_scan_chains.py, "
                            f"{chain.length} by the hierarchical trace")
    top_modules, top_level, chains, top_failures = scan_sim.trace_level(
        top_netlist, TOP, {BANK: bank_chains}, {BANK: modules[BANK]})
    failures += [f"{TOP}: {failure}" for failure in top_failures]

    rows = []
    for index, chain in chains.items():
        if chain.failure:
            failures.append(f"{TOP} chain {index}: {chain.failure}")
            continue
        through = ", ".join(f"{name} chain {number}" for name, number, length in chain.segments) or "top only"
        rows.append([str(index), f"scan_in[{index}]", f"scan_out[{index}]", next(iter(chain.clocks)),
                     str(chain.length), through, "yes" if chain.inversions % 2 else "no"])
    if not chains:
        failures.append(f"{TOP} has no scan_out port")
    report(f"traced {len(rows)} chains of {TOP} through {len(bank_chains)} chains of each partition in "
           f"{time.monotonic() - started:.0f} s")
    return rows, failures


# Read the supply pins and their sign-off figures
def supply_pins(lef):
    pins = {}
    name = None
    use = None
    layer = None
    for line in Path(lef).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use, layer = words[1], None, None
        elif name and words[0] == "USE":
            use = words[1]
            if use in ("POWER", "GROUND"):
                pins[name] = {"use": use.lower(), "layers": {}}
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name in pins and words[0] in ("RECT", "POLYGON"):
            pins[name]["layers"][layer] = pins[name]["layers"].get(layer, 0) + 1
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return pins


PERCENT_DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)")
LOG_FIGURE = re.compile(r"^(Total power|Supply voltage)\s*:\s*([-+\d.eE]+)")


def read_report(path):
    report_path = Path(path) / "report.json"
    if not report_path.is_file():
        return None, f"no sign-off report at {report_path}"
    try:
        return json.loads(report_path.read_text()), None
    except (OSError, ValueError) as error:
        return None, f"{report_path} is not readable ({error})"


# Take a level's sign-off figures only when the run read this layout
# The drop and power analyses read the final DEF, so it is compared first, and the GDS where
# the report records no DEF.
def layout_report(signoff_dir, level, results):
    signoff, why = read_report(signoff_dir / level)
    if signoff is None:
        return None, why
    recorded = signoff.get("inputs", {})
    for name in ("6_final.def", "6_final.gds"):
        keys = [key for key in recorded if key.endswith(f"{level}/base/{name}")]
        if not keys:
            continue
        path = Path(results) / name
        if not path.is_file():
            return None, f"{path} is missing, so the sign-off run of {level} cannot be matched to this layout"
        if digest(path) != recorded[keys[0]]:
            return None, f"the sign-off run of {level} read another {name} than {path}"
        return signoff, None
    return None, f"the sign-off report of {level} records neither its DEF nor its GDS"


def rail_drop(signoff, rail):
    check = signoff.get("checks", {}).get("ir", {})
    for item in check.get("items", []):
        if item.get("name") in (f"drop/{rail}", rail):
            match = PERCENT_DROP.match(str(item.get("text", "")))
            if match:
                return {"drop_pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                        "drop_mv": float(match.group(3)), "worst_at": match.group(4), "status": item.get("status")}
            raise ValueError(f"the ir item {item.get('name')} is not understood: {item.get('text')!r}")
    return None


def rail_log(path):
    values = {}
    for line in Path(path).read_text(errors="replace").splitlines() if Path(path).is_file() else []:
        match = LOG_FIGURE.match(line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        raise LookupError(f"{path} gives no total power and supply voltage")
    return values


def level_rail(signoff, signoff_dir, level, rail, pins):
    drop = rail_drop(signoff, rail)
    if drop is None:
        raise LookupError(f"the sign-off report of {level} has no ir item for {rail}")
    power = rail_log(signoff_dir / level / "ir" / f"{rail}.log")["Total power"]
    supply = max(rail_log(signoff_dir / level / "ir" / f"{name}.log")["Supply voltage"] for name in pins
                 if pins[name]["use"] == "power")
    if supply <= 0:
        raise LookupError(f"the ir logs of {level} give no supply voltage above 0 V")
    # The ground rail returns the current that the supply draws, so both take the supply's voltage.
    run = next((item.get("text") for item in signoff.get("checks", {}).get("power", {}).get("items", [])
                if item.get("name") == "total"), "not stated")
    return dict(drop, current_ma=1000 * power / supply, power_mw=1000 * power, supply_v=supply, power_run=run)


def supplies(lef, signoff_dir, top_results, bank_results, copies):
    pins = supply_pins(lef)
    rows = []
    missing = []
    top_report, top_why = layout_report(signoff_dir, TOP, top_results)
    bank_report, bank_why = layout_report(signoff_dir, BANK, bank_results)
    for rail, pin in sorted(pins.items()):
        row = {"pin": rail, "use": pin["use"], "shapes": sum(pin["layers"].values()),
               "layers": ", ".join(f"{layer} ({count})" for layer, count in sorted(pin["layers"].items()))}
        for level, signoff, why in ((TOP, top_report, top_why), (BANK, bank_report, bank_why)):
            try:
                if signoff is None:
                    raise LookupError(why)
                row[level] = level_rail(signoff, signoff_dir, level, rail, pins)
            except (LookupError, ValueError, OSError) as error:
                missing.append(f"{rail} current and drop of {level}: {error}")
        # Sign-off of the top counts each partition at its view's power, which is none, so the
        # cluster's current adds each copy's own, and the drops add as in make ir-sum.
        if TOP in row and BANK in row:
            row["cluster_current_ma"] = row[TOP]["current_ma"] + copies * row[BANK]["current_ma"]
            row["sum_drop_pct"] = row[TOP]["drop_pct"] + row[BANK]["drop_pct"]
        rows.append(row)
    return rows, missing, list(pins)


# Read the clock report's insertion and skew
REPORT_INPUT = re.compile(r"^clock_report: (top netlist|bank netlist|top SPEF|bank SPEF) (\S+)$")
REPORT_LEVEL = re.compile(r"^clock_report: (SS|TT|FF) (\S+)\s+(\d+) clock pins, insertion\s+([-\d.]+) to\s+([-\d.]+) ps")
REPORT_INSERTION = re.compile(r"^clock_report: (pass|FAIL) (SS|TT|FF) insertion ([-\d.]+) ps, limit ([\d.]+) ps$")
REPORT_SKEW = re.compile(r"^clock_report: (pass|FAIL) (SS|TT|FF) skew ([-\d.]+) ps over (\d+) clock pins, limit ([\d.]+) ps$")
REPORT_REGISTERS = re.compile(r"^clock_report: (pass|FAIL) (SS|TT|FF) (\S+)\s+(\d+) registers, .* (\d+) by none$")


def clock_figures(folder, netlists):
    rows = []
    missing = []
    for corner in CORNERS:
        log = Path(folder) / f"{corner}.log"
        if not log.is_file():
            missing.append(f"clk insertion and skew at {corner}: no clock report at {log}")
            continue
        levels = []
        insertion = skew = None
        inputs = {}
        counts = {}
        for line in log.read_text(errors="replace").splitlines():
            line = line.strip()
            for pattern, kind in ((REPORT_INPUT, "input"), (REPORT_LEVEL, "level"), (REPORT_INSERTION, "insertion"),
                                  (REPORT_SKEW, "skew"), (REPORT_REGISTERS, "registers")):
                match = pattern.match(line)
                if not match:
                    continue
                if kind == "registers" and match.group(2) == corner:
                    counts[match.group(3)] = (match.group(1), int(match.group(5)))
                elif kind == "input":
                    inputs[match.group(1)] = match.group(2)
                elif kind == "level" and match.group(1) == corner:
                    levels.append((match.group(2), int(match.group(3)), float(match.group(4)), float(match.group(5))))
                elif kind == "insertion" and match.group(2) == corner:
                    insertion = (match.group(1), float(match.group(3)), float(match.group(4)))
                elif kind == "skew" and match.group(2) == corner:
                    skew = (match.group(1), float(match.group(3)), int(match.group(4)), float(match.group(5)))
                break
        other = [f"{kind} {path}" for kind, path in inputs.items()
                 if kind in netlists and (ROOT / path).resolve() != Path(netlists[kind]).resolve()]
        if other or len(inputs) != 4:
            missing.append(f"clk insertion and skew at {corner}: {log} times other netlists "
                           f"({', '.join(other) or 'not all four inputs named'})")
            continue
        # A report older than what it read may have timed an earlier layout at the same path.
        newer = [path for path in inputs.values()
                 if not (ROOT / path).exists() or (ROOT / path).stat().st_mtime > log.stat().st_mtime]
        if newer:
            missing.append(f"clk insertion and skew at {corner}: {log} is older than {', '.join(newer)}")
            continue
        if not levels or insertion is None or skew is None:
            missing.append(f"clk insertion and skew at {corner}: {log} has no verdict lines")
            continue
        # Figures that leave registers out, or come from a report that did not count them, are not taken
        cut = sum(count for verdict, count in counts.values())
        uncounted = {level[0] for level in levels} - set(counts)
        if uncounted or cut > 0 or any(verdict != "pass" for verdict, _ in counts.values()):
            missing.append(f"clk insertion and skew at {corner}: {log} does not reach every register "
                           f"({cut} reached by no clock, {len(counts)} levels counted)")
            continue
        earliest = min(level[2] for level in levels)
        rows.append({"corner": corner, "clock_pins": skew[2], "earliest_ps": earliest, "latest_ps": insertion[1],
                     "skew_ps": skew[1], "insertion_limit_ps": insertion[2], "insertion_verdict": insertion[0],
                     "skew_limit_ps": skew[3], "skew_verdict": skew[0],
                     "levels": {name: [low, high] for name, pins, low, high in levels}, "source": str(log)})
    return rows, missing


def write_table(path, header, rows):
    lines = ["\t".join(header)] + ["\t".join(str(value) for value in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


def sdc_against_signoff(signoff_dir, views):
    notes = []
    failures = []
    top_report, why = read_report(signoff_dir / TOP)
    if top_report is None:
        notes.append(f"the mode constraints were not compared with sign-off's: {why}")
        return notes, failures
    recorded = top_report.get("inputs", {})
    for view in views:
        if not view.name.endswith(".sdc"):
            continue
        key = f"constraints/{view.name}"
        if key not in recorded:
            notes.append(f"{view.name} is not among the inputs of the sign-off report")
        elif recorded[key] != digest(view.source):
            failures.append(f"{view.name} differs from the file that sign-off read ({key})")
    return notes, failures


def collect(args):
    views, modes = plan(args)
    failures = check_views(views, modes)
    if failures:
        for failure in failures:
            report(f"FAIL {failure}")
        report(f"FAIL {len(failures)} of {len(views)} views missing, empty or foreign, nothing collected")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.iterdir():
        if old.is_file() or old.is_symlink():
            old.unlink()

    # Copy the views and hash them
    files = []
    hashes = {}
    for view in views:
        target = args.out / view.name
        if args.link:
            target.symlink_to(view.source.resolve())
        else:
            shutil.copyfile(view.source, target)
        if target.stat().st_size != view.source.stat().st_size:
            failures.append(f"{view.name} was not copied whole")
        hashes[view.name] = digest(target)
        files.append({"name": view.name, "what": view.what, "corners": view.corners, "size": target.stat().st_size,
                      "sha256": hashes[view.name], "source": str(view.source),
                      "origin": str(view.source.resolve())})
        report(f"collected {view.name}, sha256 {hashes[view.name][:16]}")

    # Trace the chains, read the supplies and the clock
    notes, sdc_failures = sdc_against_signoff(args.signoff, views)
    failures += sdc_failures
    sources = {view.name: view.source for view in views}
    try:
        chains, chain_failures = scan_chains(sources[f"{TOP}.v"], sources[f"{BANK}.v"])
    except (OSError, ValueError) as error:
        chains, chain_failures = [], [f"the netlists were not traced: {error}"]
    failures += chain_failures
    copies = len(re.findall(rf"^\s*{BANK}\s+\S+\s*\(", sources[f"{TOP}.v"].read_text(), re.M))
    supply_rows, not_measured, rails = supplies(sources[f"{TOP}.lef"], args.signoff, args.top_results,
                                                args.bank_results, copies)
    if not rails:
        failures.append(f"{TOP}.lef has no power or ground pin")
    clock_rows, clock_missing = clock_figures(args.clock_report, {"top netlist": sources[f"{TOP}.v"],
                                                                  "bank netlist": sources[f"{BANK}.v"]})
    not_measured += clock_missing

    tables = {
        "scan_chains.tsv": (["chain", "scan_in", "scan_out", "clock", "flops", "through", "inverting"], chains,
                            "scan chains traced from the final netlists"),
        "supplies.tsv": (["pin", "use", "layers (shapes)", "top_current_mA", "partition_current_mA",
                          "cluster_current_mA", "top_drop_pct", "partition_drop_pct", "sum_drop_pct"],
                         [[row["pin"], row["use"], row["layers"],
                           fmt(row.get(TOP, {}).get("current_ma")), fmt(row.get(BANK, {}).get("current_ma")),
                           fmt(row.get("cluster_current_ma")), fmt(row.get(TOP, {}).get("drop_pct")),
                           fmt(row.get(BANK, {}).get("drop_pct")), fmt(row.get("sum_drop_pct"))]
                          for row in supply_rows],
                         f"supply pins of the abstract, with the current and static drop of sign-off at TT "
                         f"({copies} partition copies)"),
        "clock.tsv": (["corner", "clock_pins", "earliest_ps", "latest_ps", "skew_ps", "insertion_limit_ps",
                       "insertion_verdict", "skew_limit_ps", "skew_verdict"],
                      [[row[key] for key in ("corner", "clock_pins", "earliest_ps", "latest_ps", "skew_ps",
                                             "insertion_limit_ps", "insertion_verdict", "skew_limit_ps",
                                             "skew_verdict")] for row in clock_rows]
                      + [[corner] + ["not measured"] * 8 for corner in CORNERS
                         if corner not in {row["corner"] for row in clock_rows}],
                      "insertion and skew of clk over both levels, from make clock-report"),
    }
    for name, (header, rows, what) in tables.items():
        write_table(args.out / name, header, rows)
        files.append({"name": name, "what": what, "corners": [], "size": (args.out / name).stat().st_size,
                      "sha256": digest(args.out / name), "source": "scripts/handoff.py", "origin": "generated"})

    for row in chains:
        report(f"chain {row[0]} on {row[3]}: {row[4]} flops, through {row[5]}, inverting {row[6]}")
    for row in supply_rows:
        figures = (f"{row['cluster_current_ma']:.1f} mA for the cluster, drop {row[TOP]['drop_pct']:.2f}% at the top "
                   f"and {row[BANK]['drop_pct']:.2f}% in a partition" if "cluster_current_ma" in row
                   else "current and drop not measured")
        report(f"supply {row['pin']} ({row['use']}) on {row['layers']}, {figures}")
    for row in clock_rows:
        report(f"clk at {row['corner']}: insertion {row['earliest_ps']:.1f} to {row['latest_ps']:.1f} ps, "
               f"skew {row['skew_ps']:.1f} ps")

    manifest = {
        "design": TOP,
        "status": "incomplete" if not_measured or failures else "complete",
        "not_measured": not_measured,
        "failures": failures,
        "notes": notes,
        "modes": modes,
        "files": files,
        "scan_chains": [dict(zip(tables["scan_chains.tsv"][0], row)) for row in chains],
        "supplies": supply_rows,
        "clock": clock_rows,
    }
    (args.out / "MANIFEST.json").write_text(json.dumps(manifest, indent=1) + "\n")
    for note in notes:
        report(f"note {note}")
    for item in not_measured:
        report(f"not measured: {item}")
    for failure in failures:
        report(f"FAIL {failure}")
    if failures:
        report(f"FAIL {len(failures)} checks failed, see {args.out / 'MANIFEST.json'}")
        return 1
    if not_measured:
        report(f"INCOMPLETE {len(files)} files in {args.out}, {len(not_measured)} figures not measured, "
               "as MANIFEST.json says")
        return 0
    report(f"pass, {len(files)} files in {args.out}, every figure measured")
    return 0


def fmt(value):
    if value is None:
        return "not measured"
    return f"{value:.2f}" if isinstance(value, float) else str(value)


# Spoil copies of the inputs and expect failures
def run_fails(args):
    views, modes = plan(args)
    scratch = Path(tempfile.mkdtemp(prefix="handoff_fails_", dir=args.out.parent if args.out.parent.exists() else None))
    folders = {"top_results": args.top_results, "bank_results": args.bank_results, "work": args.work,
               "constraints": args.constraints}

    def mirror(spoil, clock_report=args.clock_report):
        case = scratch / spoil[0]
        paths = {}
        for key, folder in folders.items():
            paths[key] = case / key
            paths[key].mkdir(parents=True)
        for view in views:
            for key, folder in folders.items():
                if view.source.parent == folder:
                    link = paths[key] / view.source.name
                    if view.source.exists():
                        link.symlink_to(view.source.resolve())
        spoil[1](paths)
        command = [sys.executable, str(Path(__file__).resolve()), "--top-results", str(paths["top_results"]),
                   "--bank-results", str(paths["bank_results"]), "--work", str(paths["work"]),
                   "--constraints", str(paths["constraints"]), "--signoff", str(spoil[2]),
                   "--clock-report", str(clock_report), "--out", str(case / "handoff"), "--link"]
        print(f"handoff: -fails case {spoil[0]}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in result.stdout.splitlines():
            print(f"  {line}", flush=True)
        return result.returncode, result.stdout

    def empty(name, key):
        def spoil(paths):
            link = paths[key] / name
            link.unlink()
            link.write_text("")
        return spoil

    def remove(name, key):
        def spoil(paths):
            (paths[key] / name).unlink()
        return spoil

    def cut(name, key, size):
        def spoil(paths):
            link = paths[key] / name
            with open(link.resolve(), "rb") as file:
                head = file.read(size)
            link.unlink()
            link.write_bytes(head)
        return spoil

    def foreign(name, key, other):
        def spoil(paths):
            link = paths[key] / name
            link.unlink()
            link.symlink_to(Path(other).resolve())
        return spoil

    bank_spef = next(view for view in views if view.name.startswith(f"{BANK}") and view.name.endswith(".spef"))
    bank_lib = sorted(args.bank_views.glob(f"{BANK}_*.lib"))
    cases = [
        ("empty_lib", empty(f"{TOP}_TT.lib", "work"), args.signoff, rf"FAIL {TOP}_TT\.lib is empty"),
        ("missing_spef", remove(bank_spef.source.name, "bank_results"), args.signoff,
         rf"FAIL {re.escape(bank_spef.name)} is missing"),
        ("foreign_lib", foreign(f"{TOP}_FF.lib", "work", bank_lib[0] if bank_lib else "/dev/null"), args.signoff,
         rf"FAIL {TOP}_FF\.lib does not start as expected"),
        ("cut_gds", cut("6_final.gds", "top_results", 65536), args.signoff,
         rf"FAIL {TOP}\.gds does not end with an ENDLIB record"),
    ]
    outcomes = []
    for name, spoil, signoff, expected in cases:
        status, output = mirror((name, spoil, signoff))
        found = re.search(expected, output) is not None
        outcomes.append(status != 0 and found)
        print(f"handoff: -fails case {name}: exit {status}, {'names' if found else 'does not name'} the bad view",
              flush=True)

    # Leave out the sign-off reports and age the clock report, which must mark the rails and the
    # clock not measured
    aged = scratch / "aged_clock_report"
    aged.mkdir()
    for log in sorted(Path(args.clock_report).glob("*.log")):
        shutil.copyfile(log, aged / log.name)
        os.utime(aged / log.name, (0, 0))
    status, output = mirror(("no_signoff", lambda paths: None, scratch / "no_signoff_reports"), aged)
    manifest_path = scratch / "no_signoff" / "handoff" / "MANIFEST.json"
    manifest = json.loads(manifest_path.read_text()) if manifest_path.is_file() else {}
    items = manifest.get("not_measured", [])
    marked = (manifest.get("status") == "incomplete" and any("current and drop" in item for item in items)
              and sum("clk insertion and skew" in item for item in items) == len(CORNERS))
    print(f"handoff: -fails case no_signoff: exit {status}, manifest {manifest.get('status', 'not written')}, "
          f"{'marks' if marked else 'does not mark'} the rails and the clock not measured", flush=True)
    outcomes.append(marked and "INCOMPLETE" in output)

    # Cut one copy's registers from the clock in the clock report, which must mark the clock not measured
    cut_report = scratch / "cut_clock_report"
    cut_report.mkdir()
    for log in sorted(Path(args.clock_report).glob("*.log")):
        lines = []
        for line in log.read_text(errors="replace").splitlines():
            match = REPORT_REGISTERS.match(line.strip())
            if match and match.group(3) == "u_bank2":
                line = re.sub(r"\d+ by none$", "520 by none", line.replace(": pass ", ": FAIL ", 1))
            lines.append(line)
        (cut_report / log.name).write_text("\n".join(lines) + "\n")
        shutil.copystat(log, cut_report / log.name)
    status, output = mirror(("cut_clock", lambda paths: None, args.signoff), cut_report)
    manifest_path = scratch / "cut_clock" / "handoff" / "MANIFEST.json"
    manifest = json.loads(manifest_path.read_text()) if manifest_path.is_file() else {}
    items = manifest.get("not_measured", [])
    marked = sum("does not reach every register" in item for item in items) == len(CORNERS)
    print(f"handoff: -fails case cut_clock: exit {status}, manifest {manifest.get('status', 'not written')}, "
          f"{'marks' if marked else 'does not mark'} the clock not measured", flush=True)
    outcomes.append(marked)
    shutil.rmtree(scratch, ignore_errors=True)
    if all(outcomes):
        report("-fails passed: an empty, missing, foreign or cut view fails the collection, a build without "
               "sign-off reports and with an aged clock report gives a manifest marked incomplete, and a clock "
               "report that leaves registers without a clock is not taken")
        return 0
    report(f"-fails FAILED: {outcomes.count(False)} of {len(outcomes)} cases did not fail as they must")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Collect the cluster's hand-off views and write their manifest.")
    build = ROOT / "build"
    parser.add_argument("--top-results", type=Path, default=build / TOP / "results/asap7" / TOP / "base")
    parser.add_argument("--bank-results", type=Path, default=build / BANK / "results/asap7" / BANK / "base")
    parser.add_argument("--bank-views", type=Path, default=build / BANK / "views")
    parser.add_argument("--work", type=Path, default=build / "handoff_views",
                        help="the router's views of the top (LEF, Liberty, extracted SPEF)")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--signoff", type=Path, default=build / "signoff")
    parser.add_argument("--clock-report", type=Path, default=build / "clock_report")
    parser.add_argument("--out", type=Path, default=build / "handoff")
    parser.add_argument("--link", action="store_true", help="link the views instead of copying them")
    parser.add_argument("--fails", action="store_true", help="spoil copies of the inputs and expect failures")
    args = parser.parse_args()
    return run_fails(args) if args.fails else collect(args)


if __name__ == "__main__":
    sys.exit(main())
