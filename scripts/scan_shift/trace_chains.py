#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
LANE = "isc_lane"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            line += text.count("\n", position, match.start())
            position = match.start()
            escaped, name, number, symbol = match.groups()
            if escaped is not None:
                kind, value = "name", escaped if PLAIN.match(escaped) else "\\" + escaped
            elif name is not None:
                kind, value = "name", name
            elif number is not None:
                kind, value = "number", number
            else:
                kind, value = "symbol", symbol
            self.tokens.append((kind, value, line))
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an integer, found '{value}'")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            module = self.module()
            found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module found")
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                while True:
                    net = self.name()
                    if width is not None:
                        module.ranges[net] = width
                    if word != "wire":
                        module.directions[net] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    module.join(target, source)
            elif word is None:
                self.fail("module without endmodule")
            else:
                module.instances.append(self.instance(module))

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on {cell} are not supported")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "number":
            match = re.match(r"(\d*)'[bB]([01xXzZ_]+)$", value)
            if not match:
                self.fail(f"constant {value} is not binary")
            digits = match.group(2).replace("_", "").lower()
            width = int(match.group(1) or len(digits))
            return ["'" + digit for digit in digits.rjust(width, "0")[-width:]]
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.inverters = 0
        self.lanes = []
        self.lane_flops = 0
        self.lane_latches = 0
        self.lane_inversions = 0
        self.error = None

    def length(self):
        return len(self.flops) + self.lane_flops

    def latch_count(self):
        return len(self.latches) + self.lane_latches

    def inversions(self):
        return len(self.flops) + self.inverters + self.lane_inversions


