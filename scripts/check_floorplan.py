#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "floorplan"))
sys.dont_write_bytecode = True
import bank  # noqa: E402
import plan  # noqa: E402

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
DEF_ORIENT = {value: key for key, value in ORIENT.items()}
SIDE_PREFIXES = {
    "slc_bank": {"west": ["wi_", "wo_"], "east": ["eo_", "ei_"], "south": ["clk", "scan_", "test_mode"]},
    "slc_top": {"west": ["up0_", "up1_", "snp_"], "south": ["axi_", "clk", "rst_n", "scan_", "test_mode"],
                "north": ["apb_"]},
}
ROUTING_LAYER = {"slc_bank": "M6", "slc_top": "M7"}
UTILIZATION_RANGE = (60.0, 64.0)
ASPECT_RANGE = (4.4, 4.6)
CHANNEL_LIMIT = 12.0
WEST_CORNER = 12.0


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.core_rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    section = None
    pin = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design.die = tuple(numbers[:4])
                elif text.startswith("ROW "):
                    fields = text.split()
                    design.core_rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if section == "components" and fields[0] == "-":
                name, master = unescape(fields[1]), fields[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                design.components[name] = (master, location)
            elif section == "pins" and fields[0] == "-":
                joined = " ".join(fields)
                name = unescape(fields[1])
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", joined)
                special = "+ SPECIAL" in joined
                if layer and place and not special:
                    box = tuple(int(layer.group(index)) for index in range(2, 6))
                    design.pins[name] = (layer.group(1), int(place.group(2)), int(place.group(3)), box)
                elif not special:
                    design.pins[name] = None
            elif section == "nets" and fields[0] == "-":
                name = unescape(fields[1])
                joined = " ".join(fields)
                design.nets[name] = [(unescape(inst), pin_name)
                                     for inst, pin_name in re.findall(r"\( (\S+) (\S+) \)", joined)]
    return design


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "CLASS":
                classes[macro] = fields[1]
            elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return sizes, classes


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"check_floorplan: note {name}: {detail}")


def pin_side(design, pin):
    layer, x, y, box = pin
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def macro_box(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if ORIENT[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + round(width * design.units), y + round(height * design.units))


def check_utilization(report, design, sizes, classes, stub):
    rows = design.core_rows
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    core = design.die
    margin = round(plan.CORE_MARGIN * design.units)
    core_area = (core[2] - core[0] - 2 * margin) * (core[3] - core[1] - 2 * margin) / design.units ** 2
    area = 0.0
    for master, location in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core_area
    low, high = UTILIZATION_RANGE
    if stub:
        report.note("utilization", f"{utilization:.1f}% of the core, not judged on a port stub")
        return
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.2f}% of the core (cells, taps and macros), target {low:.0f} to {high:.0f}%")
    del x0, y0


def check_halos(report, design, sizes, classes, config):
    halo_x = round(float(config["MACRO_ROWS_HALO_X"]) * design.units)
    halo_y = round(float(config["MACRO_ROWS_HALO_Y"]) * design.units)
    macros = [name for name, (master, location) in design.components.items()
              if classes.get(master) == "BLOCK" and location]
    boxes = [macro_box(design, sizes, name) for name in macros]
    intruders = []
    for name, (master, location) in design.components.items():
        if classes.get(master) != "CORE" or not location:
            continue
        width, height = sizes[master]
        x, y = location[0], location[1]
        cell = (x, y, x + round(width * design.units), y + round(height * design.units))
        for box in boxes:
            if (cell[0] < box[2] + halo_x and cell[2] > box[0] - halo_x
                    and cell[1] < box[3] + halo_y and cell[3] > box[1] - halo_y):
                intruders.append(name)
                break
    report.check("macro keep-out", not intruders,
                 f"{len(intruders)} cells within the {config['MACRO_ROWS_HALO_X']} x {config['MACRO_ROWS_HALO_Y']} um "
                 f"halo of {len(macros)} macros" + (f", such as {intruders[:3]}" if intruders else ""))
    overlaps = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]:
                overlaps.append((first, second))
    report.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping macro pairs")


