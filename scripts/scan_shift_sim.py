#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_LIMIT = 1024
SI_DELAY_NS = 0.5
LEVELS = {
    "tile": {"clocks": ["core_clk"], "forced": ["scan_en"]},
    "top": {"clocks": ["core_clk", "axi_clk"], "forced": ["scan_en", "test_mode"]},
}
STDCELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
STDCELL_MODELS = sorted(STDCELL_DIR.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [STDCELL_DIR / "empty.v"]
MACRO_MODELS = sorted(Path("tb/models").glob("fakeram*.sv"))
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")

problems = []


def problem(message):
    problems.append(message)
    print(f"  {message}")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def cell_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb)
        self.widths = {}     # name -> (msb, lsb) of every vector
        self.instances = []  # (master, name, {pin: [bit keys, MSB first]})
        self.aliases = []    # (left bits, right bits)


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"const:{(number >> i) & 1}" for i in reversed(range(int(size)))]
            position += 1
            continue
        key = token
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            bits.append(f"{key}[{tokens[position + 2]}]")
            position += 4
        elif position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            bits += [f"{key}[{i}]" for i in range(msb, lsb + step, step)]
            position += 6
        elif key in module.widths:
            msb, lsb = module.widths[key]
            step = -1 if msb >= lsb else 1
            bits += [f"{key}[{i}]" for i in range(msb, lsb + step, step)]
            position += 1
        else:
            bits.append(key)
            position += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = strip(Path(path).read_text())
        except OSError as error:
            fail(str(error))
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            tokens = TOKEN.findall(statement)
            keyword = tokens[0]
            if keyword == "module":
                module = Module(tokens[1])
                modules[module.name] = module
            elif module is None:
                fail(f"{path}: statement outside a module: {statement[:60]}")
            elif keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = tokens[1:]
                if names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                equal = tokens.index("=")
                module.aliases.append((expression_bits(module, tokens[1:equal]),
                                       expression_bits(module, tokens[equal + 1:])))
            elif len(tokens) > 3 and tokens[2] == "(":
                connections = {}
                body = tokens[3:-1]
                position = 0
                while position < len(body):
                    if body[position] == ",":
                        position += 1
                        continue
                    if body[position] != "." or body[position + 2] != "(":
                        fail(f"{path}: cannot read the connections of {tokens[1]}")
                    pin = body[position + 1]
                    depth = 1
                    end = position + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        end += 1
                    connections[pin] = expression_bits(module, body[position + 3:end - 1])
                    position = end
                module.instances.append((tokens[0], tokens[1], connections))
            else:
                fail(f"{path}: cannot read: {statement[:80]}")
    return modules


def read_directions(paths):
    directions = {}
    for path in paths:
        text = strip(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)",
                                           match.group(2)):
                for name in re.findall(r"\b([A-Za-z_]\w*)\b", re.sub(r"\[.*?\]", " ", declaration.group(2))):
                    if name not in ("logic", "wire", "reg", "signed"):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# CHAIN TRACE