class Tracer:
    def __init__(self, module, lane_chains=None):
        self.module = module
        self.lane_chains = lane_chains or {}
        self.loads = {}
        self.outputs = {}
        self.lane_pins = {}
        for number, (cell, name, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(cell):
                self.connect(pins, "SI", ("flop", number))
                self.output(number, pins, "QN")
            elif LOCKUP.match(cell):
                self.connect(pins, "D", ("latch", number))
                self.output(number, pins, "Q")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                self.connect(pins, "A", ("buffer", number))
                self.output(number, pins, "Y")
            elif cell == LANE:
                self.lane_pins[number] = pins
                for bit, position in enumerate(reversed(pins.get("scan_in", []))):
                    self.add_load(position, ("lane", number, bit))
        for bit in self.port_bits("scan_out"):
            self.add_load(bit, ("port", bit))

    def port_bits(self, port):
        if port not in self.module.directions:
            return []
        return list(reversed(self.module.bits(port)))

    def add_load(self, bit, load):
        if not bit.startswith("'"):
            self.loads.setdefault(self.module.find(bit), []).append(load)

    def connect(self, pins, pin, load):
        for bit in pins.get(pin, []):
            self.add_load(bit, load)

    def output(self, number, pins, pin):
        bits = pins.get(pin, [])
        self.outputs[number] = self.module.find(bits[0]) if len(bits) == 1 and not bits[0].startswith("'") else None

    def instance_name(self, number):
        return self.module.instances[number][1]

    # Collect every scan sink behind a net, through buffers and inverters
    def sinks(self, net):
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inverters = pending.pop()
            for load in self.loads.get(current, []):
                if load[0] != "buffer":
                    found.append((load, inverters))
                    continue
                number = load[1]
                following = self.outputs.get(number)
                if following is None or following in seen:
                    continue
                seen.add(following)
                inverting = 1 if INVERTER.match(self.module.instances[number][0]) else 0
                pending.append((following, inverters + inverting))
        return found

    def describe(self, load):
        kind = load[0]
        if kind == "port":
            return f"port {load[1]}"
        if kind == "lane":
            return f"{self.instance_name(load[1])} scan_in[{load[2]}]"
        pin = "SI" if kind == "flop" else "D"
        return f"{self.instance_name(load[1])} {pin}"

    def trace(self, index, limit):
        chain = Chain(index)
        source = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        net = self.module.find(source)
        where = source
        visited = set()
        while True:
            if len(visited) > limit:
                chain.error = f"more than {limit} stages, the chain loops"
                return chain
            found = self.sinks(net)
            if not found:
                chain.error = f"{where} reaches no scan input or port"
                return chain
            if len(found) > 1:
                names = ", ".join(self.describe(load) for load, _ in found[:4])
                chain.error = f"{where} forks to {len(found)} scan inputs ({names})"
                return chain
            load, inverters = found[0]
            chain.inverters += inverters
            kind = load[0]
            if kind == "port":
                if load[1] != target:
                    chain.error = f"ends at {load[1]}"
                return chain
            if (kind, load[1:]) in visited:
                chain.error = f"{self.describe(load)} is reached twice"
                return chain
            visited.add((kind, load[1:]))
            if kind == "flop":
                chain.flops.append(load[1])
            elif kind == "latch":
                chain.latches.append(load[1])
            else:
                number, bit = load[1], load[2]
                lane = self.lane_chains.get(bit)
                if lane is None or lane.error is not None:
                    chain.error = f"reaches {self.describe(load)}, which has no traced chain"
                    return chain
                chain.lanes.append((self.instance_name(number), bit))
                chain.lane_flops += lane.length()
                chain.lane_latches += lane.latch_count()
                chain.lane_inversions += lane.inversions()
                outputs = list(reversed(self.lane_pins[number].get("scan_out", [])))
                if bit >= len(outputs) or outputs[bit].startswith("'"):
                    chain.error = f"{self.instance_name(number)} scan_out[{bit}] is not connected"
                    return chain
                net = self.module.find(outputs[bit])
                where = f"{self.instance_name(number)} scan_out[{bit}]"
                continue
            following = self.outputs.get(load[1])
            if following is None:
                chain.error = f"{self.describe(load)} has no connected output"
                return chain
            net = following
            where = self.instance_name(load[1])


def load_module(path, name):
    modules = Parser(path).modules()
    if name not in modules:
        raise NetlistError(f"{path}: no module {name} (found {', '.join(sorted(modules))})")
    return modules[name], modules


def port_width(module, port):
    if port not in module.directions:
        return 0
    return len(module.bits(port))


def trace_level(module, expected, lane_chains=None):
    problems = []
    inputs = port_width(module, "scan_in")
    outputs = port_width(module, "scan_out")
    if inputs != expected or outputs != expected:
        problems.append(f"{module.name} has {inputs} scan_in and {outputs} scan_out ports, {expected} expected")
    tracer = Tracer(module, lane_chains)
    flop_count = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
    chains = [tracer.trace(index, flop_count + 1000) for index in range(min(inputs, outputs))]

    # Check that every scan flop sits on exactly one chain
    owners = {}
    for chain in chains:
        for number in chain.flops:
            owners.setdefault(number, []).append(chain.index)
    orphans = [name for number, (cell, name, _) in enumerate(module.instances)
               if SCAN_FLOP.match(cell) and number not in owners]
    shared = [number for number, indices in owners.items() if len(indices) > 1]
    if orphans:
        sample = ", ".join(orphans[:5])
        problems.append(f"{len(orphans)} of {flop_count} scan flops are on no chain in {module.name} (first: {sample})")
    if shared:
        problems.append(f"{len(shared)} scan flops are on more than one chain in {module.name}")

    # Check that no other flop or latch is left off the chains
    latches = {number for chain in chains for number in chain.latches}
    others = [f"{name} ({cell})" for number, (cell, name, _) in enumerate(module.instances)
              if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) and number not in latches]
    if others:
        problems.append(f"{len(others)} flops or latches outside the chains in {module.name} (first: {', '.join(others[:5])})")
    for chain in chains:
        if chain.error is not None:
            problems.append(f"{module.name} chain {chain.index}: {chain.error}")
    return chains, flop_count, problems


