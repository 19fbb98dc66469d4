import argparse
import fnmatch
import gzip
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
CONSTANT = re.compile(r"\d+'[sS]?[bBhHdDoO]")
FLOP_TYPES = ("DFF", "dff", "DLATCH", "dlatch", "$sr", "$_SR_")
TILE_MASTER = "dgr_tile"


class CheckError(Exception):
    pass


# NETLIST
# A flat gate-level module as OpenROAD's write_verilog gives it: port and wire declarations,
# assign statements and instances with named pin connections
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions[port] == direction:
                found.extend(self.bits(port))
        return found


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise CheckError(f"unterminated statement before endmodule: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)


class Expression:
    def __init__(self, module, tokens):
        self.module = module
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist syntax near '{' '.join(self.tokens[max(0, self.at - 4):self.at + 4])}'")
        self.at += 1
        return token

    # Bits of one expression, most significant first
    def parse(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse())
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        token = self.take()
        if CONSTANT.match(token):
            width = int(token.split("'")[0])
            value = token.split("'")[1].lstrip("sS")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if token.isdigit():
            raise CheckError(f"unsized constant {token} in the netlist")
        name = identifier(token)
        if self.peek() != "[":
            return self.module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def parse_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error}")
    modules = {}
    module = None
    for statement in split_statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(identifier(statement[1]))
            module.ports = [identifier(token) for token in statement[2:] if token not in "(),"]
            modules[module.name] = module
        elif module is None:
            raise CheckError(f"{path}: statement outside a module")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            tokens = statement[1:]
            span = None
            if tokens and tokens[0] == "[":
                span = (int(tokens[1]), int(tokens[3]))
                tokens = tokens[5:]
            for token in tokens:
                if token == ",":
                    continue
                name = identifier(token)
                if span:
                    module.ranges[name] = span
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left = Expression(module, statement[1:equal]).parse()
            right = Expression(module, statement[equal + 1:]).parse()
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths: {' '.join(statement)}")
            module.aliases.extend(zip(left, right))
        else:
            master = identifier(head)
            tokens = statement[1:]
            if tokens and tokens[0] == "#":
                raise CheckError(f"{path}: parameterized instance of {master}")
            name = identifier(tokens[0])
            expression = Expression(module, tokens[1:])
            expression.take("(")
            pins = {}
            while expression.peek() == ".":
                expression.take()
                pin = identifier(expression.take())
                expression.take("(")
                bits = [] if expression.peek() == ")" else expression.parse()
                expression.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if expression.peek() == ",":
                    expression.take()
            expression.take(")")
            module.instances[name] = (master, pins)
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules


# CELL CLASSES
# Buffers, inverters and sequential cells, from the Yosys models read from the kit's Liberty
def load_cells(path):
    with open(path) as file:
        modules = json.load(file)["modules"]
    cells = {}
    for name, body in modules.items():
        ports = body["ports"]
        inputs = [pin for pin, port in ports.items() if port["direction"] == "input"]
        outputs = [pin for pin, port in ports.items() if port["direction"] == "output"]
        types = [cell["type"] for cell in body["cells"].values()]
        kind = "logic"
        if any(any(mark in cell_type for mark in FLOP_TYPES) for cell_type in types):
            kind = "scan" if {"SI", "SE", "QN"} <= set(ports) else "flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            source = ports[inputs[0]]["bits"]
            target = ports[outputs[0]]["bits"]
            if not types and source == target:
                kind = "buffer"
            elif types == ["$_NOT_"]:
                cell = next(iter(body["cells"].values()))
                if cell["connections"]["A"] == source and cell["connections"]["Y"] == target:
                    kind = "inverter"
        cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


def liberty_clock_gates(paths):
    names = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        headers = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for header, following in zip(headers, headers[1:] + [None]):
            body = text[header.end():following.start() if following else len(text)]
            if "clock_gating_integrated_cell" in body:
                names.append(header.group(1))
    return sorted(set(names))


# The Yosys Liberty reader skips the kit's clock gates (their state table), so they get this latch model
def write_clock_gates(names, path):
    with open(path, "w") as file:
        for name in names:
            file.write(f"module {name} (GCLK, ENA, SE, CLK);\n"
                       "  output GCLK;\n"
                       "  input ENA, SE, CLK;\n"
                       "  reg enable_latched;\n"
                       "  always_latch\n"
                       "    if (!CLK)\n"
                       "      enable_latched = ENA | SE;\n"
                       "  assign GCLK = CLK & enable_latched;\n"
                       "endmodule\n\n")


