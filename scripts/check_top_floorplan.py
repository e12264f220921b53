import argparse
import re
import sys

import odb

ASPECT = (1.5, 0.002)
KEEP_OUT_SIZE = 45.0
TOP_LAYER = "M7"
CHAIN_LIMIT = 1024
SLVT_LIMIT = 0.35

# PIN SIDES
SIDES = {
    "west": ["core_clk", "core_rst_n", "axi_clk", "axi_rst_n", "cap_", "s_axil_", "irq"],
    "south": ["ks_", "test_mode", "scan_en", "scan_in", "scan_out"],
    "east": ["res_"],
}
RESULT_SPAN = (180.0, 280.0)

# MACRO PLACEMENT
# The die may grow only as far as these gaps need.
STRIP = (60.0, 65.0)           # west edge of the tile array
CHANNEL_LIMIT = 12.0
BANK_GAP_LIMIT = 8.0           # array to bank
PAIR_CHANNEL = (14.0, 0.1)
PAIR_GAP_LIMIT = 2.0
EAST_MARGIN_LIMIT = 3.0        # bank to the die's east edge
SOUTH_LIMIT = 10.0             # bank and tile array to the die's south edge
ARRAY_ROWS = ((1, 0), (2, 3), (5, 4), (6, 7))   # north to south, west to east
SNAPSHOT_SOUTH = 150.0
KEYSTREAM_NORTH = 100.0

# ORIENTATIONS
# Tiles by index: rows 0 and 2 flow west and are turned, rows 1 and 3 are not.
TRANSPARENT = re.compile(r"^(BUF|HB|INV)")
TILE_ORIENT = {0: "R180", 1: "R180", 2: "R0", 3: "R0", 4: "R180", 5: "R180", 6: "R0", 7: "R0"}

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


def um(value, micron):
    return value / micron


def check_die(block, micron):
    die = block.getDieArea()
    width, height = um(die.dx(), micron), um(die.dy(), micron)
    print(f"die {width:.3f} x {height:.3f} um, {width / height:.4f}:1")
    if abs(width / height - ASPECT[0]) > ASPECT[1]:
        fail(f"die is {width:.3f} x {height:.3f} um, not {ASPECT[0]}:1")
    return (width - KEEP_OUT_SIZE, height - KEEP_OUT_SIZE, width, height)


def overlaps_keep_out(box, micron, keep_out):
    x0, y0, x1, y1 = (um(v, micron) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return x1 > keep_out[0] and x0 < keep_out[2] and y1 > keep_out[1] and y0 < keep_out[3]


def check_keep_out(block, tech, micron, keep_out):
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps_keep_out(inst.getBBox(), micron, keep_out)]
    if inside:
        fail(f"{len(inside)} instances lie in the keep-out, first {inside[0]}")
    wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        extent = wire.getBBox()
        if extent is None or not overlaps_keep_out(extent, micron, keep_out):
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            if overlaps_keep_out(shape.getBox(), micron, keep_out):
                wires += 1
    if wires:
        fail(f"{wires} signal wire shapes lie in the keep-out")
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and overlaps_keep_out(box, micron, keep_out):
            covers = (um(box.xMin(), micron) <= keep_out[0] and um(box.yMin(), micron) <= keep_out[1]
                      and um(box.xMax(), micron) >= keep_out[2] and um(box.yMax(), micron) >= keep_out[3])
            if covers:
                blocked.add(box.getTechLayer().getName())
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in blocked]
    if missing:
        fail(f"the keep-out has no routing blockage on {', '.join(missing)}")
    placement = any(overlaps_keep_out(blockage.getBBox(), micron, keep_out) and not blockage.isSoft()
                    for blockage in block.getBlockages())
    if not placement:
        fail("the keep-out has no hard placement blockage")
    print(f"keep-out: {len(inside)} instances, {wires} wire shapes, blocked on {len(blocked)} layers")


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


def check_pins(block, micron, keep_out):
    die = block.getDieArea()
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, prefixes in SIDES.items() if any(name.startswith(p) for p in prefixes)]
        if len(wanted) != 1:
            fail(f"port {name} has no side in the plan")
            continue
        sides = port_side(bterm, die)
        if sides != {wanted[0]}:
            fail(f"port {name} is on {sorted(sides) or 'no edge'}, planned {wanted[0]}")
        box = bterm.getBBox()
        centre_x = um((box.xMin() + box.xMax()) / 2, micron)
        centre_y = um((box.yMin() + box.yMax()) / 2, micron)
        if not (um(die.xMin(), micron) <= centre_x <= um(die.xMax(), micron)
                and um(die.yMin(), micron) <= centre_y <= um(die.yMax(), micron)):
            fail(f"port {name} lies outside the die")
        if (sides & {"east"} and centre_y >= keep_out[1]) or (sides & {"north"} and centre_x >= keep_out[0]):
            fail(f"port {name} is on an edge of the keep-out")
        if name.startswith("res_") and not RESULT_SPAN[0] <= centre_y <= RESULT_SPAN[1]:
            fail(f"port {name} at y {centre_y:.1f} is outside {RESULT_SPAN[0]} to {RESULT_SPAN[1]}")
        checked += 1
    print(f"pins: {checked} ports checked")


