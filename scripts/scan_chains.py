#!/usr/bin/env python3
# Scan chain trace

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<based>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []
        self.loads = {}
        self.driver = {}

    def bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"scan_chains: cannot read netlist text near {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()
    if position != len(text):
        raise SystemExit("scan_chains: netlist ends in unreadable text")


def parse(path, directions):
    words = list(tokens(open(path).read()))
    modules = {}
    index = 0

    def take(expected=None):
        nonlocal index
        word = words[index]
        if expected is not None and word != expected:
            raise SystemExit(f"scan_chains: {path}: expected {expected!r}, found {word!r}")
        index += 1
        return word

    def peek():
        return words[index]

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    # Read an expression as a list of bit nets, most significant first
    def expression(widths):
        word = take()
        if word == "{":
            result = []
            while True:
                result += expression(widths)
                if take() == "}":
                    return result
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                return [f"1'b{digit}" for digit in digits.rjust(int(size or len(digits)), "0")]
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                step = -1 if first >= last else 1
                return [f"{word}[{bit}]" for bit in range(first, last + step, step)]
            take("]")
            return [f"{word}[{first}]"]
        if word in widths and widths[word][1] is not None:
            _, msb, lsb = widths[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    while index < len(words):
        take("module")
        module = Module(take())
        widths = {}
        take("(")
        while peek() != ")":
            word = take()
            if word != ",":
                module.order.append(word)
        take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    msb, lsb = read_range()
                while True:
                    name = take()
                    widths[name] = (word, msb, lsb)
                    if word != "wire":
                        module.ports[name] = (word, msb, lsb)
                    if take() == ";":
                        break
            elif word == "assign":
                target = expression(widths)
                take("=")
                source = expression(widths)
                take(";")
                for target_bit, source_bit in zip(target, source):
                    module.instances.append(("assign", f"assign_{target_bit}", {"A": source_bit, "Y": target_bit}))
            else:
                cell = word
                name = take()
                take("(")
                connections = {}
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    nets = [] if peek() == ")" else expression(widths)
                    take(")")
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        width = len(nets)
                        for offset, net in enumerate(nets):
                            connections[f"{pin}[{width - 1 - offset}]"] = net
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
        modules[module.name] = module

    # Index drivers and loads
    for module in modules.values():
        for number, (cell, name, connections) in enumerate(module.instances):
            outputs = directions.get(cell) or directions.get(CELL_SUFFIX.sub("", cell), set())
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs or (cell == "assign" and pin == "Y"):
                    module.driver[net] = (number, pin)
                else:
                    module.loads.setdefault(net, []).append((number, pin))
    return modules


# Collect the output pins of the kit's cells and the memory models
def cell_directions(cell_dir, model_dir):
    directions = {}
    for path in glob.glob(os.path.join(cell_dir, "*.v")):
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.DOTALL):
            outputs = set()
            for declaration in re.findall(r"\boutput\b(?:\s+reg)?\s+([\w\s,]+);", match.group(3)):
                outputs |= {name.strip() for name in declaration.split(",")}
            directions[CELL_SUFFIX.sub("", match.group(1))] = outputs
    for path in glob.glob(os.path.join(model_dir, "*.sv")):
        text = open(path).read()
        name = re.search(r"module\s+(\w+)", text).group(1)
        directions[name] = set(re.findall(r"output\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text))
    return directions


class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.clock_cache = {}

    def port_bit(self, net, direction):
        base = net.split("[")[0]
        return base in self.module.ports and self.module.ports[base][0] == direction

    # Follow a net back through buffers, inverters and clock gates to an input port
    def clock_source(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        parity = 0
        start = net
        for _ in range(200):
            if self.port_bit(net, "input"):
                break
            if net not in self.module.driver:
                raise SystemExit(f"scan_chains: clock net {start} has no driver at {net}")
            number, pin = self.module.driver[net]
            cell, name, connections = self.module.instances[number]
            base = CELL_SUFFIX.sub("", cell)
            if base.startswith("ICG"):
                net = connections["CLK"]
            elif PASS_THROUGH.match(base) or cell == "assign":
                parity ^= 1 if INVERTING.match(base) else 0
                net = connections["A"]
            else:
                raise SystemExit(f"scan_chains: clock net {start} comes from {cell} {name}")
        self.clock_cache[start] = (net, parity)
        return net, parity

    # Find the scan endpoints reached from a net through buffers and inverters
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.port_bit(current, "output") and current.startswith("scan_out["):
                found.append(("port", current, inverters))
            for number, pin in self.module.loads.get(current, []):
                cell = self.module.instances[number][0]
                base = CELL_SUFFIX.sub("", cell)
                connections = self.module.instances[number][2]
                if SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", number, inverters))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (number, pin), inverters))
                elif (PASS_THROUGH.match(base) or cell == "assign") and pin == "A":
                    pending.append((connections["Y"], inverters + (1 if INVERTING.match(base) else 0)))
        return found

    # List the loads of a net that are neither scan inputs nor buffers and inverters on the way to them
    def other_loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for number, pin in self.module.loads.get(current, []):
                cell, name, connections = self.module.instances[number]
                base = CELL_SUFFIX.sub("", cell)
                if SCAN_FLOP.match(base) and pin == "SI":
                    continue
                if cell in self.partitions and pin.startswith("scan_in["):
                    continue
                if (PASS_THROUGH.match(base) or cell == "assign") and pin == "A":
                    pending.append(connections["Y"])
                    continue
                found.append(f"{name}/{pin}")
        return found

    # Walk one chain from scan_in[chain] to its scan_out
    def trace(self, chain):
        net = f"scan_in[{chain}]"
        stages = []
        inverters = 0
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
                raise SystemExit(f"scan_chains: {self.module.name} chain {chain} after {len(stages)} stages: "
                                 f"net {net} reaches {where}")
            kind, item, count = found[0]
            inverters += count
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise SystemExit(f"scan_chains: {self.module.name} chain {chain} ends at {item}")
                return {"chain": chain, "stages": stages, "inverters": inverters}
            if kind == "flop":
                if item in visited:
                    raise SystemExit(f"scan_chains: {self.module.name} chain {chain} loops at {self.module.instances[item][1]}")
                visited.add(item)
                cell, name, connections = self.module.instances[item]
                port, clock_parity = self.clock_source(connections["CLK"])
                rising = CELL_SUFFIX.sub("", cell).startswith("SDFH") ^ bool(clock_parity)
                stages.append({"flop": name, "clock": port, "rising": rising})
                net = connections["QN"]
                continue

            # Pass through a partition's own chain, and trace its clock pins at this level
            number, pin = item
            cell, name, connections = self.module.instances[number]
            inner = self.partitions[cell]["chains"][int(pin[len("scan_in["):-1])]
            for stage in inner["stages"]:
                port, clock_parity = self.clock_source(connections[stage["clock"]])
                stages.append({"flop": f"{name}/{stage['flop']}", "clock": port,
                               "rising": stage["rising"] ^ bool(clock_parity)})
            inverters += inner["inverters"]
            net = connections[f"scan_out[{inner['end']}]"]

    def scan_flops(self):
        return [number for number, (cell, _, _) in enumerate(self.module.instances)
                if SCAN_FLOP.match(CELL_SUFFIX.sub("", cell))]


# Count the clocks from a bit driven in the low phase to its sample in a later low phase
def latency(stages):
    time = 0.75
    for stage in stages:
        edge = 0.0 if stage["rising"] else 0.5
        cycles = int(time - edge) + 1
        time = cycles + edge
    return int(time - 0.75) + 1 if time > 0.75 else 0


def analyse(path, directions, partitions):
    modules = parse(path, directions)
    top = [module for name, module in modules.items() if name not in partitions]
    if len(top) != 1:
        raise SystemExit(f"scan_chains: {path} should hold one module besides the partitions")
    level = Level(top[0], partitions)
    count = len(level.module.bits("scan_in"))
    chains = []
    for chain in range(count):
        result = level.trace(chain)
        result["end"] = chain
        result["length"] = len(result["stages"])
        result["polarity"] = (result["length"] + result["inverters"]) % 2
        result["latency"] = latency(result["stages"])
        chains.append(result)

    # Check that the scan inputs reach nothing but scan inputs, and that every scan enable comes from scan_en
    # The functional constraints cut every path from scan_in, because scan_en is held at 0 there.
    problems = []
    for chain in range(count):
        others = level.other_loads(f"scan_in[{chain}]")
        if others:
            problems.append(f"scan_in[{chain}] reaches pins that are not scan inputs ({len(others)}), such as {others[0]}")
    for number, (cell, name, connections) in enumerate(level.module.instances):
        if SCAN_FLOP.match(CELL_SUFFIX.sub("", cell)):
            pin = "SE"
        elif cell in partitions:
            pin = "scan_en"
        else:
            continue
        try:
            source, parity = level.clock_source(connections.get(pin, "-"))
        except SystemExit as error:
            problems.append(f"{name}/{pin} does not come from scan_en: {error}")
            continue
        if source != "scan_en" or parity:
            problems.append(f"{name}/{pin} comes from {'inverted ' if parity else ''}{source}, not scan_en")

    # Check that every scan flop of the level and its partitions is on exactly one chain
    own = {level.module.instances[number][1] for number in level.scan_flops()}
    expected = len(own)
    for number, (cell, name, _) in enumerate(level.module.instances):
        if cell in partitions:
            expected += partitions[cell]["flops"]
    on_chains = [stage["flop"] for chain in chains for stage in chain["stages"]]
    missing = own - {flop for flop in on_chains if "/" not in flop}
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop is on two chains")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(on_chains) != expected:
        problems.append(f"chains hold {len(on_chains)} flops, the netlist has {expected}")
    for chain in chains:
        clocks = {stage["clock"] for stage in chain["stages"]}
        if len(clocks) > 1:
            problems.append(f"chain {chain['chain']} mixes clocks {sorted(clocks)}")
        chain["clock"] = clocks.pop() if clocks else "-"
    return level, chains, expected, problems


def write_bench_files(level, chains, out):
    module = level.module
    clocks = {chain["clock"] for chain in chains}
    lines = [f"{module.name} u_dut ("]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if port in clocks:
            value = "clock"
        elif port.endswith("_rst_n"):
            value = "1'b1"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    open(os.path.join(out, "scan_dut.svh"), "w").write("\n".join(lines) + "\n")

    longest = max(chain["latency"] for chain in chains)
    latencies = ", ".join(str(chain["latency"]) for chain in chains)
    polarities = ", ".join(str(chain["polarity"]) for chain in chains)
    open(os.path.join(out, "scan_chains.svh"), "w").write(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int LATENCY [CHAINS] = '{{{latencies}}};\n"
        f"localparam bit INVERTING [CHAINS] = '{{{polarities}}};\n")


# Model each low and super-low threshold cell by its regular twin
def write_threshold_models(netlists, cell_dir, out):
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(path).read(), re.MULTILINE))
    headers = {}
    for path in glob.glob(os.path.join(cell_dir, "*.v")):
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", text, re.DOTALL):
            body = match.group(3)
            declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.MULTILINE)
            pins = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
            headers[match.group(1)] = (pins, declarations)
    lines = []
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", cell).groups()
        if base not in headers:
            raise SystemExit(f"scan_chains: no model for {cell}")
        pins, declarations = headers[base]
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines += [f"module {cell} ({', '.join(pins)});" if pins else f"module {cell};"]
        lines += [f"  {declaration.replace(' reg ', ' ')}" for declaration in declarations]
        if pins:
            lines += [f"  {base}_ASAP7_75t_R u_cell ({connections});"]
        lines += ["endmodule", ""]
    open(os.path.join(out, "threshold_models.v"), "w").write("\n".join(lines))
    return len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", required=True, help="folder of the memory models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    directions = cell_directions(arguments.cells, arguments.models)

    # Trace the partitions first, so that the level can run through their chains
    partitions = {}
    report = []
    for path in arguments.partition:
        level, chains, flops, problems = analyse(path, directions, {})
        if problems:
            raise SystemExit(f"scan_chains: {path}: " + "; ".join(problems))
        partitions[level.module.name] = {"chains": chains, "flops": flops}
        directions[level.module.name] = {port for port, (direction, _, _) in level.module.ports.items()
                                         if direction == "output"}
        print(f"scan_chains: partition {level.module.name}: {flops} scan flops on {len(chains)} chains")
    level, chains, flops, problems = analyse(arguments.netlist, directions, partitions)

    # Report each chain
    report.append(f"{'chain':>5} {'flops':>6} {'latency':>7} {'inverters':>9} {'polarity':>10} {'clock':>8}  first and last flop")
    for chain in chains:
        stages = chain["stages"]
        polarity = "inverted" if chain["polarity"] else "true"
        ends = f"{stages[0]['flop']} .. {stages[-1]['flop']}" if stages else "-"
        report.append(f"{chain['chain']:>5} {chain['length']:>6} {chain['latency']:>7} {chain['inverters']:>9} "
                      f"{polarity:>10} {chain['clock']:>8}  {ends}")
    total = sum(chain["length"] for chain in chains)
    report.append(f"{level.module.name}: {total} flops on {len(chains)} chains, {flops} scan flops in the netlist")
    for chain in chains:
        if chain["latency"] != chain["length"]:
            report.append(f"note: chain {chain['chain']} shifts in {chain['latency']} clocks through {chain['length']} flops")
    report += [f"error: {problem}" for problem in problems]
    text = "\n".join(report) + "\n"
    open(os.path.join(arguments.out, "chains.txt"), "w").write(text)
    sys.stdout.write(text)
    if problems:
        return 1

    write_bench_files(level, chains, arguments.out)
    count = write_threshold_models([arguments.netlist] + arguments.partition, arguments.cells, arguments.out)
    print(f"scan_chains: {count} low-threshold cell types modelled by their regular twins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