# CONNECTIVITY
class Graph:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        for bit in module.port_bits():
            self.port_of.setdefault(self.find(bit), []).append(bit)
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if self.direction(master, pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def direction(self, master, pin):
        if master in self.cells:
            return "output" if pin in self.cells[master]["outputs"] else "input"
        if master in self.blocks:
            return self.blocks[master].directions.get(re.sub(r"\[\d+\]$", "", pin), "input")
        return "input"

    def kind(self, instance):
        master = self.module.instances[instance][0]
        if master in self.cells:
            return self.cells[master]["kind"]
        if master.startswith("ICG"):
            return "clock_gate"
        return "block" if master in self.blocks else "unknown"

    def net(self, instance, pin):
        pins = self.module.instances[instance][1]
        return self.find(pins[pin]) if pin in pins else None

    def output_net(self, instance):
        master = self.module.instances[instance][0]
        return self.net(instance, self.cells[master]["outputs"][0])

    # Chain steps reached from a net through buffers and inverters: (kind, object, parity)
    def successors(self, net):
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if re.match(r"scan_out(\[\d+\])?$", port):
                    found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind == "block" and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), parity))
                elif kind in ("buffer", "inverter") and self.output_net(instance):
                    stack.append((self.output_net(instance), parity ^ (kind == "inverter")))
        return found

    # The port a net is driven from through buffers and inverters, with its parity
    def source(self, net, memo):
        path = []
        parity = 0
        while True:
            if net in memo:
                port, tail = memo[net]
                break
            inputs = [port for port in self.port_of.get(net, [])
                      if self.module.directions.get(re.sub(r"\[\d+\]$", "", port)) == "input"]
            if inputs:
                port, tail = inputs[0], 0
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or self.kind(drivers[0][0]) not in ("buffer", "inverter") or len(path) > 64:
                port, tail = None, 0
                break
            instance = drivers[0][0]
            path.append((net, parity))
            parity ^= self.kind(instance) == "inverter"
            net = self.net(instance, self.cells[self.module.instances[instance][0]]["inputs"][0])
        for step, before in path:
            memo[step] = (port, tail ^ parity ^ before)
        return port, tail ^ parity


# TRACE
def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


# A setting names a register as in the RTL; synthesis appends the cell kind ($_DFF_P_ and the like)
# to its flop's name
def register_matches(name, pattern):
    plain = re.sub(r"\$_[A-Za-z0-9_]*$", "", name.replace("\\", ""))
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(plain, pattern)


