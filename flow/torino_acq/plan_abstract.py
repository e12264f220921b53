import argparse
import math
import pathlib
import re
import sys

PERIOD_PS = 889.0
UNCERTAINTY_PS = 27.0
CONDITIONS = {"slow": (0.63, 100), "typical": (0.70, 25), "fast": (0.77, 0)}   # volts, degrees C of the kit's corners
SPEED = {"slow": 1.0, "typical": 0.75, "fast": 0.6}   # delay of each corner against the slow one, as for the kit's cells
PIN_DEPTH = 0.2
M4_PITCH = 0.048
M5_PITCH = 0.048
M4_OFFSET = 0.012
M5_OFFSET = 0.012
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TILE_RING = 2.16   # um, four rows on each side of the tile's core


def read_package(path):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(pathlib.Path(path).read_text()):
        text = re.sub(r"\$clog2\(([^()]+)\)", r"clog2(\1)", expression)
        text = text.replace("/", "//")
        try:
            values[name] = int(eval(text, {"clog2": lambda v: max(1, math.ceil(math.log2(v)))}, dict(values)))
        except Exception as error:
            sys.exit(f"plan_abstract: cannot evaluate {name} = {expression}: {error}")
    return values


def tile_outline(path):
    match = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pathlib.Path(path).read_text())
    if not match:
        sys.exit(f"plan_abstract: {path} has no DIE_AREA")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def tile_ports(package):
    p = package
    buses = [
        ("core_clk", "input", 1, "north"),
        ("core_rst_n", "input", 1, "north"),
        ("sum_in", "input", p["SUM_W"], "west"),
        ("sum_out", "output", p["SUM_W"], "east"),
        ("ctl_in", "input", p["CTL_W"], "west"),
        ("ctl_out", "output", p["CTL_W"], "east"),
        ("rep_in", "input", 1, "east"),
        ("rep_out", "output", 1, "west"),
        ("ld_en", "input", 1, "north"),
        ("ld_col", "input", p["COL_W"], "north"),
        ("ld_data", "input", p["LD_W"], "north"),
        ("rl_en", "input", 1, "north"),
        ("rl_data", "input", p["RL_W"], "north"),
        ("scan_en", "input", 1, "north"),
        ("scan_in", "input", p["TILE_CHAINS"], "north"),
        ("scan_out", "output", p["TILE_CHAINS"], "north"),
    ]
    ports = []
    for name, direction, width, side in buses:
        if width == 1 and name not in ("scan_in", "scan_out"):
            ports.append((name, None, direction, side))
        else:
            ports.extend((name, bit, direction, side) for bit in range(width))
    return buses, ports


