"""Scan chains of a gate netlist written by OpenROAD, traced from each scan output back to its input."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINV)")


class ChainError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


@dataclass
class Chain:
    scan_in: str
    scan_out: str
    length: int
    inverting: bool
    own_flops: int
    blocks: list


def read_pins(path):
    """Pin directions of every master, as written by write_netlist.tcl."""
    directions = {}
    with open(path) as pin_file:
        for line in pin_file:
            master, pin, direction = line.split()
            directions.setdefault(master, {})[pin.split("[")[0]] = direction
    return directions


def read_netlist(path):
    with open(path) as netlist:
        text = COMMENT.sub(" ", netlist.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise ChainError(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def take_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    # One reference or concatenation, as a list of bit names, most significant first
    def take_expression():
        if tokens[position] == "{":
            take("{")
            bits = take_expression()
            while tokens[position] == ",":
                take(",")
                bits += take_expression()
            take("}")
            return bits
        token = take()
        if "'" in token:
            width = int(token.split("'")[0])
            return ["<constant>"] * width
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return module.bits(token)

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = take_range() if tokens[position] == "[" else None
            while True:
                name = take()
                if width:
                    module.ranges[name] = width
                if token != "wire":
                    module.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            target = take_expression()
            take("=")
            source = take_expression()
            take(";")
            module.assigns.extend(zip(target, source))
        else:
            instance = Instance(take(), token, {})
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                instance.pins[pin] = take_expression() if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append(instance)
    return modules


def describe(driver):
    if driver[0] == "pin":
        return f"{driver[1].name} ({driver[1].master}) pin {driver[2]}"
    return f"{driver[0]} {driver[1]}"


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            if target in drivers:
                raise ChainError(f"{module.name}: net {target} has two drivers, "
                                 f"{describe(drivers[target])} and assign {source}")
            drivers[target] = ("assign", source)
        for instance in module.instances:
            pins = self.directions.get(instance.master, {})
            if instance.master in self.modules:
                pins = self.modules[instance.master].ports
            for pin, bits in instance.pins.items():
                if pins.get(pin, "").lower() != "output":
                    continue
                for bit in bits:
                    if bit in drivers:
                        raise ChainError(f"{module.name}: net {bit} has two drivers, "
                                         f"{describe(drivers[bit])} and {describe(('pin', instance, pin))}")
                    drivers[bit] = ("pin", instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, scan_out, scan_in):
        """Length, inversion, own flops and blocks of the chain that ends at port bit scan_out."""
        drivers = self.driver_map(module)
        net = scan_out
        length = 0
        inverting = False
        own_flops = []
        blocks = []
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{module.name}: chain to {scan_out} loops at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{module.name}: chain to {scan_out} is broken, net {net} has no driver")
            if driver[0] == "port":
                if net != scan_in:
                    raise ChainError(f"{module.name}: chain to {scan_out} starts at {net}, not at {scan_in}")
                return length, inverting, own_flops, blocks
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inverting = not inverting
                own_flops.append(instance.name)
                net = instance.pins["SI"][0]
            elif BUFFER.match(master):
                net = instance.pins["A"][0]
            elif INVERTER.match(master):
                inverting = not inverting
                net = instance.pins["A"][0]
            elif master in self.modules and pin == "scan_out":
                block_length, block_inverting = self.block_chain(master)
                length += block_length
                inverting ^= block_inverting
                blocks.append(instance.name)
                net = instance.pins["scan_in"][0]
            else:
                raise ChainError(
                    f"{module.name}: chain to {scan_out} passes through {instance.name} ({master}) pin {pin}")

    def block_chain(self, name):
        if name not in self.traced:
            length, inverting, own_flops, _ = self.trace(self.modules[name], "scan_out", "scan_in")
            self.check_all_flops(self.modules[name], own_flops)
            self.traced[name] = (length, inverting)
        return self.traced[name]

    def check_all_flops(self, module, chained):
        flops = {i.name for i in module.instances if SCAN_FLOP.match(i.master)}
        missing = flops - set(chained)
        if missing:
            example = sorted(missing)[0]
            raise ChainError(f"{module.name}: {len(missing)} scan flops are on no chain, {example} among them")
        if len(chained) != len(set(chained)):
            raise ChainError(f"{module.name}: a scan flop is on two chains")

    def chains(self, top):
        module = self.modules[top]
        outputs = module.bits("scan_out")
        inputs = module.bits("scan_in")
        if len(outputs) != len(inputs):
            raise ChainError(f"{top}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")
        result = []
        chained = []
        for scan_in, scan_out in zip(reversed(inputs), reversed(outputs)):
            length, inverting, own_flops, blocks = self.trace(module, scan_out, scan_in)
            chained += own_flops
            result.append(Chain(scan_in, scan_out, length, inverting, len(own_flops), list(reversed(blocks))))
        self.check_all_flops(module, chained)
        return result
