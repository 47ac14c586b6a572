#!/usr/bin/env python3
"""Traces the scan chains of the routed netlists and writes the hand-off chain definition."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(L|R|SL)$")
MULTIPLEXER = re.compile(r"^AO22x\d+_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"^AND\d\w*_ASAP7_75t_(L|R|SL)$")

# chain C of the top belongs to shift group C / 8, on scan_clk_<group>
GROUP_SIZE = 8


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                yield bit, direction

    def net(self, key):
        while key in self.aliases:
            key = self.aliases[key]
        return key


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, words, modules):
        self.words = words
        self.position = 0
        self.modules = modules

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise NetlistError(f"expected {expected!r}, found {word!r} at token {self.position}")
        self.position += 1
        return word

    def name(self):
        word = self.take()
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            raise NetlistError(f"expected a name, found {word!r} at token {self.position}")
        return word

    def parse(self):
        while self.peek() is not None:
            if self.take() != "module":
                raise NetlistError(f"text outside a module at token {self.position}")
            self.module()

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
            else:
                self.instance(module)
        self.modules[module.name] = module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                break

    def expression(self, module):
        word = self.peek()
        if word is None:
            raise NetlistError("the netlist ends inside a connection")
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", word):
            self.take()
            return [f"constant:{word}"]
        name = self.name()
        if word.startswith("\\"):
            return [word]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on {cell} are not read")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def definition_name(name):
    """Instance names as the chain definitions and DEF write them, with brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.cells = {}
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        self.input_pins = {}
        for bit, direction in module.port_bits():
            net = module.net(bit)
            if direction == "input":
                self.add_driver(net, ("PORT", bit))
            else:
                self.loads.setdefault(net, []).append(("PORT", bit))
        for instance, (cell, pins) in module.instances.items():
            self.cells[instance] = cell
            inner = modules.get(cell)
            for pin, bits in pins.items():
                if inner:
                    names = inner.bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(bits) and bits:
                    raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, {len(names)} expected")
                for pin_bit, bit in zip(names, bits):
                    net = module.net(bit)
                    self.pin_net[(instance, pin_bit)] = net
                    if inner:
                        output = inner.ports.get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS or pin.endswith("_out")
                    if output:
                        self.add_driver(net, (instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                        self.input_pins.setdefault(instance, []).append(pin_bit)

    def add_driver(self, net, pin):
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {net} is driven by {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def next_stops(self, net):
        """Chain stops reached from a net through buffers and inverters, each with its inversions."""
        stops = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PORT":
                    if pin.startswith("scan_out["):
                        stops.append((("port", pin), inversions))
                    continue
                cell = self.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append((("flop", instance), inversions))
                elif LATCH.match(cell) and pin == "D" and plain(instance).startswith("scan_lockup_"):
                    stops.append((("latch", instance), inversions))
                elif pin.startswith("scan_in["):
                    stops.append((("block", instance, pin), inversions))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.pin_net.get((instance, "Y")), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.pin_net.get((instance, "Y")), inversions + 1))
                elif GATE.match(cell) and all(self.source(self.pin_net.get((instance, other))) == ("PORT", "test_mode")
                                              for other in self.input_pins[instance] if other != pin):
                    stack.append((self.pin_net.get((instance, "Y")), inversions))
        return stops

    def source(self, net):
        """The driver of a net, through buffers."""
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT" or not BUFFER.match(self.cells[driver[0]]):
                return driver
            net = self.pin_net[(driver[0], "A")]
        raise NetlistError(f"{self.module.name}: net {net} loops through buffers")

    def clock_source(self, net):
        """The port that clocks a pin in shift, and the inversions on the way. At each test clock
        multiplexer the shift clock is on B1, because test_mode and scan_en are both 1."""
        inversions = 0
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"{self.module.name}: clock net {net} has no driver")
            instance, pin = driver
            if instance == "PORT":
                return pin, inversions
            cell = self.cells[instance]
            if BUFFER.match(cell):
                net = self.pin_net[(instance, "A")]
            elif INVERTER.match(cell):
                net = self.pin_net[(instance, "A")]
                inversions += 1
            elif CLOCK_GATE.match(cell):
                net = self.pin_net[(instance, "CLK")]
            elif MULTIPLEXER.match(cell) and plain(instance).endswith("clock_mux/u_mux"):
                net = self.pin_net[(instance, "B1")]
            else:
                raise NetlistError(f"{self.module.name}: clock net {net} comes from {cell} {plain(instance)}.{pin}")
        raise NetlistError(f"{self.module.name}: clock net {net} loops")