def check_macros(block):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        counts[master] = counts.get(master, 0) + 1
        name = inst.getName()
        orient = inst.getOrient()
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if master == "acq_tile":
            match = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
            wanted = TILE_ORIENT.get(int(match.group(1))) if match else None
        elif master == "fakeram7_2048x39":
            wanted = "MY" if "u_bin_low" in name else "R0" if "u_bin_high" in name else None
        else:
            wanted = "MY"
        if orient != wanted:
            fail(f"macro {name} is {orient}, planned {wanted}")
    planned = {"acq_tile": 8, "fakeram7_2048x39": 8, "fakeram_256x128": 2, "fakeram_256x64": 2}
    if counts != planned:
        fail(f"macros {counts}, planned {planned}")
    print(f"macros: {sum(counts.values())} checked")


def check_macro_placement(block, micron):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_w = um(die.dx(), micron)
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            bbox = inst.getBBox()
            boxes[inst.getName()] = (inst.getMaster().getName(),
                                     tuple(um(v, micron) for v in (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())))

    # overlaps, die and core
    names = sorted(boxes)
    for index, name in enumerate(names):
        x0, y0, x1, y1 = boxes[name][1]
        if x0 < 0 or y0 < 0 or x1 > die_w or y1 > um(die.dy(), micron):
            fail(f"macro {name} reaches outside the die")
        elif (x0 < um(core.xMin(), micron) or y0 < um(core.yMin(), micron)
                or x1 > um(core.xMax(), micron) or y1 > um(core.yMax(), micron)):
            fail(f"macro {name} reaches outside the core")
        for other in names[index + 1:]:
            u0, v0, u1, v1 = boxes[other][1]
            if x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                fail(f"macros {name} and {other} overlap")

    # tile array
    tiles = {}
    for name, (master, extent) in boxes.items():
        match = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
        if master == "acq_tile" and match:
            tiles[int(match.group(1))] = extent
    if sorted(tiles) != list(range(8)):
        fail(f"tiles {sorted(tiles)} found, planned 0 to 7")
        return
    gaps = []
    for row, (west, east) in enumerate(ARRAY_ROWS):
        gaps.append(("column", f"tiles {west} and {east}", tiles[east][0] - tiles[west][2]))
        if row + 1 < len(ARRAY_ROWS):
            for column in range(2):
                upper, lower = ARRAY_ROWS[row][column], ARRAY_ROWS[row + 1][column]
                gaps.append(("row", f"tiles {upper} and {lower}", tiles[upper][1] - tiles[lower][3]))
    for kind, pair, gap in gaps:
        if not 0.0 < gap <= CHANNEL_LIMIT:
            fail(f"{kind} channel between {pair} is {gap:.3f} um, planned above 0 and at most {CHANNEL_LIMIT}")
    array = (min(t[0] for t in tiles.values()), min(t[1] for t in tiles.values()),
             max(t[2] for t in tiles.values()), max(t[3] for t in tiles.values()))
    print(f"tile array: x {array[0]:.3f} to {array[2]:.3f}, y {array[1]:.3f} to {array[3]:.3f}, "
          f"channels {min(g for _, _, g in gaps):.3f} to {max(g for _, _, g in gaps):.3f} um")
    if not STRIP[0] <= array[0] <= STRIP[1]:
        fail(f"the tile array starts at x {array[0]:.3f}, planned {STRIP[0]} to {STRIP[1]}")
    if array[1] > SOUTH_LIMIT:
        fail(f"the tile array starts at y {array[1]:.3f}, above {SOUTH_LIMIT}")

    # accumulator bank
    bank = sorted((extent for master, extent in boxes.values() if master == "fakeram7_2048x39"), key=lambda e: e[0])
    if len(bank) != 8:
        fail(f"{len(bank)} accumulator SRAMs, planned 8")
        return
    for low, high in zip(bank[0::2], bank[1::2]):
        if abs(high[0] - low[2] - PAIR_CHANNEL[0]) > PAIR_CHANNEL[1]:
            fail(f"pair channel at x {low[2]:.3f} is {high[0] - low[2]:.3f} um, planned {PAIR_CHANNEL[0]}")
    for left, right in zip(bank[1::2], bank[2::2]):
        if right[0] - left[2] > PAIR_GAP_LIMIT:
            fail(f"pairs at x {left[2]:.3f} stand {right[0] - left[2]:.3f} um apart, over {PAIR_GAP_LIMIT}")
    bank_gap = bank[0][0] - array[2]
    east_margin = die_w - bank[-1][2]
    print(f"bank: x {bank[0][0]:.3f} to {bank[-1][2]:.3f}, {bank_gap:.3f} um east of the array, "
          f"{east_margin:.3f} um from the east edge")
    if not 0.0 < bank_gap <= BANK_GAP_LIMIT:
        fail(f"the bank starts {bank_gap:.3f} um east of the array, planned above 0 and at most {BANK_GAP_LIMIT}")
    if east_margin > EAST_MARGIN_LIMIT:
        fail(f"the bank ends {east_margin:.3f} um from the east edge, over {EAST_MARGIN_LIMIT}")
    if max(extent[1] for extent in bank) > SOUTH_LIMIT:
        fail(f"the bank starts above y {SOUTH_LIMIT}")

    # west strip
    for master, extent in boxes.values():
        if master not in ("fakeram_256x128", "fakeram_256x64"):
            continue
        if extent[2] > STRIP[0]:
            fail(f"a {master} reaches x {extent[2]:.3f}, outside the west strip")
        if master == "fakeram_256x128" and extent[1] < SNAPSHOT_SOUTH:
            fail(f"a snapshot SRAM starts at y {extent[1]:.3f}, south of {SNAPSHOT_SOUTH}")
        if master == "fakeram_256x64" and extent[3] > KEYSTREAM_NORTH:
            fail(f"a keystream SRAM ends at y {extent[3]:.3f}, north of {KEYSTREAM_NORTH}")


