#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign|supply0|supply1)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*\(.*\)$", re.S)


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def read_modules(path):
    modules = {}
    current = None
    for statement in statements(open(path).read()):
        if statement.startswith("module "):
            current = statement.split()[1].split("(")[0]
            modules[current] = Counter()
        elif current is None:
            fail(f"{path}: statement outside a module: {statement[:60]}")
        elif DECLARATION.match(statement):
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: cannot read: {statement[:80]}")
            modules[current][match.group(1)] += 1
    return modules


def flatten(modules, name, stack=()):
    if name in stack:
        fail(f"module {name} instantiates itself")
    masters = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for inner, inner_count in flatten(modules, master, stack + (name,)).items():
                masters[inner] += count * inner_count
        else:
            masters[master] += count
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
    except OSError as error:
        fail(str(error))
    if not modules:
        fail(f"no module in {args.netlist}")
    top = args.top
    if top is None:
        used = {master for cells in modules.values() for master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top module among {tops}, give --top")
        top = tops[0]
    elif top not in modules:
        fail(f"no module {top}")

    masters = flatten(modules, top)
    flavours = Counter()
    physical = 0
    macros = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            physical += count
            continue
        match = STANDARD.search(master)
        if match:
            flavours[match.group(1)] += count
        else:
            macros[master] += count

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cells in {top}")
    share = 100.0 * flavours["SL"] / cells
    print(f"{top}: {cells} standard cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"left out: {physical} tap, fill and decap cells; "
          + (", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no macros"))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% SLVT of {cells} cells (limit {args.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
