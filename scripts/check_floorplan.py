import argparse
import re
import sys

import odb

RULES = {
    "tile": {
        "utilization": (0.54, 0.04),  # planned share of the core, allowed rise from buffering
        "top_layer": "M6",
        "supply_layer": "M6",
        "chain_limit": 1024,
        "sides": {
            "west": ["sum_in", "ctl_in", "rep_out"],
            "east": ["sum_out", "ctl_out", "rep_in"],
            "north": None,  # every other port
        },
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TRANSPARENT = re.compile(r"^(BUF|HB)")
FILL = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def check_utilization(block, rule):
    core = block.getCoreArea()
    micron = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / micron**2
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        cell_area += master.getWidth() * master.getHeight() / micron**2
    planned, rise = rule["utilization"]
    share = cell_area / core_area
    print(f"utilization {100 * share:.1f}% of {core_area:.0f} um2 (planned {100 * planned:.0f}%)")
    if not planned - 0.01 <= share <= planned + rise:
        fail(f"utilization {100 * share:.1f}% is outside {100 * (planned - 0.01):.0f} to {100 * (planned + rise):.0f}%")


def port_side(bterm, die):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def check_pins(block, rule):
    die = block.getDieArea()
    named = {name: side for side, names in rule["sides"].items() if names for name in names}
    default = next(side for side, names in rule["sides"].items() if names is None)
    top = LAYER_ORDER.index(rule["top_layer"])
    counted = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = named.get(re.sub(r"\[\d+\]$", "", name), default)
        sides = port_side(bterm, die)
        counted[wanted] = counted.get(wanted, 0) + 1
        if sides != {wanted}:
            fail(f"pin {name} is on {sorted(sides) or 'no edge'}, not {wanted}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top:
                    fail(f"pin {name} is on {layer}, above {rule['top_layer']}")
    print("pins " + ", ".join(f"{side} {count}" for side, count in sorted(counted.items())))


def check_supply(block, rule):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        print(f"supply {net.getName()} pins on {sorted(layers)}")
        if layers != {rule["supply_layer"]}:
            fail(f"supply {net.getName()} has pins on {sorted(layers) or 'no layer'}, not only {rule['supply_layer']}")


def check_layers(config, rule):
    values = settings(config)
    for name, wanted in (("MAX_ROUTING_LAYER", rule["top_layer"]), ("MIN_ROUTING_LAYER", "M2")):
        if values.get(name) != wanted:
            fail(f"{name} is {values.get(name)} in {config}, not {wanted}")
    print(f"routing layers {values.get('MIN_ROUTING_LAYER')} to {values.get('MAX_ROUTING_LAYER')}")


def scan_sinks(net, seen):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getMaster().getName().startswith("SDFH") and pin == "SI":
            found.append(inst)
        elif TRANSPARENT.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                found.extend(scan_sinks(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm)
    return found


def check_chains(block, rule):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flip-flops have no scan, for example {plain[0]}")
    chained = set()
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]"):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        end = None
        while net and end is None:
            sinks = scan_sinks(net, set())
            if len(sinks) != 1:
                fail(f"chain {chain} forks or stops after {length} flops ({len(sinks)} scan sinks)")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                end = sink.getName()
                break
            if sink.getName() in chained:
                fail(f"chain {chain} runs into {sink.getName()} a second time")
                break
            chained.add(sink.getName())
            length += 1
            net = next(term for term in sink.getITerms() if term.getMTerm().getName() == "QN").getNet()
        print(f"chain {chain}: {length} flops, ends at {end}")
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
        if length > rule["chain_limit"]:
            fail(f"chain {chain} holds {length} flops, more than {rule['chain_limit']}")
        chain += 1
    if chain == 0:
        fail("the design has no scan_in ports")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed .odb")
    parser.add_argument("config", help="the level's config.mk")
    parser.add_argument("--level", choices=sorted(RULES), required=True)
    args = parser.parse_args()
    rule = RULES[args.level]

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    check_utilization(block, rule)
    check_pins(block, rule)
    check_supply(block, rule)
    check_layers(args.config, rule)
    check_chains(block, rule)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