def trace(module, cells, blocks, segments, sync_first, async_inputs, black_boxes=()):
    graph = Graph(module, cells, blocks)
    failures = []
    unknown = sorted({master for master, _ in module.instances.values() if master not in cells
                      and master not in blocks and master not in black_boxes and not master.startswith("ICG")})
    if unknown:
        failures.append(f"no model for the masters {' '.join(unknown[:10])}")

    flops = [name for name in module.instances if graph.kind(name) == "scan"]
    plain = [name for name in module.instances if graph.kind(name) == "flop"]
    for name in plain[:20]:
        failures.append(f"flop {name} ({module.instances[name][0]}) is not a scan flop, so it is in no chain")
    if len(plain) > 20:
        failures.append(f"{len(plain) - 20} more flops are not scan flops")

    # Scan enables of scan flops, clock gates and blocks
    memo = {}
    for name, (master, pins) in module.instances.items():
        kind = graph.kind(name)
        pin = {"scan": "SE", "clock_gate": "SE", "block": "scan_en"}.get(kind)
        if pin is None:
            continue
        net = graph.net(name, pin)
        port, parity = graph.source(net, memo) if net else (None, 0)
        if port != "scan_en" or parity:
            if net is None:
                where = "not connected"
            elif net.startswith("1'b"):
                where = f"tied to {net}"
            else:
                where = f"on {net}, from {port or 'logic'}{' inverted' if parity else ''}"
            failures.append(f"{pin} of {name} is {where}, not on scan_en")

    chains = []
    owner = {}
    starts = sorted((bit for bit in module.port_bits("input") if re.match(r"scan_in(\[\d+\])?$", bit)), key=port_index)
    for start in starts:
        index = port_index(start)
        chain = {"index": index, "scan_in": start, "scan_out": None, "length": 0, "parity": 0,
                 "flops": [], "blocks": []}
        chains.append(chain)
        net = graph.find(start)
        parity = 0
        while True:
            steps = graph.successors(net)
            if len(steps) != 1:
                last = chain["flops"][-1] if chain["flops"] else start
                if not steps:
                    failures.append(f"chain {index} is broken after {last}: its net {net} reaches no SI pin and no scan_out")
                else:
                    names = ", ".join(str(step[1]) for step in steps[:4])
                    failures.append(f"chain {index} forks after {last}: its net {net} reaches {names}")
                break
            kind, target, step_parity = steps[0]
            parity ^= step_parity
            if kind == "port":
                chain["scan_out"] = target
                break
            if kind == "flop":
                if target in owner:
                    failures.append(f"chain {index} runs into {target}, which is already in chain {owner[target]}")
                    break
                owner[target] = index
                chain["flops"].append(target)
                chain["length"] += 1
                parity ^= 1
                net = graph.net(target, "QN")
                if net is None:
                    failures.append(f"chain {index} ends at {target}, whose QN is open")
                    break
                continue
            instance, pin = target
            master = module.instances[instance][0]
            key = (master, port_index(pin))
            if key not in segments:
                failures.append(f"chain {index} enters {instance}/{pin}, whose own chain is unknown")
                break
            if (instance, pin) in owner:
                failures.append(f"chain {index} enters {instance}/{pin} a second time")
                break
            owner[(instance, pin)] = index
            length, block_parity = segments[key]
            chain["blocks"].append({"instance": instance, "chain": key[1], "length": length})
            chain["length"] += length
            parity ^= block_parity
            net = graph.net(instance, pin.replace("scan_in", "scan_out"))
            if net is None:
                failures.append(f"chain {index} ends in {instance}, whose scan_out pin is open")
                break
        chain["parity"] = parity

        if chain["scan_out"] is None:
            continue
        if not chain["scan_out"].startswith("scan_out") or port_index(chain["scan_out"]) != index:
            failures.append(f"chain {index} starts at {start} but ends at {chain['scan_out']}")
        if chain["length"] == 0:
            failures.append(f"chain {index} holds no flop")
        for block in chain["blocks"]:
            match = re.search(r"\[(\d+)\]", block["instance"])
            if match and (int(match.group(1)), block["chain"]) != (index // 2, index % 2):
                failures.append(f"chain {index} runs through {block['instance']} chain {block['chain']}, "
                                f"not through tile {index // 2} chain {index % 2}")
        if chain["flops"]:
            last = chain["flops"][-1]
            if any(register_matches(last, pattern) for pattern in sync_first):
                failures.append(f"chain {index} ends on the synchronizer first stage {last}")
            net = graph.net(last, "D")
            port = graph.source(net, memo)[0] if net else None
            if port in async_inputs:
                failures.append(f"chain {index} ends on {last}, the first stage behind the asynchronous input {port}")

    if [chain["index"] for chain in chains] != list(range(len(chains))):
        failures.append(f"the scan_in bits are not numbered from 0: {' '.join(chain['scan_in'] for chain in chains)}")
    for pattern in sync_first:
        if not any(register_matches(name, pattern) for name in flops):
            failures.append(f"the synchronizer first stage {pattern} matches no scan flop")

    unowned = [name for name in flops if name not in owner]
    for name in unowned[:20]:
        failures.append(f"scan flop {name} is in no chain")
    if len(unowned) > 20:
        failures.append(f"{len(unowned) - 20} more scan flops are in no chain")
    if not chains:
        failures.append("the netlist has no scan_in port, so no chain was found")
    for name, (master, _) in module.instances.items():
        if graph.kind(name) == "block" and master == TILE_MASTER:
            for chain in range(len([key for key in segments if key[0] == master])):
                if (name, f"scan_in[{chain}]") not in owner:
                    failures.append(f"chain {chain} of {name} is reached from no scan_in port")
    return chains, len(flops), failures


# BENCH
def write_bench(module, chains, folder, seed, period, pattern_extra, held_high):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    figures = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int PATTERN_LENGTH = {longest + pattern_extra};",
        f"localparam longint unsigned SEED = 64'd{seed};",
        f"localparam real SHIFT_PERIOD = {period};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_PARITY [CHAINS] = '{{{parities}}};",
    ]
    with open(f"{folder}/scan_chains.svh", "w") as file:
        file.write("\n".join(figures) + "\n")

    lines = []
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if port in ("clk", "scan_en", "scan_in"):
            pass
        elif direction == "input":
            value = "'1" if port in held_high else "'0"
            lines.append(f"wire {width}{port} = {value};")
        else:
            lines.append(f"wire {width}{port};")
        connections.append(f"  .{port}({port})")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(f"{folder}/scan_dut.svh", "w") as file:
        file.write("\n".join(lines) + "\n")