def trace(connectivity, chain_count, blocks):
    """Each chain as stages (kind, name, clock port, polarity) with the inversions of every hop
    between scan_in, the stages and scan_out. A block's chains come from its own trace."""
    chains = []
    for index in range(chain_count):
        stages, hops, seen = [], [], set()
        net = connectivity.module.net(f"scan_in[{index}]")
        inversions = 0
        while True:
            stops = connectivity.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(" ".join(map(plain, stop[1:])) for stop, _ in stops) or "nothing"
                raise NetlistError(f"chain {index} after {len(stages)} stages reaches {found}")
            stop, hop = stops[0]
            inversions += hop
            kind = stop[0]
            if kind == "port":
                if stop[1] != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends on {stop[1]}")
                hops.append(inversions)
                break
            if kind == "block":
                instance, pin = stop[1], stop[2]
                inner = blocks[connectivity.cells[instance]]
                inner_chain = inner[int(pin[len("scan_in["):-1])]
                inversions += inner_chain["hops"][0]
                for (inner_kind, name, clock, polarity), inner_hop in zip(inner_chain["stages"], inner_chain["hops"][1:]):
                    source, clock_inversions = connectivity.clock_source(connectivity.pin_net[(instance, clock)])
                    hops.append(inversions)
                    stages.append((inner_kind, f"{plain(instance)}/{name}", source, polarity ^ (clock_inversions % 2)))
                    inversions = inner_hop
                net = connectivity.pin_net[(instance, "scan_out" + pin[len("scan_in"):])]
                continue
            instance = stop[1]
            if instance in seen:
                raise NetlistError(f"chain {index} reaches {plain(instance)} twice")
            seen.add(instance)
            clock, clock_inversions = connectivity.clock_source(connectivity.pin_net[(instance, "CLK")])
            hops.append(inversions)
            stages.append((kind, plain(instance), clock, clock_inversions % 2))
            if kind == "flop":
                net = connectivity.pin_net[(instance, "QN")]
            else:
                net = connectivity.pin_net[(instance, "Q")]
            inversions = 0
        chains.append({"stages": stages, "hops": hops})
    return chains


def read_definition(path):
    definition = {"design": None, "inversion": None, "chains": {}}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design" and len(words) == 2:
            definition["design"] = words[1]
        elif words[0] == "inversion":
            definition["inversion"] = " ".join(words[1:])
        elif words[0] == "chain" and len(words) == 10 and words[2::2] == ["in", "out", "clock", "length"]:
            chain = {"in": words[3], "out": words[5], "clock": words[7], "length": int(words[9]), "stages": []}
            definition["chains"][int(words[1])] = chain
        elif words[0] in ("cell", "latch") and len(words) == 2 and chain is not None:
            chain["stages"].append(("flop" if words[0] == "cell" else "latch", words[1]))
        elif words[0] == "end" and len(words) == 1 and chain is not None:
            chain = None
        else:
            raise NetlistError(f"{path}:{number}: unread line '{line}'")
    return definition


def shift_groups(connectivity, block, ports):
    """The block's clock ports by the top port that each takes in shift in every instance. Ports
    that take one clock in every instance shift as one group, which is named by its first port."""
    instances = sorted(instance for instance, cell in connectivity.cells.items() if cell == block)
    sources = {port: tuple(connectivity.clock_source(connectivity.pin_net[(instance, port)])[0]
                           for instance in instances) for port in sorted(ports)}
    return {port: min(other for other in sources if sources[other] == sources[port]) for port in sources}


def differences(label, definition, chains, design, group=None):
    """Where a traced design and its stitch-time definition disagree."""
    group = group or {}
    found = []
    if definition["design"] != design:
        found.append(f"{label}: definition of {definition['design']}, not {design}")
    if definition["inversion"] != "every stage":
        found.append(f"{label}: inversion '{definition['inversion']}' is not read")
    if sorted(definition["chains"]) != list(range(len(chains))):
        found.append(f"{label}: chains {sorted(definition['chains'])} written, {len(chains)} traced")
    for index, chain in enumerate(chains):
        written = definition["chains"].get(index)
        if written is None:
            continue
        flops = sum(kind == "flop" for kind, *_ in chain["stages"])
        clock = chain["stages"][0][2]
        header = (f"scan_in[{index}]", f"scan_out[{index}]", clock, flops)
        if group.get(written["clock"], written["clock"]) == group.get(clock, clock):
            header = (header[0], header[1], written["clock"], flops)
        if (written["in"], written["out"], written["clock"], written["length"]) != header:
            found.append(f"{label}: chain {index} written as {written['in']} {written['out']} {written['clock']} "
                         f"{written['length']}, traced {' '.join(map(str, header))}")
        traced = [(kind, definition_name(name)) for kind, name, *_ in chain["stages"]]
        if len(traced) != len(written["stages"]):
            found.append(f"{label}: chain {index} has {len(written['stages'])} stages written, {len(traced)} traced")
        for position, (expected, actual) in enumerate(zip(written["stages"], traced)):
            if expected != actual:
                found.append(f"{label}: chain {index} stage {position} is {actual[0]} {actual[1]}, "
                             f"written {expected[0]} {expected[1]}")
                break
        odd = [position for position, hop in enumerate(chain["hops"]) if hop % 2]
        if odd:
            found.append(f"{label}: chain {index} inverts between stages at hop {odd[0]}, "
                         "where the definition has an inversion at every flop alone")
    return found


