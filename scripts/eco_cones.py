#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

# Every net gets a signature, its value over a few thousand random states of the registers,
# ports and block outputs. Two nets with the same signature are taken as the same function, and
# the sign-off equivalence check proves the result afterwards.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


# LIBRARIES
class Master:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.block = False

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(inputs):
        return None
    if expression.strip() == "1":
        return lambda values: MASK
    if expression.strip() == "0":
        return lambda values: 0
    code = compile(expression, "<liberty>", "eval")
    return lambda values: eval(code, {}, values) & MASK


def read_liberty(path, masters):
    opener = gzip.open if path.endswith(".gz") else open
    master = None
    pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                master = masters.setdefault(found.group(1), Master(found.group(1)))
                pin = None
                continue
            if master is None:
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and pin is not None:
                master.direction[pin] = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin is not None:
                master.function[pin] = found.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                master.sequential = True
    return masters


def finish_masters(masters):
    for master in masters.values():
        inputs = [pin for pin, way in master.direction.items() if way == "input"]
        compiled = {}
        for pin in master.outputs():
            text = master.function.get(pin)
            function = compile_function(text, inputs) if text is not None else None
            if function is None:
                master.sequential = True
            compiled[pin] = function
        master.function = compiled


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.get(words[1])
                if master is None:
                    master = masters.setdefault(words[1], Master(words[1]))
                    master.sequential = True
                    master.block = True
                pin = None
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and master.block:
                master.direction[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and master is not None and words[1] == master.name:
                master = None
    return masters


# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|\d+|[(){},;.=:#]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.alias = {}
        self.scalars = set()
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                break
            else:
                statement.append(token)
        self.connect()

    def bits(self, name, width_range):
        if width_range is None:
            return [name]
        high, low = (int(value) for value in width_range[1:-1].split(":"))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    result += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return result + self.expression(part)
        if "'" in tokens[0]:
            value = tokens[0]
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"<{(number >> index) & 1}>" for index in reversed(range(int(width)))]
        name = plain(tokens[0])
        if len(tokens) > 1 and tokens[1].startswith("["):
            select = tokens[1][1:-1]
            if ":" in select:
                return self.bits(name, tokens[1])
            return [f"{name}[{select}]"]
        if name in self.buses:
            return self.buses[name]
        return [name]

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width_range = None
            if rest and rest[0].startswith("["):
                width_range = rest[0]
                rest = rest[1:]
            for name in (plain(token) for token in rest if token != ","):
                bits = self.bits(name, width_range)
                if width_range is not None:
                    self.buses[name] = bits
                else:
                    self.scalars.add(name)
                if head != "wire":
                    for bit in bits:
                        self.ports[bit] = head
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        master = tokens[0]
        name = plain(tokens[1])
        pins = {}
        position = tokens.index("(") + 1
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.expression(tokens[start + 1:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            position = end + 1
        self.cells[name] = (master, pins)

    def find(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for port, way in self.ports.items():
            net = self.find(port)
            self.port_net[port] = net
            if way == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, (master_name, pins) in self.cells.items():
            master = self.masters.get(master_name)
            if master is None:
                sys.exit(f"eco_cones: {self.path}: no view of {master_name} ({name})")
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                way = master.direction.get(pin)
                if way is None:
                    sys.exit(f"eco_cones: {self.path}: {master_name} has no pin {pin} ({name})")
                if way == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        master = self.masters[self.cells[name][0]]
        return master.sequential and not master.block

    def is_block(self, name):
        return self.masters[self.cells[name][0]].block

    def simulate(self):
        # Registers, blocks and input ports take random values keyed by their names, so that
        # the same state goes into every netlist.
        def draw(key):
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
            return random.Random(seed).getrandbits(WIDTH)

        value = {"<0>": 0, "<1>": MASK}
        pending = {}
        ready = []
        for net, (source, pin) in self.driver.items():
            if source == "port":
                value[net] = draw("port:" + pin)
            elif self.masters[self.cells[source][0]].sequential:
                value[net] = draw(f"cell:{source}/{pin}")
        users = defaultdict(list)
        for name, (master_name, pins) in self.cells.items():
            master = self.masters[master_name]
            if master.sequential:
                continue
            inputs = [net for pin, net in pins.items() if master.direction[pin] != "output"]
            waiting = {net for net in inputs if net in self.driver and net not in value}
            pending[name] = len(waiting)
            for net in waiting:
                users[net].append(name)
            if not waiting:
                ready.append(name)
        while ready:
            name = ready.pop()
            master_name, pins = self.cells[name]
            master = self.masters[master_name]
            inputs = {pin: value.get(net, 0) for pin, net in pins.items() if master.direction[pin] != "output"}
            for pin, function in master.function.items():
                net = pins.get(pin)
                if net is None:
                    continue
                value[net] = function(inputs)
                for user in users.pop(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"eco_cones: {self.path}: {len(stuck)} cells on a combinational loop, first {stuck[0]}")
        self.value = value
        return value

    def signature(self, net):
        return self.value.get(net, 0)

    def input_pins(self, name):
        master_name, pins = self.cells[name]
        master = self.masters[master_name]
        return {pin: net for pin, net in pins.items() if master.direction[pin] != "output"}

    def output_pins(self, name):
        master_name, pins = self.cells[name]
        master = self.masters[master_name]
        return {pin: net for pin, net in pins.items() if master.direction[pin] == "output"}


# REGISTER CHANGES
def data_pin(netlist, name):
    pins = netlist.input_pins(name)
    return "D" if "D" in pins else None


def changed_registers(released, patched):
    changed = []
    added = []
    for name in sorted(patched.cells):
        if not patched.is_register(name) or data_pin(patched, name) is None:
            continue
        if name not in released.cells:
            added.append(name)
            continue
        for pin, net in patched.input_pins(name).items():
            old = released.input_pins(name).get(pin)
            if old is None or released.signature(old) != patched.signature(net):
                if pin != "D":
                    sys.exit(f"eco_cones: {name}/{pin} changes, and only data inputs can be patched")
                changed.append(name)
    removed = [name for name in released.cells if released.is_register(name) and name not in patched.cells]
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch: {' '.join(removed)}")

    # Every other load must keep its function.
    for name in patched.cells:
        if patched.is_register(name) and data_pin(patched, name) is not None:
            continue
        if name not in released.cells:
            if patched.is_register(name) or patched.is_block(name):
                sys.exit(f"eco_cones: new cell {name} is a block or a register without a data input")
            continue
        if not (patched.is_register(name) or patched.is_block(name)):
            continue
        for pin, net in patched.input_pins(name).items():
            old = released.input_pins(name).get(pin)
            if old is None or released.signature(old) != patched.signature(net):
                sys.exit(f"eco_cones: {name}/{pin} changes, and only registers can be patched")
    for port, way in patched.ports.items():
        if way == "output" and patched.signature(patched.port_net[port]) != released.signature(released.port_net[port]):
            sys.exit(f"eco_cones: output {port} changes, and only registers can be patched")
    return changed, added


# PATCH
class Patch:
    def __init__(self, patched, layout, places, prefix, anchor):
        self.patched = patched
        self.layout = layout
        self.places = places
        self.prefix = prefix
        self.anchor = anchor
        self.cells = {}
        self.nets = {}
        self.net_of = {}
        self.reused = set()
        self.inverters = 0
        self.index = defaultdict(list)
        self.wanted = None
        port_nets = {net for port, net in layout.port_net.items()}
        for net in layout.value:
            if net.startswith("<") or net in port_nets or net.startswith("clknet"):
                continue
            signature = layout.value[net]
            if signature in (0, MASK):
                continue
            self.index[signature].append(net)

    def distance(self, net):
        source, pin = self.layout.driver.get(net, ("port", None))
        point = self.places.get(source) if source != "port" else None
        if point is None:
            return math.inf
        return abs(point[0] - self.anchor[0]) + abs(point[1] - self.anchor[1])

    def best(self, signature):
        # Of equal nets the one nearest the patched registers is taken. A net behind a buffer
        # of another candidate loses to that candidate, so that hold buffers stay on their own
        # paths.
        candidates = self.index.get(signature, [])
        # A random signature can match a net that also reads registers outside the cone, whose
        # states the draw never hit, so a candidate must read no register or port beyond them.
        if self.wanted is not None:
            candidates = [net for net in candidates if leaves(self.layout, net) <= self.wanted]
        if not candidates:
            return None

        def rank(net):
            source, pin = self.layout.driver[net]
            behind = any(self.layout.signature(other) == signature
                         for other in self.layout.input_pins(source).values())
            return (behind, self.distance(net), net)

        return min(candidates, key=rank)

    def layout_leaf(self, source, pin):
        if source == "port":
            net = self.layout.port_net.get(pin)
            buffered = self.best(self.patched.signature(self.patched.port_net[pin]))
            return buffered or net
        if source in self.layout.cells:
            net = self.layout.output_pins(source).get(pin)
            if net is None:
                sys.exit(f"eco_cones: {source}/{pin} is not connected in the routed design")
            return net
        return None

    def resolve(self, net):
        if net in self.net_of:
            return self.net_of[net]
        self.wanted = leaves(self.patched, net)
        if net in ("<0>", "<1>"):
            sys.exit("eco_cones: a cone reads a constant; tie cells are not patched")
        source, pin = self.patched.driver[net]
        if source == "port" or self.patched.is_register(source) or self.patched.is_block(source):
            found = self.layout_leaf(source, pin)
            if found is None:
                found = self.new_net(net)
                self.net_of[net] = found
                return found
            self.net_of[net] = found
            return found
        signature = self.patched.signature(net)
        found = self.best(signature)
        if found is not None:
            self.reused.add(found)
            self.net_of[net] = found
            return found
        complement = self.best(~signature & MASK)
        if complement is not None:
            self.reused.add(complement)
            output = self.new_net(net)
            self.net_of[net] = output
            self.inverters += 1
            name = f"{self.prefix}inverter_{self.inverters}"
            self.cells[name] = ("INVx1_ASAP7_75t_R", {"A": complement, "Y": output})
            return output
        output = self.copy(source)[pin]
        return output

    def new_net(self, net):
        name = self.prefix + net.strip("_").replace("[", "_").replace("]", "").replace(".", "_")
        self.nets[name] = net
        return name

    def copy(self, source):
        # An output that an equal net of the routed design already stands for stays open, so
        # that no net gets a second driver.
        master_name, pins = self.patched.cells[source]
        outputs = {}
        for pin, net in self.patched.output_pins(source).items():
            if net not in self.net_of:
                self.net_of[net] = self.new_net(net)
            if self.net_of[net] in self.nets:
                outputs[pin] = self.net_of[net]
        name = self.prefix + source.strip("_")
        connections = dict(outputs)
        self.cells[name] = (master_name, connections)
        for pin, net in self.patched.input_pins(source).items():
            connections[pin] = self.resolve(net)
        return outputs


LEAVES = {}


def leaves(netlist, net):
    key = (id(netlist), net)
    if key not in LEAVES:
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source, pin = netlist.driver.get(current, ("port", None))
            if source == "port":
                found.add(("port", pin))
            elif netlist.masters[netlist.cells[source][0]].sequential:
                found.add((source, pin))
            else:
                stack.extend(netlist.input_pins(source).values())
        LEAVES[key] = frozenset(found)
    return LEAVES[key]


def layout_cone(layout, start_nets):
    cone = set()
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source, pin = layout.driver.get(net, ("port", None))
        if source == "port" or layout.is_register(source) or layout.is_block(source):
            continue
        if source.startswith("clk"):
            continue
        cone.add(source)
        stack.extend(layout.input_pins(source).values())
    return cone


def dead_cells(layout, cone, lost_loads, gained_loads):
    loads = {net: len(users) for net, users in layout.loads.items()}
    for net in lost_loads:
        loads[net] -= 1
    for net in gained_loads:
        loads[net] = loads.get(net, 0) + 1
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(cone - dead):
            if all(loads.get(net, 0) == 0 for net in layout.output_pins(name).values()):
                dead.add(name)
                changed = True
                for net in layout.input_pins(name).values():
                    loads[net] -= 1
    return dead


# PATCHED NETLIST
# The layout netlist is copied as written, without the dead cells and with the new data nets of
# the changed registers. New wires follow its declarations and new cells go before endmodule.
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")


def verilog_name(name):
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


def write_netlist(path, layout, patched, patch, flops, changed, data, dead):
    def reference(net):
        if net in ("<0>", "<1>"):
            return f"1'b{net[1]}"
        if net in layout.scalars or net in patch.nets:
            return verilog_name(net)
        found = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if found and found.group(1) in layout.buses:
            return f"{verilog_name(found.group(1))}[{found.group(2)}]"
        sys.exit(f"eco_cones: {net} is not declared in {layout.path}")

    # New registers take the clock net of a changed register on their clock.
    cells = dict(patch.cells)
    for name, (master_name, clock, output_pin, output) in flops.items():
        extra = set(patched.input_pins(name)) - {"D", "CLK"}
        if extra:
            sys.exit(f"eco_cones: new register {name} has pins {' '.join(sorted(extra))}, which are not patched")
        other = next(other for other in changed if patched.input_pins(other)["CLK"] == clock)
        cells[name] = (master_name, dict(cells[name][1], CLK=layout.input_pins(other)["CLK"]))

    names = layout.scalars | set(layout.buses) | set(layout.cells)
    clashes = sorted((set(cells) | set(patch.nets)) & names) + sorted(set(cells) & set(patch.nets))
    if clashes:
        sys.exit(f"eco_cones: new name {clashes[0]} is already in use")

    # Wires left with no pin at all go, as in the layout.
    used = set(layout.port_net.values()) | set(layout.alias) | set(layout.alias.values())
    for name, (master_name, pins) in layout.cells.items():
        if name not in dead:
            used |= {net for pin, net in pins.items() if not (name in data and pin == "D")}
    for master_name, pins in cells.values():
        used |= set(pins.values())
    used |= set(data.values())
    touched = {layout.input_pins(name)["D"] for name in data}
    for name in dead:
        touched |= set(layout.cells[name][1].values())
    unused = {net for net in touched if net in layout.scalars and net not in used and net not in layout.ports}

    with open(layout.path) as stream:
        text = stream.read()
    comments = [found.group(0) for found in re.finditer(r"/\*.*?\*/|//[^\n]*", text, flags=re.S)]
    if any(";" in comment for comment in comments):
        sys.exit(f"eco_cones: {layout.path} has a semicolon in a comment")
    end = re.search(r"\bendmodule\b", text).start()
    statements = text[:end].split(";")
    kept = []
    last_declaration = 0
    removed_wires = 0
    replaced = set()
    for statement in statements[:-1]:
        tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", "", statement, flags=re.S))
        head = tokens[0] if tokens else ""
        if head in ("module", "input", "output", "inout", "wire", "assign"):
            if head == "wire" and not tokens[1].startswith("["):
                wires = [plain(token) for token in tokens[1:] if token != ","]
                left = [wire for wire in wires if wire not in unused]
                removed_wires += len(wires) - len(left)
                if not left:
                    continue
                if len(left) < len(wires):
                    statement = "\n  wire " + ", ".join(verilog_name(wire) for wire in left)
            kept.append(statement)
            last_declaration = len(kept)
            continue
        name = plain(tokens[1]) if len(tokens) > 1 else ""
        if name in dead:
            continue
        if name in data:
            statement, count = re.subn(r"(\.D\s*\()[^()]*(\))",
                                       lambda found: found.group(1) + reference(data[name]) + found.group(2), statement)
            if count != 1:
                sys.exit(f"eco_cones: {name} has {count} data connections in {layout.path}")
            replaced.add(name)
        kept.append(statement)
    if replaced != set(data):
        sys.exit(f"eco_cones: registers not found in {layout.path}: {' '.join(sorted(set(data) - replaced))}")

    wires = [f"\n  wire {verilog_name(net)}" for net in sorted(patch.nets)]
    instances = []
    for name, (master_name, pins) in sorted(cells.items()):
        master = layout.masters[master_name]
        order = sorted(pins, key=lambda pin: (master.direction[pin] != "output", pin))
        connections = ",\n".join(f"    .{pin}({reference(pins[pin])})" for pin in order)
        instances.append(f"\n  {master_name} {verilog_name(name)} (\n{connections}\n  )")
    kept = kept[:last_declaration] + wires + kept[last_declaration:] + instances
    with open(path, "w") as stream:
        stream.write(";".join(kept + [statements[-1]]) + text[end:])
    print(f"eco_cones: netlist: {len(cells)} cells added ({len(flops)} registers, {patch.inverters} inverters), "
          f"{len(dead)} dead cells removed, {len(patch.nets)} wires added, {removed_wires} removed; "
          f"{len(patch.reused)} nets of the layout netlist are reused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed design")
    parser.add_argument("--places", help="cell places of the routed design, for the patch list")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--expect", help="file of the registers expected to change, by RTL name")
    parser.add_argument("--output", help="patch list")
    parser.add_argument("--netlist", help="the layout netlist with the patch applied")
    arguments = parser.parse_args()
    if arguments.output is None and arguments.netlist is None:
        parser.error("give --output, --netlist or both")
    if arguments.output is not None and arguments.places is None:
        parser.error("the patch list needs --places")

    masters = {}
    for path in arguments.liberty:
        read_liberty(path, masters)
    finish_masters(masters)
    for path in arguments.lef:
        read_lef(path, masters)

    released = Netlist(arguments.released, masters)
    patched = Netlist(arguments.patched, masters)
    layout = Netlist(arguments.layout, masters)
    for netlist in (released, patched, layout):
        netlist.simulate()

    places = {}
    if arguments.places is not None:
        with open(arguments.places) as stream:
            for line in stream:
                name, x, y = line.split()
                places[name] = (float(x), float(y))

    # The routed design must hold the released synthesis register by register.
    differ = []
    for name in released.cells:
        if not released.is_register(name) or data_pin(released, name) is None:
            continue
        if name not in layout.cells:
            sys.exit(f"eco_cones: register {name} is missing in the routed design")
        if released.signature(released.input_pins(name)["D"]) != layout.signature(layout.input_pins(name)["D"]):
            differ.append(name)
    if differ:
        sys.exit(f"eco_cones: {len(differ)} registers of the routed design differ from the released synthesis, first {differ[0]}")
    registers = sum(1 for name in released.cells if released.is_register(name) and data_pin(released, name))
    print(f"eco_cones: {registers} registers of the routed design agree with the released synthesis")

    changed, added = changed_registers(released, patched)
    print(f"eco_cones: changed registers: {' '.join(changed)}")
    print(f"eco_cones: new registers: {' '.join(added)}")
    if arguments.expect is not None:
        with open(arguments.expect) as stream:
            expected = {line.strip() for line in stream if line.strip()}
        found = {name.split("$")[0] for name in changed + added}
        if expected != found:
            sys.exit(f"eco_cones: the patch changes {' '.join(sorted(found - expected)) or 'nothing'} beyond "
                     f"the list, and not {' '.join(sorted(expected - found)) or 'anything'} of it")

    # Without places every equal net is as near as any other, and the first by name is taken.
    anchor = None
    if places:
        anchor_points = [places[name] for name in changed if name in places]
        anchor = (sum(point[0] for point in anchor_points) / len(anchor_points),
                  sum(point[1] for point in anchor_points) / len(anchor_points))
    patch = Patch(patched, layout, places, arguments.prefix, anchor)

    # New registers take their own names. Their clock is checked against the changed registers
    # in the patched synthesis, and the nearest register on that clock net gives its clock net
    # in the routed design once the cells are placed.
    flops = {}
    for name in added:
        master_name, pins = patched.cells[name]
        clock = patched.input_pins(name)["CLK"]
        if not any(patched.input_pins(other)["CLK"] == clock for other in changed):
            sys.exit(f"eco_cones: no changed register shares the clock of {name}")
        output_pin, output = next(iter(patched.output_pins(name).items()))
        patch.net_of[output] = patch.new_net(output)
        flops[name] = (master_name, clock, output_pin, patch.net_of[output])

    data = {}
    for name in changed + added:
        data[name] = patch.resolve(patched.input_pins(name)["D"])
    for name, (master_name, clock, output_pin, output) in flops.items():
        patch.cells[name] = (master_name, {output_pin: output, "D": data[name]})

    # DEAD GATES
    old_data = {name: layout.input_pins(name)["D"] for name in changed}
    cone = layout_cone(layout, old_data.values())
    gained = [net for name, (master_name, pins) in patch.cells.items()
              for pin, net in pins.items() if net in layout.value and masters[master_name].direction[pin] != "output"]
    gained += [data[name] for name in changed if data[name] in layout.value]
    dead = dead_cells(layout, cone, list(old_data.values()), gained)

    if arguments.netlist is not None:
        write_netlist(arguments.netlist, layout, patched, patch, flops, changed,
                      {name: data[name] for name in changed}, dead)
    if arguments.output is None:
        return

    # PLACES
    # Each new cell starts at the median place of the cells that it connects to, new cells
    # included, which a few rounds settle. The median keeps a cell beside most of its pins where
    # one input comes from far away.
    def median(values):
        values = sorted(values)
        middle = len(values) // 2
        return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2

    new_places = {name: anchor for name in patch.cells}
    drivers = {}
    users = defaultdict(list)
    for name, (master_name, pins) in patch.cells.items():
        for pin, net in pins.items():
            if masters[master_name].direction[pin] == "output":
                drivers[net] = name
            else:
                users[net].append(name)
    for name in changed:
        users[data[name]].append(name)
    for _ in range(20):
        for name, (master_name, pins) in patch.cells.items():
            points = []
            for pin, net in pins.items():
                if masters[master_name].direction[pin] == "output":
                    points += [new_places.get(user) or places[user] for user in users.get(net, [])]
                elif net in drivers:
                    points.append(new_places[drivers[net]])
                elif net in layout.driver and layout.driver[net][0] in places:
                    points.append(places[layout.driver[net][0]])
            if points:
                new_places[name] = (median(point[0] for point in points), median(point[1] for point in points))

    neighbours = {}
    for name, (master_name, clock, output_pin, output) in flops.items():
        x, y = new_places[name]
        same_clock = [other for other in patched.loads[clock]
                      if other[0] in layout.cells and other[0] in places and other[1] == "CLK"]
        neighbours[name] = min((abs(places[other][0] - x) + abs(places[other][1] - y), other)
                               for other, pin in same_clock)[1]

    # PLAN
    # Nets to reroute are those whose pins change, the clock nets of the new registers among
    # them, and those removed with the dead cells.
    changed_nets = set(patch.nets) | set(old_data.values()) | set(gained)
    changed_nets |= {layout.input_pins(neighbour)["CLK"] for neighbour in neighbours.values()}
    for name in dead:
        changed_nets |= set(layout.input_pins(name).values())
    changed_nets = {net for net in changed_nets if not net.startswith("<")}
    dead_nets = {net for name in dead for net in layout.output_pins(name).values()}
    reroute = len(changed_nets - dead_nets) + len(dead_nets)
    print(f"eco_cones: plan: {len(patch.cells)} cells to add ({len(flops)} registers, "
          f"{patch.inverters} inverters), {len(dead)} cells to remove as dead, 0 cells to move, "
          f"{reroute} nets to reroute ({len(patch.nets)} new, {len(changed_nets - dead_nets) - len(patch.nets)} "
          f"with other pins, {len(dead_nets)} removed); {len(patch.reused)} nets of the routed design are reused")

    with open(arguments.output, "w") as stream:
        for net in sorted(patch.nets):
            stream.write(f"net {net}\n")
        for name, (master_name, pins) in sorted(patch.cells.items()):
            x, y = new_places[name]
            if name in flops:
                stream.write(f"register {name} {master_name} {x:.3f} {y:.3f} {neighbours[name]}\n")
            else:
                stream.write(f"cell {name} {master_name} {x:.3f} {y:.3f}\n")
        for name, (master_name, pins) in sorted(patch.cells.items()):
            for pin, net in sorted(pins.items()):
                stream.write(f"pin {name} {pin} {net}\n")
        for name in changed:
            stream.write(f"data {name} {data[name]} {old_data[name]}\n")
        for name in sorted(dead):
            stream.write(f"dead {name}\n")
        for net in sorted(set(gained)):
            stream.write(f"load {net}\n")
        stream.write(f"plan {len(patch.cells)} {len(dead)} {len(changed_nets - dead_nets)} {len(dead_nets)}\n")


if __name__ == "__main__":
    main()