class Trace:
    """The chains of one module, from each scan_in bit to a scan_out bit."""

    def __init__(self, module, modules, directions, traces):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for master, name, connections in module.instances:
            self.cells[name] = (master, connections)
            sub = modules.get(master)
            for pin, bits in connections.items():
                if sub is not None:
                    if pin not in sub.ports:
                        problem(f"{master} has no port {pin}, which {name} connects")
                        continue
                    direction, msb, lsb = sub.ports[pin]
                    keys = [pin] if msb is None else [f"{pin}[{i}]" for i in self.bit_range(msb, lsb)]
                    if len(keys) != len(bits):
                        problem(f"{name} connects {len(bits)} bits to {pin}, which has {len(keys)} in the block netlist")
                else:
                    direction = directions.get(cell_name(master), {}).get(pin)
                    if direction is None:
                        fail(f"no model gives the pin {pin} of {master}")
                    keys = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                for key, bit in zip(keys, bits):
                    if direction == "output":
                        self.drivers[bit] = (name, key)
                    else:
                        self.loads.setdefault(bit, []).append((name, key))
        for left, right in module.aliases:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("assign", target))
        self.traces = traces
        self.modules = modules

    @staticmethod
    def bit_range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def port_bits(self, name):
        direction, msb, lsb = self.module.ports[name]
        return [name] if msb is None else [f"{name}[{i}]" for i in sorted(self.bit_range(msb, lsb))]

    def net_of(self, instance, pin):
        master, connections = self.cells[instance]
        base = pin.split("[")[0]
        bits = connections.get(base, [])
        if "[" not in pin:
            return bits[0] if bits else None
        index = int(pin.split("[")[1].rstrip("]"))
        sub = self.modules.get(master)
        if sub is not None:
            msb, lsb = sub.ports[base][1:]
            order = list(self.bit_range(msb, lsb))
        else:
            order = list(reversed(range(len(bits))))
        return bits[order.index(index)] if index in order else None

    def next_stage(self, net):
        """Scan targets reached from a net through buffers and inverters."""
        targets = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.split("[")[0] == "scan_out":
                targets.append(("port", current, inversions))
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    frontier.append((pin, inversions))
                    continue
                master, connections = self.cells[instance]
                if master in self.traces and pin.startswith("scan_in"):
                    targets.append(("block", (instance, pin), inversions))
                elif FLOP.match(master) and pin == "SI":
                    targets.append(("flop", instance, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.net_of(instance, "Y")
                    if output is not None:
                        frontier.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return targets

    def clock_source(self, net):
        """The module port that a clock pin's net comes from, through buffers and gates."""
        for _ in range(256):
            if net in self.module.ports or net.split("[")[0] in self.module.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            instance, pin = driver
            master, connections = self.cells[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of(instance, "A")
            elif master.startswith("ICG"):
                net = self.net_of(instance, "CLK")
            else:
                return f"{master} {instance}"
        return f"a loop at {net}"

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if FLOP.match(master)]

    def run(self):
        chains = []
        on_chain = set()
        for head in self.port_bits("scan_in"):
            chain = {"head": head, "tail": None, "length": 0, "parity": 0, "domains": set(),
                     "members": [], "error": None}
            chains.append(chain)
            net = head
            while chain["tail"] is None and chain["error"] is None:
                targets = self.next_stage(net)
                if len(targets) != 1:
                    last = chain["members"][-1] if chain["members"] else head
                    chain["error"] = f"{len(targets)} scan loads after {last}"
                    break
                kind, target, inversions = targets[0]
                chain["parity"] ^= inversions & 1
                if kind == "port":
                    chain["tail"] = target
                elif kind == "flop":
                    if target in on_chain:
                        chain["error"] = f"{target} is reached twice"
                        break
                    on_chain.add(target)
                    chain["members"].append(target)
                    chain["length"] += 1
                    output = "QN" if self.net_of(target, "QN") is not None else "Q"
                    chain["parity"] ^= 1 if output == "QN" else 0
                    chain["domains"].add(self.clock_source(self.net_of(target, "CLK")))
                    net = self.net_of(target, output)
                else:
                    instance, pin = target
                    inner = self.traces[self.cells[instance][0]]
                    segment = next((item for item in inner["chains"] if item["head"] == pin), None)
                    if segment is None or segment["tail"] is None:
                        chain["error"] = f"chain {pin} of {instance} is broken"
                        break
                    chain["members"].append(f"{instance}/{pin}")
                    chain["length"] += segment["length"]
                    chain["parity"] ^= segment["parity"]
                    for domain in segment["domains"]:
                        chain["domains"].add(self.clock_source(self.net_of(instance, domain)))
                    net = self.net_of(instance, segment["tail"])
                if net is None:
                    chain["error"] = f"the output of {chain['members'][-1]} is unconnected"
        loose = [name for name in self.flops() if name not in on_chain]
        for name, (master, _) in self.cells.items():
            if master in self.traces:
                loose += [f"{name}/{flop}" for flop in self.traces[master]["loose"]]
        return {"chains": chains, "loose": loose}


# SIMULATION NETLIST
# Every SI input takes its net through a small delay, so that the result does
# not hang on the order in which a zero-delay simulator updates two flops whose
# clocks pass through different numbers of buffers and clock gates.
def simulation_netlist(paths, target):
    count = 0
    pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    with open(target, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for path in paths:
            for chunk in re.split(r"(?<=endmodule)", Path(path).read_text()):
                delays = []

                def delayed(match):
                    nonlocal count
                    count += 1
                    delays.append((f" wire scan_si_{count};\n",
                                   f" assign #{SI_DELAY_NS} scan_si_{count} = {match.group(1)};\n"))
                    return f".SI(scan_si_{count})"

                chunk = pin.sub(delayed, chunk)
                chunk = re.sub(r"(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", chunk)
                if delays:
                    header = chunk.index(";", chunk.index("module")) + 1
                    chunk = chunk[:header] + "\n" + "".join(wire for wire, _ in delays) + chunk[header:]
                    chunk = chunk.replace("endmodule", "".join(assign for _, assign in delays) + "endmodule")
                out.write(chunk)
    return count


def hookup(module, level, chains, cycles, target):
    config = LEVELS[level]
    lines = [f"localparam int CHAINS = {chains};", f"localparam int CYCLES = {cycles};",
             "logic [CHAINS-1:0] scan_in;", "wire  [CHAINS-1:0] scan_out;", "", f"{module.name} dut ("]
    connections = []
    for name, (direction, msb, lsb) in module.ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"  .{name}({name})")
        elif direction == "output":
            connections.append(f"  .{name}()")
        elif name in config["clocks"]:
            connections.append(f"  .{name}(clock)")
        elif name in config["forced"] or name.endswith("rst_n"):
            connections.append(f"  .{name}(1'b1)")
        else:
            connections.append(f"  .{name}('0)")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(target).write_text("\n".join(lines) + "\n")


def simulate(work, netlists, top, level, chains, cycles):
    sim_netlist = work / "sim_netlist.v"
    delays = simulation_netlist(netlists, sim_netlist)
    hookup(top, level, len(chains), cycles, work / "scan_dut.svh")
    sources = [str(sim_netlist), *map(str, STDCELL_MODELS)]
    if level == "top":
        sources += map(str, MACRO_MODELS)
    command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-I", str(work),
               "-s", "scan_shift_tb", "tb/scan_shift_tb.sv", *sources]
    try:
        built = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog not found")
    (work / "iverilog.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "error" in line.lower()]
        fail(f"Icarus cannot build the netlist: {errors[:1]}")
    try:
        run = subprocess.run(["vvp", "-n", str(work / "scan.vvp")], capture_output=True, text=True,
                             timeout=3600)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    samples = []
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            samples.append((fields[2], fields[3]))
    if "SHIFT DONE" not in run.stdout or len(samples) != cycles:
        fail(f"the simulation gave {len(samples)} of {cycles} cycles, see {work / 'vvp.log'}")
    print(f"simulated {cycles} shift cycles at 200 MHz in Icarus, {delays} SI inputs delayed by {SI_DELAY_NS} ns")
    return samples


def measured(samples, chain, count):
    """Delay and polarity at which scan_out repeats scan_in, or None."""
    bit = count - 1 - chain
    inputs = [sample[1][bit] for sample in samples]
    outputs = [sample[0][bit] for sample in samples]
    for delay in range(1, len(samples) - 64):
        for polarity in (0, 1):
            if all(outputs[cycle] in "01" and int(outputs[cycle]) == int(inputs[cycle - delay]) ^ polarity
                   for cycle in range(delay, len(samples))):
                return delay, polarity
    return None


def netlist_of(path, work, tag):
    if not path.endswith(".odb"):
        return path
    # The tag keeps a block's netlist apart from the top's when both come from a 6_final.odb.
    netlist = work / f"{tag}_{Path(path).stem}.v"
    script = work / f"write_{tag}_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    try:
        written = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", str(script)],
                                 capture_output=True, text=True, timeout=1800)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"cannot write the netlist of {path}: {error}")
    if written.returncode != 0 or not netlist.exists():
        fail(f"openroad could not write the netlist of {path}")
    return str(netlist)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist", help="Verilog netlist, or a database to write it from")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--block", action="append", default=[],
                        help="netlist or database of a hardened block that the netlist instantiates")
    parser.add_argument("--work", default=None, help="default: build/checks/scan_LEVEL")
    args = parser.parse_args()

    work = Path(args.work or f"build/checks/scan_{args.level}")
    work.mkdir(parents=True, exist_ok=True)
    args.block = [netlist_of(path, work, f"block{index}") for index, path in enumerate(args.block)]
    args.netlist = netlist_of(args.netlist, work, args.level)
    netlists = [*args.block, args.netlist]
    by_file = {path: read_netlists([path]) for path in netlists}
    modules = {name: module for found in by_file.values() for name, module in found.items()}
    directions = read_directions([*STDCELL_MODELS, *MACRO_MODELS])
    for name, module in modules.items():
        directions[name] = {port: direction for port, (direction, _, _) in module.ports.items()}

    # Blocks are traced first, so that the top can take each block chain as one segment.
    traces = {}
    for path in args.block:
        for name in by_file[path]:
            traces[name] = Trace(modules[name], modules, directions, traces).run()
    top_name = list(by_file[args.netlist])[-1]
    top = modules[top_name]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"{top_name} has no scan_in or scan_out port")
    for port in LEVELS[args.level]["forced"]:
        if port not in top.ports:
            fail(f"{top_name} has no {port} port")
    result = Trace(top, modules, directions, traces).run()
    chains = result["chains"]

    # STRUCTURE
    print(f"{top_name}: {len(chains)} chains")
    for index, chain in enumerate(chains):
        domains = ", ".join(sorted(chain["domains"])) or "none"
        print(f"  {chain['head']} -> {chain['tail']}: {chain['length']} flops, "
              f"{'inverting' if chain['parity'] else 'non-inverting'}, clock {domains}")
        if chain["error"]:
            problem(f"{chain['head']} is broken: {chain['error']}")
            continue
        if chain["tail"] != f"scan_out[{index}]":
            problem(f"{chain['head']} ends at {chain['tail']}")
        if chain["length"] > CHAIN_LIMIT:
            problem(f"{chain['head']} holds {chain['length']} flops, more than {CHAIN_LIMIT}")
        if chain["length"] == 0:
            problem(f"{chain['head']} holds no flop")
        if len(chain["domains"]) != 1 or not chain["domains"] <= set(LEVELS[args.level]["clocks"]):
            problem(f"{chain['head']} is clocked from {domains}")
    if result["loose"]:
        problem(f"{len(result['loose'])} flops on no chain, e.g. {result['loose'][:3]}")

    # SHIFT
    intact = [chain for chain in chains if chain["error"] is None]
    if intact:
        longest = max(chain["length"] for chain in intact)
        samples = simulate(work, netlists, top, args.level, chains, longest + 200)
        for index, chain in enumerate(chains):
            if chain["error"] is not None:
                continue
            found = measured(samples, index, len(chains))
            expected = (chain["length"], chain["parity"])
            if found is None:
                problem(f"{chain['head']} does not repeat its pattern at any delay")
            elif found != expected:
                problem(f"{chain['head']} shifts with delay {found[0]} polarity {found[1]}, "
                        f"the netlist gives {expected[0]} and {expected[1]}")

    flops = sum(chain["length"] for chain in chains)
    lengths = [chain["length"] for chain in chains]
    figure = f"{len(chains)} chains, {flops} flops, longest {max(lengths, default=0)}"
    if problems:
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}, {figure}")
    print(f"PASS scan_shift: {figure}, every chain shifts its pattern with the traced length and polarity")


if __name__ == "__main__":
    main()