def check_pin_sides(report, design, level):
    unplaced = [name for name, pin in design.pins.items() if pin is None]
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced ports" +
                 (f", such as {unplaced[:3]}" if unplaced else ""))
    wrong = []
    counted = 0
    for side, prefixes in SIDE_PREFIXES[level].items():
        for name, pin in design.pins.items():
            if pin is None or not any(name.startswith(prefix) for prefix in prefixes):
                continue
            counted += 1
            if pin_side(design, pin) != side:
                wrong.append(f"{name} on the {pin_side(design, pin)} edge")
    report.check("pin sides", not wrong and counted > 0,
                 f"{counted} ports by prefix, {len(wrong)} on the wrong edge" + (f": {wrong[:3]}" if wrong else ""))
    if level == "slc_top":
        limit = plan.TOP_LOGIC_WIDTH * design.units
        outside = [name for name, pin in design.pins.items() if pin and name.startswith(("axi_", "apb_"))
                   and pin[1] > limit]
        report.check("top logic pins", not outside,
                     f"{len(outside)} AXI and APB ports east of the top logic's {plan.TOP_LOGIC_WIDTH} um")
        corner = WEST_CORNER * design.units
        far = [name for name, pin in design.pins.items() if pin and name.startswith(("clk", "rst_n", "scan_", "test_"))
               and pin[1] > corner]
        report.check("clock corner", not far, f"{len(far)} clock, reset and test ports beyond {WEST_CORNER} um "
                     "of the south-west corner")


def check_lane_alignment(report, design):
    pairs = 0
    mismatched = []
    for lane in range(3):
        for west_prefix, east_prefix in ((f"wi_l{lane}_", f"eo_l{lane}_"), (f"wo_l{lane}_", f"ei_l{lane}_")):
            for name, pin in design.pins.items():
                if pin is None or not name.startswith(east_prefix):
                    continue
                partner = design.pins.get(west_prefix + name[len(east_prefix):])
                pairs += 1
                if partner is None or partner[0] != pin[0] or partner[2] != pin[2]:
                    mismatched.append(name)
    report.check("lane alignment", pairs > 0 and not mismatched,
                 f"{pairs} east-edge lane pins, {len(mismatched)} not level with their west partner on the same layer"
                 + (f", such as {mismatched[:3]}" if mismatched else ""))


def check_bank_macros(report, design, sizes, classes):
    rams = sorted((name for name, (master, location) in design.components.items() if master == "fakeram_256x128"),
                  key=lambda name: design.components[name][1][:2])
    rows = sorted({design.components[name][1][1] for name in rams})
    report.check("macro rows", len(rows) == 2, f"256x128 macros stand in {len(rows)} rows")
    if len(rows) != 2:
        return
    # The south row is flipped in y and the north row is not, so both rows turn their data pins to the band.
    wanted = {rows[0]: {"MX", "R180"}, rows[1]: {"R0", "MY"}}
    wrong = [name for name in rams if ORIENT[design.components[name][1][2]] not in wanted[design.components[name][1][1]]]
    report.check("macro orientation", len(rams) == 20 and not wrong,
                 f"{len(rams)} 256x128 macros, {len(wrong)} not facing the middle band"
                 + (f", such as {wrong[:3]}" if wrong else ""))
    faces_east = {"MY", "R180"}
    faced = 0
    for name in rams:
        master, (x, y, orient) = design.components[name]
        if ORIENT[orient] not in faces_east:
            continue
        east = x + round(sizes[master][0] * design.units)
        partner = [other for other in rams if ORIENT[design.components[other][1][2]] not in faces_east
                   and design.components[other][1][1] == y and design.components[other][1][0] > east]
        if partner:
            nearest = min(partner, key=lambda other: design.components[other][1][0])
            gap = (design.components[nearest][1][0] - east) / design.units
            if gap >= 8.0:
                faced += 1
    report.check("macro pairs", faced == 10, f"{faced} of 10 pairs with pin edges facing a channel of 8 um or more")


def check_stations(report, design, stub):
    width = design.die[2] - design.die[0]
    strip = plan.STRIP * design.units
    outside = []
    counted = 0
    for name, (master, location) in design.components.items():
        if not master.startswith(("SDF", "DFF")) or not location:
            continue
        if name.startswith("u_east"):
            counted += 1
            if location[0] > strip:
                outside.append(name)
        elif name.startswith("u_west"):
            counted += 1
            if location[0] < width - strip:
                outside.append(name)
    if stub and counted == 0:
        report.note("stations", "no station registers in a port stub")
        return
    report.check("stations", counted > 0 and not outside,
                 f"{counted} station registers, {len(outside)} outside the {plan.STRIP} um strip of their input edge"
                 + (f", such as {outside[:3]}" if outside else ""))