def check_layers(config):
    layer = config.get("MAX_ROUTING_LAYER")
    if layer != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {layer}, planned {TOP_LAYER}")


def check_flavours(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    print(f"flavours: {slvt} of {cells} cells SLVT ({100 * share:.1f}%)")
    if share > SLVT_LIMIT:
        fail(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")


def clock_root(net):
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def next_stage(net, port):
    """The next scan flop or the port behind a chain net, through repair buffers."""
    # Hold repair can string dozens of buffers on a scan hop.
    frontier = [net]
    for _ in range(64):
        following = []
        for current in frontier:
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return "port", None
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    return "flop", iterm.getInst()
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if master == "acq_tile" and iterm.getMTerm().getName().startswith("scan_in"):
                    return "tile", None
                if iterm.isInputSignal() and TRANSPARENT.match(master):
                    output = next((o for o in iterm.getInst().getITerms() if o.isOutputSignal()), None)
                    if output is not None and output.getNet() is not None:
                        following.append(output.getNet())
        frontier = following
    return None, None


def check_chains(block):
    chains = 0
    scan_in = 0
    while block.findBTerm(f"scan_in[{scan_in}]") is not None:
        scan_in += 1
    for chain in range(scan_in):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        port = f"scan_out[{chain}]"
        if net is None:
            fail(f"scan_in[{chain}] is not connected")
            continue
        flops = 0
        clocks = set()
        kind = None
        while flops <= 2 * CHAIN_LIMIT:
            kind, inst = next_stage(net, port)
            if kind != "flop":
                break
            flops += 1
            clocks.add(clock_root(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if kind == "tile":
            continue
        chains += 1
        if kind != "port":
            fail(f"chain {chain} breaks after {flops} flops and does not reach {port}")
        if flops > CHAIN_LIMIT:
            fail(f"chain {chain} holds {flops} flops, over {CHAIN_LIMIT}")
        if len(clocks) != 1:
            fail(f"chain {chain} mixes clocks {sorted(str(clock) for clock in clocks)}")
        print(f"chain {chain}: {flops} flops on {', '.join(str(clock) for clock in sorted(clocks, key=str))}")
    if not chains:
        fail("no top chain is stitched")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("config")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()

    keep_out = check_die(block, micron)
    check_keep_out(block, tech, micron, keep_out)
    check_pins(block, micron, keep_out)
    check_macros(block)
    check_macro_placement(block, micron)
    check_layers(settings(args.config))
    check_flavours(block)
    check_chains(block)

    if failures:
        print(f"TOP FLOORPLAN FAIL: {len(failures)} problems")
        sys.exit(1)
    print("TOP FLOORPLAN PASS")


if __name__ == "__main__":
    main()