def print_table(title, chains):
    print(f"trace: {title}")
    print(f"trace:   {'chain':>5} {'flops':>6} {'latches':>7} {'inverters':>9} {'inversions':>10} {'parity':>6}  path")
    for chain in chains:
        if chain.error is not None:
            print(f"trace:   {chain.index:>5} {'-':>6} {'-':>7} {'-':>9} {'-':>10} {'-':>6}  broken: {chain.error}")
            continue
        parity = "odd" if chain.inversions() % 2 else "even"
        path = f"{len(chain.flops)} own flops"
        if chain.lanes:
            # a count, not an order: the trace keeps no order between own flops and lane chains
            path += " and " + ", ".join(f"{lane} chain {bit}" for lane, bit in chain.lanes)
        print(f"trace:   {chain.index:>5} {chain.length():>6} {chain.latch_count():>7} {chain.inverters:>9} "
              f"{chain.inversions():>10} {parity:>6}  {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    arguments = parser.parse_args()

    problems = []
    cells = set()
    try:
        print(f"trace: reading {arguments.lane}")
        lane, lane_modules = load_module(arguments.lane, LANE)
        for module in lane_modules.values():
            cells.update(cell for cell, _, _ in module.instances)
        lane_chains, lane_flops, lane_problems = trace_level(lane, 2)
        print(f"trace: {LANE} has {len(lane.instances)} instances and {lane_flops} scan flops")
        print_table(f"{LANE} chains", lane_chains)
        problems += lane_problems
        chains = lane_chains
        if arguments.level == "top":
            print(f"trace: reading {arguments.top}")
            top, top_modules = load_module(arguments.top, "isc_top")
            for module in top_modules.values():
                cells.update(cell for cell, _, _ in module.instances)
            if LANE in top_modules and top_modules[LANE].instances:
                problems.append(f"{arguments.top} defines {LANE} itself, the lane netlist is expected")
            by_bit = {chain.index: chain for chain in lane_chains}
            chains, top_flops, top_problems = trace_level(top, 16, by_bit)
            lane_count = sum(1 for cell, _, _ in top.instances if cell == LANE)
            print(f"trace: isc_top has {len(top.instances)} instances, {top_flops} scan flops and {lane_count} lanes")
            print_table("isc_top chains, lane chains included", chains)
            problems += top_problems
            if lane_count != 8:
                problems.append(f"isc_top has {lane_count} lanes, 8 expected")

            # Check that chain i threads lane i/2 chain i%2, and every lane chain once
            threaded = {}
            for chain in chains:
                for lane_name, bit in chain.lanes:
                    threaded.setdefault((lane_name, bit), []).append(chain.index)
                expected = [(f"u_lane{chain.index // 2}", chain.index % 2)]
                if chain.error is None and chain.lanes != expected:
                    problems.append(f"isc_top chain {chain.index} threads {chain.lanes}, {expected} expected")
            lane_names = [name for cell, name, _ in top.instances if cell == LANE]
            for lane_name in lane_names:
                for bit in range(2):
                    count = len(threaded.get((lane_name, bit), []))
                    if count != 1:
                        problems.append(f"{lane_name} chain {bit} is threaded by {count} top chains")
    except NetlistError as error:
        print(f"trace: {error}")
        print("trace: FAIL, netlist not readable")
        return 2

    # Write the expectations for the testbench, one chain a line
    with open(arguments.chains, "w") as handle:
        for chain in chains:
            if chain.error is None:
                handle.write(f"{chain.index} 1 {chain.length()} {chain.latch_count()} {chain.inversions()}\n")
            else:
                handle.write(f"{chain.index} 0 0 0 0\n")

    # List the cells for the model check
    with open(arguments.cells, "w") as handle:
        for cell in sorted(cells):
            handle.write(f"{cell}\n")

    for problem in problems:
        print(f"trace: error: {problem}")
    if problems:
        print(f"trace: FAIL, {len(problems)} structural errors")
        return 1
    print(f"trace: PASS, {len(chains)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