# SELF-TEST
# One chain link is moved: the SI of a flop in the middle of the longest chain is joined to the QN
# net of the flop two places earlier, so one flop drops out of the chain and the parity turns
def corrupt(netlist, report, output):
    with open(report) as file:
        chains = json.load(file)["chains"]
    chain = max(chains, key=lambda entry: len(entry["flops"]))
    flops = chain["flops"]
    if len(flops) < 3:
        raise CheckError("no chain is long enough to corrupt")
    middle = len(flops) // 2
    victim, source = flops[middle], flops[middle - 2]
    with open(netlist) as file:
        text = file.read()

    def escaped(name):
        return re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\s"

    def block(name):
        match = re.search(r"\n\s*\S+\s+" + escaped(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise CheckError(f"instance {name} not found in {netlist}")
        return match

    qn = re.search(r"\.QN\(([^()]*)\)", block(source).group(1)).group(1).strip()
    found = block(victim)
    body = re.sub(r"\.SI\(([^()]*)\)", lambda match: f".SI({qn} )", found.group(1), count=1)
    text = text[:found.start(1)] + body + text[found.end(1):]
    with open(output, "w") as file:
        file.write(text)
    print(f"scan_sim: self-test netlist has SI of {victim} on the QN net of {source} ({qn}), chain {chain['index']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gates = commands.add_parser("clock-gates")
    gates.add_argument("--output", required=True)
    gates.add_argument("liberty", nargs="+")
    check = commands.add_parser("trace")
    check.add_argument("--cells", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--tile-netlist")
    check.add_argument("--report", required=True)
    check.add_argument("--bench", help="folder for the bench's include files")
    check.add_argument("--black-boxes", nargs="*", default=[])
    check.add_argument("--sync-first", nargs="*", default=[])
    check.add_argument("--async-inputs", nargs="*", default=[])
    check.add_argument("--held-high", nargs="*", default=["rst_n"])
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--period", type=float, default=10.0)
    check.add_argument("--pattern-extra", type=int, default=256)
    bad = commands.add_parser("corrupt")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--report", required=True)
    bad.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "clock-gates":
            names = liberty_clock_gates(arguments.liberty)
            if not names:
                raise CheckError("no clock gate found in the Liberty files")
            write_clock_gates(names, arguments.output)
            return 0
        if arguments.command == "corrupt":
            corrupt(arguments.netlist, arguments.report, arguments.output)
            return 0

        cells = load_cells(arguments.cells)
        blocks = {}
        segments = {}
        failures = []
        report = {}
        if arguments.tile_netlist:
            tile = parse_netlist(arguments.tile_netlist).get(TILE_MASTER)
            if tile is None:
                raise CheckError(f"{arguments.tile_netlist} holds no module {TILE_MASTER}")
            tile_chains, tile_flops, tile_failures = trace(tile, cells, {}, {}, [], [])
            failures += [f"{TILE_MASTER}: {line}" for line in tile_failures]
            blocks[TILE_MASTER] = tile
            for chain in tile_chains:
                segments[(TILE_MASTER, chain["index"])] = (chain["length"], chain["parity"])
                print(f"scan_sim: {TILE_MASTER} chain {chain['index']}: {chain['length']} flops, "
                      f"parity {chain['parity']}")
            report["tile"] = {"flops": tile_flops, "chains": tile_chains}
        modules = parse_netlist(arguments.netlist)
        if len(modules) != 1:
            raise CheckError(f"{arguments.netlist} should hold one module, it holds {len(modules)}")
        module = next(iter(modules.values()))
        chains, flops, own_failures = trace(module, cells, blocks, segments, arguments.sync_first,
                                            arguments.async_inputs, arguments.black_boxes)
        failures += own_failures
        report.update({"module": module.name, "flops": flops, "chains": chains, "failures": failures})
        with open(arguments.report, "w") as file:
            json.dump(report, file, indent=1)

        for chain in chains:
            through = "".join(f", {block['instance']} chain {block['chain']} ({block['length']})"
                              for block in chain["blocks"])
            print(f"scan_sim: chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, "
                  f"{chain['length']} flops{through}, parity {chain['parity']}")
        print(f"scan_sim: {module.name}: {flops} scan flops of its own, {len(chains)} chains")
        for line in failures:
            print(f"FAIL {line}")
        if failures:
            return 1
        if arguments.bench:
            write_bench(module, chains, arguments.bench, arguments.seed, arguments.period,
                        arguments.pattern_extra, arguments.held_high)
        return 0
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