def check_top_macros(report, design, sizes):
    banks = sorted((name for name, (master, location) in design.components.items() if master == "slc_bank"),
                   key=lambda name: design.components[name][1][0])
    orients = {ORIENT[design.components[name][1][2]] for name in banks}
    report.check("partition orientation", len(banks) == 4 and orients == {"R0"},
                 f"{len(banks)} partitions in {sorted(orients)}")
    if len(banks) != 4:
        return
    boxes = [macro_box(design, sizes, name) for name in banks]
    gaps = [(boxes[index + 1][0] - boxes[index][2]) / design.units for index in range(3)]
    report.check("channels", all(0 < gap <= CHANNEL_LIMIT for gap in gaps),
                 "channels between partitions " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, limit {CHANNEL_LIMIT}")
    south = [(box[1] - design.die[1]) / design.units for box in boxes]
    report.check("south channel", all(abs(value - south[0]) < 1e-6 and 10.0 <= value <= 12.0 for value in south),
                 f"clock spine channel {south[0]:.3f} um under every partition")
    west = boxes[0][0] / design.units
    report.check("top logic width", abs(west - plan.TOP_LOGIC_WIDTH) < 0.5,
                 f"first partition starts at {west:.3f} um")
    aspect = (design.die[2] - design.die[0]) / (design.die[3] - design.die[1])
    low, high = ASPECT_RANGE
    report.check("die aspect", low <= aspect <= high, f"die {aspect:.2f} times as wide as high, target {low} to {high}")


def check_layers(report, design, config, level):
    wanted = ROUTING_LAYER[level]
    report.check("routing layers", config.get("MAX_ROUTING_LAYER") == wanted,
                 f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, wanted {wanted}")
    top = int(wanted[1:])
    high = [name for name, pin in design.pins.items() if pin and int(pin[0][1:]) > top]
    report.check("pin layers", not high, f"{len(high)} signal pins above {wanted}")


def check_scan(report, design, excluded):
    plain = []
    scan = []
    for name, (master, location) in design.components.items():
        if master.startswith(("DFFH", "DFFL")):
            if not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded):
                plain.append(name)
        elif master.startswith("SDF"):
            scan.append(name)
    report.check("scan flops", scan and not plain,
                 f"{len(scan)} scan flops, {len(plain)} plain flops outside synchronizers"
                 + (f", such as {plain[:3]}" if plain else ""))
    driver = {}
    source = {}
    readers = {}
    masters = {name: master for name, (master, location) in design.components.items()}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN" or pin in ("QN", "Q", "Y"):
                driver[net] = (inst, pin)
            if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "HB", "CKINV")):
                source[inst] = net
            if pin == "SI":
                readers[inst] = net

    # Follow repair buffers back to the flop or port that feeds each scan input
    def origin(net):
        for _ in range(64):
            inst, pin = driver.get(net, ("", ""))
            if inst in source:
                net = source[inst]
                continue
            return inst, pin
        return "", ""

    own = sum(1 for inst, net in readers.items() if origin(net) == (inst, "QN"))
    if own == len(readers):
        report.note("scan chains", f"not stitched yet: {own} scan inputs on their own flop's output")
        return
    heads = sum(1 for net in readers.values() if origin(net)[0] == "PIN")
    report.check("scan chains", own == 0, f"{len(readers) - own} stitched scan inputs, {own} still on their own "
                 f"output, {heads} chain heads")


