#!/usr/bin/env python3
"""Names in a written netlist that Verilog readers refuse

A structural netlist may not name a cell instance as a net of the same module:
a reader that builds the netlist (the sign-off's gate-level flattening among
them) stops on it. The check reads every module of each netlist and fails on
such a clash, on a statement that it cannot read, and on a netlist with no
module or no instance.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

DECLARATIONS = {"wire", "input", "output", "inout", "tri", "supply0", "supply1", "reg"}
KEYWORDS = DECLARATIONS | {"assign", "module", "endmodule"}
ESCAPED = re.compile(r"\\(\S+)\s")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\(", re.S)


def identifiers(text):
    """Replace escaped identifiers by placeholders, so that semicolons and commas split safely"""
    names = []

    def keep(match):
        names.append(match.group(1))
        return f" @{len(names) - 1}@ "

    return ESCAPED.sub(keep, text + " "), names


def name_of(token, names):
    token = token.strip()
    match = re.fullmatch(r"@(\d+)@", token)
    if match:
        return names[int(match.group(1))]
    if not SIMPLE.match(token):
        raise ValueError(f"unreadable name {token!r}")
    return token


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text, names = identifiers(text)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "module":
            match = re.match(r"module\s+(\S+)", statement)
            current = name_of(match.group(1), names)
            modules[current] = {"nets": set(), "instances": []}
            continue
        if current is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:80]}")
        if word in DECLARATIONS:
            body = statement[len(word):]
            body = re.sub(r"^\s*(signed\s+)?\[[^\]]*\]", " ", body)
            for item in body.split(","):
                item = item.strip()
                if item:
                    modules[current]["nets"].add(name_of(item.split()[0], names))
            continue
        if word == "assign":
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            raise ValueError(f"{path}: unread statement in {current}: {statement[:80]}")
        modules[current]["instances"].append(name_of(match.group(2), names))
    if not modules:
        raise ValueError(f"{path}: no module")
    if not any(module["instances"] for module in modules.values()):
        raise ValueError(f"{path}: no instance")
    return modules


def check(path):
    modules = read_modules(path)
    clashes = []
    instances = 0
    for module, content in modules.items():
        instances += len(content["instances"])
        clashes += [(module, name) for name in content["instances"] if name in content["nets"]]
    for module, name in clashes[:20]:
        print(f"check_netlist_names: {path}: module {module} names a cell and a net {name}")
    if clashes:
        print(f"check_netlist_names: FAIL {path}: {len(clashes)} cells named as nets of their module")
        return False
    print(f"check_netlist_names: {path}: {len(modules)} modules, {instances} instances, no cell named as a net")
    return True


GOOD = """// netlist
module top (a, y);
 input a;
 output y;
 wire \\u_x/n1 ;
 wire clk_tap_net;
 BUFx2_ASAP7_75t_R clk_tap (.A(a), .Y(clk_tap_net));
 INVx1_ASAP7_75t_R \\u_x/inv$1 (.A(clk_tap_net), .Y(\\u_x/n1 ));
 assign y = \\u_x/n1 ;
endmodule
"""


def self_test():
    cases = {
        "good": (GOOD, True),
        "clash": (GOOD.replace("clk_tap_net", "clk_tap"), False),
        "escaped clash": (GOOD.replace("\\u_x/inv$1 ", "\\u_x/n1 "), False),
        "unread": (GOOD.replace("assign y", "initial y"), None),
        "empty": ("// nothing\n", None),
    }
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for name, (text, expected) in cases.items():
            path = Path(folder) / f"{name.replace(' ', '_')}.v"
            path.write_text(text)
            try:
                result = check(path)
            except ValueError as error:
                print(f"check_netlist_names: {error}")
                result = None
            if result != expected:
                print(f"check_netlist_names: self-test case {name!r} gave {result}, expected {expected}")
                passed = False
    if passed:
        print("check_netlist_names: self-test passed: a cell named as a net (plain or escaped), an unread "
              "statement and a netlist without modules fail")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.netlists:
        print("check_netlist_names: no netlist named")
        return 1
    ok = True
    for path in args.netlists:
        if not Path(path).is_file():
            print(f"check_netlist_names: FAIL {path} is missing")
            ok = False
            continue
        try:
            ok = check(path) and ok
        except ValueError as error:
            print(f"check_netlist_names: FAIL {error}")
            ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