def group_problems(chains):
    found = []
    for index, chain in enumerate(chains):
        group = index // GROUP_SIZE
        first_clock = chain["stages"][0][2]
        if first_clock != f"scan_clk_{group}":
            found.append(f"chain {index} shifts on {first_clock}, not on scan_clk_{group} of group {group}")
        clock = first_clock
        latch = False
        for kind, name, stage_clock, polarity in chain["stages"]:
            if kind == "latch":
                latch = True
            elif stage_clock != clock and not latch:
                found.append(f"chain {index} changes from {clock} to {stage_clock} at {name} without a lockup latch")
            if kind == "flop":
                clock, latch = stage_clock, False
            if kind == "flop" and polarity:
                found.append(f"chain {index}: {name} is clocked on the falling edge of {stage_clock}")
    return found


def write_def(path, design, chains):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for index, chain in enumerate(chains):
        lines.append(f"  - chain_{index}")
        lines.append(f"    + PARTITION group_{index // GROUP_SIZE}")
        lines.append(f"    + START PIN scan_in[{index}]")
        lines.append("    + ORDERED")
        for kind, name, *_ in chain["stages"]:
            pins = "( IN SI ) ( OUT QN )" if kind == "flop" else "( IN D ) ( OUT Q )"
            lines.append(f"      {definition_name(name)} {pins}")
        lines.append(f"    + STOP PIN scan_out[{index}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


# The value at each stage's scan input is inverted when the hops and flops before it hold an odd
# number of inversions, counted from scan_in.
def write_table(path, chains):
    lines = ["chain\tgroup\tscan_in\tscan_out\tposition\tkind\tinstance\tclock\tinverted"]
    for index, chain in enumerate(chains):
        inversions = 0
        for position, ((kind, name, clock, _), hop) in enumerate(zip(chain["stages"], chain["hops"])):
            inversions += hop
            lines.append(f"{index}\t{index // GROUP_SIZE}\tscan_in[{index}]\tscan_out[{index}]\t{position}\t"
                         f"{kind}\t{definition_name(name)}\t{clock}\t{inversions % 2}")
            inversions += kind == "flop"
        inversions += chain["hops"][-1]
        lines.append(f"{index}\t{index // GROUP_SIZE}\tscan_in[{index}]\tscan_out[{index}]\t{len(chain['stages'])}\t"
                     f"port\tscan_out[{index}]\t-\t{inversions % 2}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final Verilog of the top")
    parser.add_argument("block_netlist", help="final Verilog of the hardened lane")
    parser.add_argument("--chains", required=True, help="chain definition of the top written at stitching")
    parser.add_argument("--lane-chains", required=True, help="chain definition of the lane written at stitching")
    parser.add_argument("--design", help="the top module, by default the one that --chains names")
    parser.add_argument("--block", help="the lane module, by default the one that --lane-chains names")
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--block-count", type=int, help="lane chains, by default as many as --lane-chains defines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top_definition = read_definition(args.chains)
        lane_definition = read_definition(args.lane_chains)
        args.design = args.design or top_definition["design"]
        args.block = args.block or lane_definition["design"]
        block_count = args.block_count or len(lane_definition["chains"])
        modules = {}
        Parser(tokens(args.block_netlist), modules).parse()
        Parser(tokens(args.netlist), modules).parse()
        for name in (args.design, args.block):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        lane = trace(Connectivity(modules[args.block], modules), block_count, {})
        connectivity = Connectivity(modules[args.design], modules)
        top = trace(connectivity, args.count, {args.block: lane})
        lane_clocks = {clock for chain in lane for _, _, clock, _ in chain["stages"]}
        group = shift_groups(connectivity, args.block, lane_clocks)
        problems = differences(args.block, lane_definition, lane, args.block, group)
        problems += differences(args.design, top_definition, top, args.design)
        problems += group_problems(top)
    except (NetlistError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL  {len(problems)} differences between the traced chains and the stitch-time definitions")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_def(out / f"{args.design}_scan.def", args.design, top)
    write_table(out / f"{args.design}_scan.tsv", top)
    for index, chain in enumerate(top):
        flops = sum(kind == "flop" for kind, *_ in chain["stages"])
        latches = [name for kind, name, *_ in chain["stages"] if kind == "latch"]
        print(f"chain {index:2d} group {index // GROUP_SIZE} {chain['stages'][0][2]} flops {flops} "
              f"latches {' '.join(latches) or '-'}")
    print(f"PASS  {len(top)} chains traced through the netlists, equal to the stitch-time definitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