def run(args):
    report = Report()
    design = read_def(args.def_file)
    sizes, classes = read_lef_sizes(args.lef)
    config = read_config(args.config)
    common = read_config(ROOT / "flow" / "common.mk")
    merged = {**common, **config}
    print(f"check_floorplan: {args.level} from {args.def_file}, {len(design.components)} components, "
          f"{len(design.pins)} ports")
    if args.level == "slc_bank":
        check_utilization(report, design, sizes, classes, args.stub)
        check_lane_alignment(report, design)
        check_bank_macros(report, design, sizes, classes)
        check_stations(report, design, args.stub)
    else:
        check_top_macros(report, design, sizes)
    check_halos(report, design, sizes, classes, merged)
    check_pin_sides(report, design, args.level)
    check_layers(report, design, merged, args.level)
    check_scan(report, design, merged.get("SCAN_EXCLUDE", "").split())
    print(f"check_floorplan: {args.level} {'passed' if report.failures == 0 else f'failed {report.failures} checks'}")
    return 1 if report.failures else 0


def write_case(folder, moved):
    """A small bank outline with its lane pins, macro rows and scan flops."""
    units = 1000
    width = round(plan.BANK_WIDTH * units)
    height = round(plan.BANK_HEIGHT * units)
    lines = ["# Generated by scripts/check_floorplan.py --self-test: a minimal bank outline whose lane 1 pin eo_l1_cmd_valid is moved.",
             "VERSION 5.8 ;", "DESIGN slc_bank ;", f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
             "ROW ROW_0 asap7sc7p5t 540 540 N DO 5000 BY 1 STEP 54 0 ;"]
    components = []
    rows = bank.macro_slots()[0]
    for row, slots in rows.items():
        for index, (x, y, orient) in enumerate(slots):
            components.append(f"- ram_{row}_{index} fakeram_256x128 + FIXED ( {round(x * units)} {round(y * units)} ) "
                              f"{DEF_ORIENT[orient]} ;")
    components.append("- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 120000 120000 ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + text for text in components] + ["END COMPONENTS"]
    pins = []
    for lane in range(3):
        for field, y in (("cmd_valid", 10000 + lane * 40000), ("rsp_valid", 30000 + lane * 40000)):
            west = f"wi_l{lane}_{field}" if field == "cmd_valid" else f"wo_l{lane}_{field}"
            east = f"eo_l{lane}_{field}" if field == "cmd_valid" else f"ei_l{lane}_{field}"
            east_y = y + 960 if moved and lane == 1 and field == "cmd_valid" else y
            pins.append(f"- {west} + NET {west} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -96 -12 ) "
                        f"( 96 12 ) + FIXED ( 96 {y} ) N ;")
            pins.append(f"- {east} + NET {east} + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -96 -12 ) "
                        f"( 96 12 ) + FIXED ( {width - 96} {east_y} ) N ;")
    pins.append("- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) "
                "+ FIXED ( 133884 96 ) N ;")
    lines.append(f"PINS {len(pins)} ;")
    lines += ["    " + text for text in pins] + ["END PINS", "NETS 1 ;",
                                                   "    - n_0 ( flop_0 QN ) ( flop_0 SI ) + USE SIGNAL ;",
                                                   "END NETS", "END DESIGN"]
    name = "bank_lane_pin_moved.def" if moved else "bank_lanes.def"
    path = Path(folder) / name
    path.write_text("\n".join(lines) + "\n")
    return path


def self_test():
    lefs = [plan_lef for plan_lef in cell_lefs()]
    config = ROOT / "flow" / "slc_bank" / "config.mk"
    outcomes = {}
    for moved, folder in ((False, tempfile.mkdtemp()), (True, ROOT / "tests" / "cases")):
        Path(folder).mkdir(parents=True, exist_ok=True)
        case = write_case(folder, moved)
        print(f"check_floorplan: self-test on {case}")
        arguments = argparse.Namespace(level="slc_bank", def_file=case, lef=lefs, config=config, stub=True)
        outcomes[moved] = run(arguments)
    if outcomes[False] == 0 and outcomes[True] != 0:
        print("check_floorplan: self-test passed: the good case passes and the moved pin fails")
        return 0
    print("check_floorplan: self-test FAILED: the check does not tell the moved pin from the good case")
    return 1


def cell_lefs():
    platform = Path("/opt/orfs/flow/platforms/asap7/lef")
    return [platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "fakeram_256x128.lef"]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--level", choices=sorted(SIDE_PREFIXES))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--config")
    parser.add_argument("--stub", action="store_true", help="the netlist is a port stub: utilization is not judged")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.level and args.def_file and args.config and args.lef):
        parser.error("--level, --def, --lef and --config are needed")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