def read_budgets(sdc_path):
    """Port delays of the tile's func SDC, as {pattern: (kind, max_ps, min_ps)}."""
    text = pathlib.Path(sdc_path).read_text()
    groups = {}
    for name, patterns in re.findall(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M):
        groups[name] = patterns.split()
    budgets = []
    delay = re.compile(r"^set_(input|output)_delay\s+\S+\s+-(max|min)\s+([\d.]+)\s+(.+)$", re.M)
    for kind, bound, value, target in delay.findall(text):
        target = target.strip()
        if target.startswith("$"):
            patterns = groups.get(target[1:])
            if patterns is None:
                sys.exit(f"plan_abstract: {sdc_path}: unknown port group {target}")
        else:
            match = re.match(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", target)
            if not match:
                sys.exit(f"plan_abstract: {sdc_path}: cannot read target {target}")
            patterns = (match.group(1) or match.group(2)).split()
        budgets.append((kind, bound, float(value), patterns))
    if not budgets:
        sys.exit(f"plan_abstract: {sdc_path} has no port delays")
    return budgets


def port_budget(budgets, name, kind):
    found = {}
    for entry_kind, bound, value, patterns in budgets:
        if entry_kind == kind and any(pattern.removesuffix("[*]") == name for pattern in patterns):
            found[bound] = value
    return found


def pin_positions(count, low, high, pitch, offset):
    span = high - low
    step = span / count
    positions = []
    for index in range(count):
        raw = low + step * (index + 0.5)
        positions.append(round(offset + round((raw - offset) / pitch) * pitch, 3))
    return positions


def write_lef(path, width, height, ports):
    sides = {"west": [], "east": [], "north": []}
    for port in ports:
        sides[port[3]].append(port)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO acq_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN acq_tile 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y R90 ;",
    ]

    def pin_block(name, bit, direction, layer, rect):
        label = name if bit is None else f"{name}[{bit}]"
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        return [
            f"  PIN {label}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {label}",
        ]

    margin = 2.0
    for side in ("west", "east"):
        group = sides[side]
        ys = pin_positions(len(group), margin, height - margin, M4_PITCH, M4_OFFSET)
        for (name, bit, direction, _), y in zip(group, ys):
            x0, x1 = (0.0, PIN_DEPTH) if side == "west" else (width - PIN_DEPTH, width)
            lines += pin_block(name, bit, direction, "M4", (x0, y - 0.012, x1, y + 0.012))
    group = sides["north"]
    xs = pin_positions(len(group), margin, width - margin, M5_PITCH * 2, M5_OFFSET)
    for (name, bit, direction, _), x in zip(group, xs):
        lines += pin_block(name, bit, direction, "M5", (x - 0.012, height - PIN_DEPTH, x + 0.012, height))

    # Supply pins are M6 straps across the tile, as the tile grid brings them out.
    for net, use, offset in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.16)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + 0.288 < height - 0.5:
            lines.append(f"        RECT 0.500 {y:.3f} {width - 0.5:.3f} {y + 0.288:.3f} ;")
            y += 4.32
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT {PIN_DEPTH + 0.1:.3f} {PIN_DEPTH + 0.1:.3f} "
                  f"{width - PIN_DEPTH - 0.1:.3f} {height - PIN_DEPTH - 0.1:.3f} ;"]
    lines += ["  END", "END acq_tile", "END LIBRARY", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def write_liberty(path, corner, buses, budgets, insertion_ps, area):
    lines = [
        f"library (acq_tile_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  leakage_power_unit : "1pW" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  nom_process : 1 ;",
        f"  nom_temperature : {CONDITIONS[corner][1]} ;",
        f"  nom_voltage : {CONDITIONS[corner][0]} ;",
        "  cell (acq_tile) {",
        f"    area : {area:.1f} ;",
        "    interface_timing : true ;",
        "    pin (core_clk) {",
        "      direction : input ;",
        "      clock : true ;",
        "      capacitance : 2.0 ;",
    ]
    # The tile's own tree, for the top's tree builder to deliver the pin early by it.
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        lines += ["      timing () {", f"        timing_type : {kind} ;", "        timing_sense : positive_unate ;",
                  f'        cell_rise (scalar) {{ values ("{insertion_ps:.1f}") ; }}',
                  f'        cell_fall (scalar) {{ values ("{insertion_ps:.1f}") ; }}', "      }"]
    lines.append("    }")

    def scalar(kind, value):
        return [f"        {kind} (scalar) {{ values (\"{value:.1f}\") ; }}"]

    for name, direction, width, _ in buses:
        if name == "core_clk":
            continue
        bus = width > 1 or name in ("scan_in", "scan_out")
        head = f"    bus ({name}) {{ bus_type : {name}_bus ;" if bus else f"    pin ({name}) {{"
        if bus:
            lines.insert(lines.index("  cell (acq_tile) {"),
                         f"  type ({name}_bus) {{ base_type : array ; data_type : bit ; bit_width : {width} ; "
                         f"bit_from : {width - 1} ; bit_to : 0 ; downto : true ; }}")
        lines.append(head)
        lines.append(f"      direction : {direction} ;")
        budget = port_budget(budgets, name, direction)
        if "max" not in budget:
            sys.exit(f"plan_abstract: no {direction} budget for {name} in the tile constraints")
        if direction == "input":
            lines.append("      capacitance : 1.0 ;")
            # The budgets of both sides of a hop already leave one uncertainty out, and the top applies its own.
            setup = (PERIOD_PS - budget["max"] - UNCERTAINTY_PS - insertion_ps) * SPEED[corner]
            hold = insertion_ps - budget.get("min", 0.0)
            lines += ["      timing () {", "        related_pin : core_clk ;", "        timing_type : setup_rising ;"]
            lines += scalar("rise_constraint", setup) + scalar("fall_constraint", setup) + ["      }"]
            lines += ["      timing () {", "        related_pin : core_clk ;", "        timing_type : hold_rising ;"]
            lines += scalar("rise_constraint", hold) + scalar("fall_constraint", hold) + ["      }"]
        else:
            lines.append("      max_capacitance : 40.0 ;")
            delay = (PERIOD_PS - budget["max"] - UNCERTAINTY_PS + insertion_ps) * SPEED[corner]
            lines += ["      timing () {", "        related_pin : core_clk ;", "        timing_type : rising_edge ;"]
            lines += scalar("cell_rise", delay) + scalar("cell_fall", delay)
            lines += scalar("rise_transition", 20.0) + scalar("fall_transition", 20.0) + ["      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--tile-floorplan")
    parser.add_argument("--width", type=float, default=108.594)   # um, 80 taps at 54% of the synthesized cell area
    parser.add_argument("--height", type=float, default=68.04)
    parser.add_argument("--insertion-ps", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The tile flow's own floorplan, once it has run, sets the outline.
    width, height = args.width, args.height
    source = "the default outline"
    if args.tile_floorplan and pathlib.Path(args.tile_floorplan).exists():
        width, height = tile_outline(args.tile_floorplan)
        source = args.tile_floorplan

    # Outline on the tile's own grid, whole sites and rows inside the ring of four rows.
    width = TILE_RING + round((width - TILE_RING) / SITE_WIDTH) * SITE_WIDTH
    height = TILE_RING + round((height - TILE_RING) / ROW_HEIGHT) * ROW_HEIGHT

    package = read_package(args.package)
    buses, ports = tile_ports(package)
    budgets = read_budgets(args.tile_sdc)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "acq_tile.lef", width, height, ports)
    for corner in ("slow", "typical", "fast"):
        write_liberty(out / f"acq_tile_{corner}.lib", corner, buses, budgets, args.insertion_ps, width * height)
    print(f"plan_abstract: acq_tile {width:.3f} x {height:.3f} um from {source}, {len(ports)} pins, in {out}")


if __name__ == "__main__":
    main()
