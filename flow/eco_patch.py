"""Functional patch between a routed netlist and a resynthesised one.

Both netlists are simulated with the same random register states and port values.
Registers are matched by name, and those whose next state differs are the ones to
patch. The patch copies the new netlist's fan-in of each of them, cell by cell, but
stops at every net whose function the routed netlist already has, so only logic
that is new is added. A changed register whose driver differs from the new one in
a single input is rewired at that input in place of a copy. The result is a JSON
edit list for the ECO script, and the figures that it implies.
"""

import argparse
from collections import ChainMap
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 32768
MASK = (1 << WIDTH) - 1


# liberty
def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():bus.end() + 2000])
                pins[bus.group(1)] = (direction.group(1) if direction else "", None)
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            state = None
            if flop:
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(3)).group(1)
                state = (flop.group(1), flop.group(2), next_state)
            cells[name] = {"pins": pins, "ff": state, "gate": "clock_gating_integrated_cell" in body,
                           "latch": bool(re.search(r'\blatch\s*\(', body))}
    return cells


def expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return compile(text.strip(), "function", "eval")


# netlist
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    widths = {}
    ports = {}
    for kind, rng, names in re.findall(r"\b(input|output|wire|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = normal(name)
            if not name:
                continue
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                widths[name] = (high, low)
            if kind in ("input", "output"):
                ports[name] = kind
    instances = {}
    for match in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = bits(net, widths)
        instances[normal(name)] = (master, pins)
    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
        for target, source in zip(bits(left, widths), bits(right, widths)):
            assigns.append((target, source))
    port_bits = {}
    for name, kind in ports.items():
        port_bits.update({bit: kind for bit in bits(name, widths)})
    return instances, assigns, port_bits


ORIGINAL = {}


def normal(name):
    raw = name.strip()
    if raw.startswith("\\"):
        raw = raw[1:]
    raw = raw.strip()
    result = raw.replace("/", ".")
    ORIGINAL.setdefault(result, raw)
    return result


def bits(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        result = []
        for part in split_concatenation(text[1:-1]):
            result += bits(part, widths)
        return result
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", text)
    if constant:
        size = int(constant.group(1))
        value = constant.group(3).lower().replace("x", "0").replace("z", "0")
        number = int(value, 2 if constant.group(2) == "b" else 16)
        return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(size))]
    select = re.fullmatch(r"(\\\S+\s|\\\S+$|[\w$.]+)\s*\[(\d+)(?::(\d+))?\]", text)
    if select and normal(select.group(1)) in widths:
        name = normal(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    name = normal(text)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


# simulation
class Netlist:
    def __init__(self, path, library, held):
        self.instances, assigns, self.ports = read_netlist(path)
        self.library = library
        self.alias = {}
        for target, source in assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, nets in pins.items():
                if not nets:
                    continue
                net = self.resolve(nets[0])
                direction = cell["pins"].get(pin, ("", None))[0] if cell else "input"
                if direction == "output" and len(nets) > 1:
                    for position, bit in enumerate(nets):
                        self.driver[self.resolve(bit)] = (name, "%s#%d" % (pin, position))
                elif direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell and cell["ff"]:
                self.registers[register_name(name)] = name
        self.held = held

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def simulate(self, stimulus):
        values = {"1'b0": 0, "1'b1": MASK}
        self.values = values
        self.free = set()
        self.state = {}
        for net, kind in self.ports.items():
            if kind == "input":
                values[net] = self.held.get(net, stimulus(("port", net)))
        for key, name in self.registers.items():
            self.state[name] = stimulus(("register", key))
        sys.setrecursionlimit(100000)
        order = []
        mark = {}
        for net in list(self.driver):
            self.order_net(net, order, mark)
        for net in order:
            self.evaluate(net, stimulus)
        self.order = order

    def order_net(self, net, order, mark):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                if mark.get(current) != 2:
                    mark[current] = 2
                    order.append(current)
                continue
            if mark.get(current):
                continue
            mark[current] = 1
            stack.append((current, True))
            if current not in self.driver:
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.library.get(master)
            if not cell or cell["ff"] or cell["gate"] or cell["latch"]:
                continue
            for input_pin, nets in pins.items():
                if cell["pins"].get(input_pin, ("",))[0] == "input" and nets:
                    source = self.resolve(nets[0])
                    if not mark.get(source):
                        stack.append((source, False))

    def value(self, net, stimulus=None):
        net = self.resolve(net)
        if net not in self.values:
            if net in self.driver or stimulus is None:
                self.values[net] = stimulus(("net", net)) if stimulus else 0
            else:
                self.values[net] = stimulus(("net", net))
        return self.values[net]

    def evaluate(self, net, stimulus):
        if net in self.values:
            return
        if net not in self.driver:
            self.free.add(net)
            self.values[net] = stimulus(("free", net))
            return
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.library.get(master)
        if cell is None or cell["latch"] or cell["gate"]:
            # macros, latches and gated clocks: a free value named after the driver
            self.values[net] = stimulus(("driver", name, pin))
            return
        if cell["pins"].get(pin, ("", None))[1] is None:
            self.values[net] = stimulus(("driver", name, pin))
            return
        self.values[net] = self.output(name, pin, self.values)

    def output(self, name, pin, values):
        master, pins = self.instances[name]
        cell = self.library[master]
        environment = {}
        if cell["ff"]:
            state_name, inverse_name, _ = cell["ff"]
            environment[state_name] = self.state[name]
            environment[inverse_name] = ~self.state[name] & MASK
        else:
            for input_pin, nets in pins.items():
                if cell["pins"].get(input_pin, ("",))[0] == "input" and nets:
                    environment[input_pin] = values.get(self.resolve(nets[0]), 0)
        return eval(code(cell["pins"][pin][1]), {}, environment) & MASK

    def combinational(self, name):
        cell = self.library.get(self.instances[name][0])
        return bool(cell) and not (cell["ff"] or cell["gate"] or cell["latch"])

    def clock_root(self, net):
        for _ in range(64):
            net = self.resolve(net)
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            net = pins["CLK"][0] if master.startswith("ICG") else pins.get("A", [net])[0]
        return net

    def gate_enables(self, net):
        # enable nets of the clock gates between a register's clock pin and its root
        found = []
        for _ in range(64):
            if net is None:
                break
            net = self.resolve(net)
            if net not in self.driver:
                break
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library.get(master)
            if cell and cell["gate"]:
                found.append(self.resolve(pins["ENA"][0]))
                net = pins["CLK"][0]
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pins["A"][0]
            else:
                break
        return found

    def next_state(self, name):
        master, pins = self.instances[name]
        cell = self.library[master]
        environment = {}
        for input_pin, nets in pins.items():
            if nets:
                environment[input_pin] = self.value(nets[0])
        data = eval(code(cell["ff"][2]), {}, environment) & MASK
        enable = self.clock_enable(pins.get("CLK", [None])[0])
        return (data & enable) | (self.state[name] & ~enable & MASK), data, enable

    def clock_enable(self, net):
        enable = MASK
        for _ in range(64):
            if net is None:
                break
            net = self.resolve(net)
            if net not in self.driver:
                break
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library.get(master)
            if cell and cell["gate"]:
                gate = self.value(pins["ENA"][0])
                if "SE" in pins:
                    gate |= self.value(pins["SE"][0])
                enable &= gate
                net = pins["CLK"][0]
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pins["A"][0]
            else:
                break
        return enable


CODES = {}


def code(function):
    if function not in CODES:
        CODES[function] = expression(function)
    return CODES[function]


def register_name(instance):
    return instance.split("$")[0]


def pair_anonymous(routed, synthesised, stimulus):
    # registers that synthesis left unnamed (recoded state machines) are paired by their next state
    # with the unpaired ones held at 0 and then at 1, so that only named and paired registers and
    # ports are variables; each round pairs what is unique and repeats with those shared
    def anonymous(netlist, other):
        return {key: name for key, name in netlist.registers.items()
                if key not in other.registers and re.search(r"\._\d+_$", key)}

    for _ in range(6):
        old = anonymous(routed, synthesised)
        new = anonymous(synthesised, routed)
        if not old or not new:
            return
        signatures = {}
        for constant in (0, MASK):
            def held(key):
                if key[0] == "register" and (key[1] in old or key[1] in new):
                    return constant
                return stimulus(key)
            for netlist, names in ((routed, old), (synthesised, new)):
                netlist.simulate(held)
                for key, name in names.items():
                    signatures.setdefault((id(netlist), key), []).append(netlist.next_state(name)[0])
        by_signature = {}
        for key in old:
            by_signature.setdefault(tuple(signatures[(id(routed), key)]), []).append(key)
        paired = 0
        for key in new:
            candidates = by_signature.get(tuple(signatures[(id(synthesised), key)]), [])
            if len(candidates) == 1:
                routed.registers[key] = routed.registers.pop(candidates.pop())
                paired += 1
        if not paired:
            return

class Patch:
    """The routed netlist, edited until every register's next state is the new netlist's."""

    def __init__(self, old, new, keys, patched, regions):
        self.old = old
        self.new = new
        self.keys = keys
        self.patched = set(patched)
        self.regions = regions
        self.cells = []
        self.rewires = []
        self.registers = []
        self.built = {}
        self.count = 0
        self.signatures = {}
        for net, value in old.values.items():
            if not net.startswith("1'b") and (net in old.driver or old.ports.get(net) == "input"):
                self.signatures.setdefault(value, []).append(net)
        self.local = {net for net in old.values if self.inside(net)}
        self.new_local = [net for net in new.driver if self.inside(net) and new.combinational(new.driver[net][0])]
        for constant in ("1'b0", "1'b1"):
            self.signatures.setdefault(old.values[constant], []).insert(0, constant)

    # targets
    def endpoints(self, net):
        """Load pins on a net that end a cone, with the value that each must have and where."""
        result = []
        for name, pin in self.old.loads.get(net, []):
            if self.old.combinational(name):
                continue
            result.append((name, pin) + self.target(name, pin, net))
        if self.old.ports.get(net) == "output":
            result.append(("port", net, self.old.values[net], MASK))
        return result

    def target(self, name, pin, net):
        old = self.old
        master = old.instances[name][0]
        cell = old.library.get(master)
        current = old.values.get(net, 0)
        if cell and cell["ff"] and pin == "D":
            key = self.keys.get(name)
            if key not in self.patched:
                return current, MASK
            new_name = self.new.registers[key]
            data = self.new.values[self.new.resolve(self.new.instances[new_name][1]["D"][0])]
            enable = self.new.clock_enable(self.new.instances[new_name][1]["CLK"][0])
            if old.gate_enables(old.instances[name][1]["CLK"][0]):
                return data, enable
            return (data & enable) | (~old.state[name] & ~enable & MASK), MASK
        if cell and cell["ff"] and pin == "SI":
            return current, 0
        if cell and cell["gate"] and pin == "ENA":
            wanted = self.gate_target(name)
            return (current, MASK) if wanted is None else (wanted, MASK)
        return current, MASK

    def gate_target(self, gate):
        # a gate takes the new enable of the registers that it clocks, if they agree
        wanted = None
        for register in self.gated_registers(gate):
            key = self.keys.get(register)
            if key not in self.patched:
                continue
            pins = self.new.instances[self.new.registers[key]][1]
            enable = self.new.clock_enable(pins["CLK"][0])
            if wanted is not None and wanted != enable:
                raise SystemExit("eco_patch: registers behind %s want different enables" % gate)
            wanted = enable
        return wanted

    def gated_registers(self, gate):
        found = []
        stack = [self.old.resolve(self.old.instances[gate][1]["GCLK"][0])]
        while stack:
            net = stack.pop()
            for name, pin in self.old.loads.get(net, []):
                master = self.old.instances[name][0]
                cell = self.old.library.get(master)
                if cell and cell["ff"]:
                    found.append(name)
                elif master.startswith(("BUF", "INV", "HB")):
                    stack.append(self.old.resolve(self.old.instances[name][1]["Y"][0]))
        return found

    def failing(self, net):
        return [entry for entry in self.endpoints(net) if (self.old.values[net] ^ entry[2]) & entry[3]]

    # fan-out
    def fanout(self, net, limit=3000):
        cells = []
        seen = set()
        nets = [net]
        reached = {net}
        while nets:
            current = nets.pop()
            for name, pin in self.old.loads.get(current, []):
                if name in seen or not self.old.combinational(name):
                    continue
                seen.add(name)
                cells.append(name)
                if len(cells) > limit:
                    return None, None
                for output_pin, output in self.outputs(name):
                    if output not in reached:
                        reached.add(output)
                        nets.append(output)
        return self.sorted(cells), reached

    def outputs(self, name):
        master, pins = self.old.instances[name]
        cell = self.old.library[master]
        return [(pin, self.old.resolve(nets[0])) for pin, nets in pins.items()
                if cell["pins"].get(pin, ("",))[0] == "output" and nets]

    def sorted(self, cells):
        inside = set(cells)
        order = []
        state = {}
        for start in cells:
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    if state.get(name) != 2:
                        state[name] = 2
                        order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.old.instances[name]
                cell = self.old.library[master]
                for pin, nets in pins.items():
                    if cell["pins"].get(pin, ("",))[0] == "input" and nets:
                        source = self.old.resolve(nets[0])
                        if source in self.old.driver and self.old.driver[source][0] in inside:
                            stack.append((self.old.driver[source][0], False))
        return order

    def propagate(self, net, value, cells):
        values = {net: value}
        lookup = ChainMap(values, self.old.values)
        for name in cells:
            for pin, output in self.outputs(name):
                if output != net:
                    values[output] = self.old.output(name, pin, lookup)
        return values

    # rectification
    def inside(self, net):
        # buffers of the routed netlist carry flat names (netN) and repeat functions found elsewhere
        if "." not in net:
            return not re.fullmatch(r"net\d+", net)
        return net.startswith(self.regions)

    def requirement(self, cut):
        """What a cut (a net, or one input pin of a cell) must carry so that every endpoint behind it
        is right: the endpoints mended, the vectors cared for and the values there."""
        if isinstance(cut, tuple):
            name, pin = cut
            cells, reached = self.fanout_of_cell(name)
            if cells is None:
                return None
            low = self.propagate_pin(name, pin, 0, cells)
            high = self.propagate_pin(name, pin, MASK, cells)
        else:
            cells, reached = self.fanout(cut)
            if cells is None:
                return None
            low = self.propagate(cut, 0, cells)
            high = self.propagate(cut, MASK, cells)
        need_high = 0
        need_low = 0
        fixed = 0
        for point in reached:
            for entry in self.endpoints(point):
                wanted, care = entry[2], entry[3]
                wrong_low = (low.get(point, self.old.values[point]) ^ wanted) & care
                wrong_high = (high.get(point, self.old.values[point]) ^ wanted) & care
                if wrong_low & wrong_high:
                    return None
                need_high |= wrong_low & ~wrong_high
                need_low |= wrong_high & ~wrong_low
                if (self.old.values[point] ^ wanted) & care:
                    fixed += 1
        if need_high & need_low:
            return None
        return fixed, need_high | need_low, need_high, reached

    def fanout_of_cell(self, name):
        cells, reached = [], set()
        for pin, output in self.outputs(name):
            more, more_reached = self.fanout(output)
            if more is None:
                return None, None
            cells += more
            reached |= more_reached
        return self.sorted([name] + cells), reached

    def propagate_pin(self, name, pin, value, cells):
        values = {}
        lookup = ChainMap(values, self.old.values)
        master, pins = self.old.instances[name]
        forced = self.old.resolve(pins[pin][0])
        for cell in cells:
            for output_pin, output in self.outputs(cell):
                if cell == name:
                    local = ChainMap({forced: value}, lookup)
                    values[output] = self.old.output(cell, output_pin, local)
                else:
                    values[output] = self.old.output(cell, output_pin, lookup)
        return values

    def candidates(self, net, depth=8):
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                found.append(current)
                if current not in self.old.driver:
                    continue
                name, pin = self.old.driver[current]
                if not self.old.combinational(name):
                    continue
                master, pins = self.old.instances[name]
                cell = self.old.library[master]
                for input_pin, nets in pins.items():
                    if cell["pins"].get(input_pin, ("",))[0] == "input" and nets:
                        source = self.old.resolve(nets[0])
                        if len(self.old.loads.get(source, [])) > 1:
                            found.append((name, input_pin))
                        if source not in seen and source in self.old.driver:
                            seen.add(source)
                            following.append(source)
            frontier = following
        return found

    def source(self, care, value, avoid, memo):
        """The cheapest net with the wanted value wherever it is cared for: an existing one, or one
        copied from the new netlist."""
        for net in self.local:
            if net not in avoid and (self.old.values[net] ^ value) & care == 0 and \
                    (net in self.old.driver or self.old.ports.get(net) == "input"):
                return 0, ("old", net)
        best = None
        for net in self.new_local:
            if (self.new.values[net] ^ value) & care == 0:
                cost = self.cost(net, avoid, memo)
                if best is None or cost < best[0]:
                    best = (cost, ("new", net))
        return best

    def existing(self, signature, avoid):
        for net in self.signatures.get(signature, []):
            if net not in avoid:
                return net
        return None

    def cost(self, net, avoid, memo):
        if net in memo:
            return memo[net]
        memo[net] = 10 ** 6
        if self.existing(self.new.values[net], avoid) is not None:
            memo[net] = 0
            return 0
        if net not in self.new.driver:
            return memo[net]
        name, pin = self.new.driver[net]
        if not self.new.combinational(name):
            return memo[net]
        master, pins = self.new.instances[name]
        cell = self.new.library[master]
        total = 1
        for input_pin, nets in pins.items():
            if cell["pins"].get(input_pin, ("",))[0] == "input" and nets:
                total += self.cost(self.new.resolve(nets[0]), avoid, memo)
        memo[net] = min(total, 10 ** 6)
        return memo[net]

    def build(self, net, avoid):
        """An old-side net with the function of a net of the new netlist."""
        signature = self.new.values[net]
        found = self.existing(signature, avoid)
        if found is not None:
            return found
        name, pin = self.new.driver[net]
        master, pins = self.new.instances[name]
        cell = self.new.library[master]
        connections = {}
        for input_pin, nets in pins.items():
            if cell["pins"].get(input_pin, ("",))[0] == "input" and nets:
                connections[input_pin] = self.build(self.new.resolve(nets[0]), avoid)
        self.count += 1
        instance = "eco_%d" % self.count
        output = "eco_net_%d" % self.count
        connections[pin] = output
        self.add_cell(instance, master, connections, name)
        return output

    def add_cell(self, instance, master, connections, origin):
        old = self.old
        old.instances[instance] = (master, {pin: [net] for pin, net in connections.items()})
        cell = old.library[master]
        for pin, net in connections.items():
            if cell["pins"][pin][0] == "output":
                old.driver[net] = (instance, pin)
            else:
                old.loads.setdefault(net, []).append((instance, pin))
        for pin, net in connections.items():
            if cell["pins"][pin][0] == "output":
                old.values[net] = old.output(instance, pin, old.values)
                self.signatures.setdefault(old.values[net], []).append(net)
                self.local.add(net)
        self.cells.append({"name": instance, "master": master, "pins": connections, "from": origin})

    def move_loads(self, net, replacement):
        old = self.old
        for name, pin in list(old.loads.get(net, [])):
            old.instances[name][1][pin] = [replacement]
            old.loads.setdefault(replacement, []).append((name, pin))
            if name.startswith("eco_"):
                for cell in self.cells:
                    if cell["name"] == name:
                        cell["pins"][pin] = replacement
            else:
                self.rewires.append({"instance": name, "pin": pin, "from": net, "to": replacement})
        old.loads[net] = []
        cells, reached = self.fanout(replacement, limit=10 ** 6)
        values = self.propagate(replacement, old.values[replacement], cells)
        values.pop(replacement, None)
        self.update(values)

    def move_pin(self, name, pin, replacement):
        old = self.old
        previous = old.resolve(old.instances[name][1][pin][0])
        old.loads[previous] = [load for load in old.loads.get(previous, []) if load != (name, pin)]
        old.instances[name][1][pin] = [replacement]
        old.loads.setdefault(replacement, []).append((name, pin))
        if name.startswith("eco_"):
            for cell in self.cells:
                if cell["name"] == name:
                    cell["pins"][pin] = replacement
        else:
            self.rewires.append({"instance": name, "pin": pin, "from": previous, "to": replacement})
        cells, reached = self.fanout_of_cell(name)
        values = {}
        lookup = ChainMap(values, old.values)
        for cell in cells:
            for output_pin, output in self.outputs(cell):
                values[output] = old.output(cell, output_pin, lookup)
        self.update(values)

    def update(self, values):
        for changed, value in values.items():
            previous = self.old.values.get(changed)
            if previous in self.signatures and changed in self.signatures[previous]:
                self.signatures[previous].remove(changed)
            self.old.values[changed] = value
            self.signatures.setdefault(value, []).append(changed)

    def rectify(self, wrong):
        """Mends one cut: the net or pin, among the cones of the wrong endpoints, whose new function
        corrects most of them, at the fewest new cells, and breaks none."""
        best = None
        seen = set()
        memo = {}
        for net in wrong:
            for candidate in self.candidates(net, 6):
                if candidate in seen:
                    continue
                seen.add(candidate)
                found = self.requirement(candidate)
                if found is None or found[0] == 0:
                    continue
                fixed, care, value, reached = found
                if best is not None and fixed < best[0]:
                    continue
                source = self.source(care, value, reached, {})
                if source is None:
                    continue
                score = (fixed, -source[0], isinstance(candidate, str))
                if best is None or score > best[4]:
                    best = (fixed, candidate, reached, source, score)
        if best is None:
            return False
        fixed, candidate, reached, (cost, (side, net)), score = best
        replacement = net if side == "old" else self.build(net, reached)
        print("eco_patch: cut at %s, %d endpoints mended, %d cells, from %s" % (candidate, fixed, cost, net))
        if isinstance(candidate, tuple):
            self.move_pin(candidate[0], candidate[1], replacement)
        else:
            self.move_loads(candidate, replacement)
        return True

def structured_stimulus(seed):
    memory = {}
    modes = {}

    # a bus of ports or registers takes, vector by vector, a uniform value, a small one, one near all
    # ones, zero, or a carry pattern (k low bits set, bit k clear, the rest random, k drawn per vector),
    # so that address decodes, saturation limits and every length of carry chain are reached
    def stimulus(key):
        if key in memory:
            return memory[key]
        generator = random.Random("%d %r" % (seed, key))
        uniform = generator.getrandbits(WIDTH)
        bus = re.fullmatch(r"(.*)\[(\d+)\]", key[-1]) if key[0] in ("port", "register") else None
        if bus:
            base, index = bus.group(1), int(bus.group(2))
            if base not in modes:
                generator = random.Random("%d %s" % (seed, base))
                draw = [generator.getrandbits(WIDTH) for _ in range(3)]
                small = draw[0] & draw[1] & ~draw[2] & MASK
                ones = draw[0] & ~draw[1] & ~draw[2] & MASK
                zero = ~draw[0] & draw[1] & ~draw[2] & MASK
                carry = draw[2] & draw[1]
                lengths = [generator.getrandbits(WIDTH) for _ in range(5)]
                chains = []
                for length in range(32):
                    mask = carry
                    for position, bits in enumerate(lengths):
                        mask &= bits if (length >> position) & 1 else ~bits & MASK
                    chains.append(mask)
                # registers hold the inverted value of their QN cells, so half the patterns are inverted
                flipped = carry & generator.getrandbits(WIDTH)
                modes[base] = (small, ones, zero, carry, chains, flipped)
            small, ones, zero, carry, chains, flipped = modes[base]
            set_bits = 0
            for length in range(index + 1, 32):
                set_bits |= chains[length]
            clear_bits = chains[index] if index < 32 else 0
            if index < 6:
                uniform &= ~zero & MASK
            else:
                uniform = (uniform & ~(small | ones | zero) & MASK) | ones
            uniform = ((uniform & ~(set_bits | clear_bits) & MASK) | set_bits) ^ (flipped & (set_bits | clear_bits))
        memory[key] = uniform
        return uniform

    return stimulus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesised", required=True, help="flat netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    held = {}
    for entry in arguments.hold:
        net, value = entry.split("=")
        held[net] = MASK if value == "1" else 0

    stimulus = structured_stimulus(arguments.seed)

    routed = Netlist(arguments.routed, library, held)
    synthesised = Netlist(arguments.synthesised, library, held)
    pair_anonymous(routed, synthesised, stimulus)
    routed.simulate(stimulus)
    synthesised.simulate(stimulus)
    for netlist in (routed, synthesised):
        print("eco_patch: undriven nets", len(netlist.free), sorted(netlist.free)[:8])
    print("eco_patch: %d and %d instances, %d and %d registers" % (
        len(routed.instances), len(synthesised.instances), len(routed.registers), len(synthesised.registers)))

    changed = []
    added_registers = []
    for key, name in sorted(synthesised.registers.items()):
        new_next, _, _ = synthesised.next_state(name)
        if key not in routed.registers:
            added_registers.append(key)
            continue
        old_next, _, _ = routed.next_state(routed.registers[key])
        if old_next != new_next:
            changed.append(key)
    removed_registers = sorted(set(routed.registers) - set(synthesised.registers))
    print("eco_patch: %d registers changed, %d added, %d not in the new netlist" % (
        len(changed), len(added_registers), len(removed_registers)))
    for key in changed:
        print("  changed", key)
    for key in added_registers:
        print("  added", key)
    for key in removed_registers:
        print("  missing", key)
    regions = tuple(sorted({key.rsplit(".", 1)[0] + "." for key in changed + added_registers}))
    patch = Patch(routed, synthesised, {name: key for key, name in routed.registers.items()
                                        if key in synthesised.registers}, changed + added_registers, regions)

    # new registers, scan flip-flops as the rest of the layout
    for key in added_registers:
        new_name = synthesised.registers[key]
        name = new_name.replace(".", "/")
        domain = synthesised.clock_root(synthesised.instances[new_name][1]["CLK"][0])
        data = "eco_d_%s" % key
        output = "eco_q_%s" % key
        routed.instances[name] = ("SDFHx1_ASAP7_75t_L", {"CLK": ["eco_clock_" + domain], "D": [data],
                                  "SE": ["scan_en"], "SI": ["eco_scan_" + key], "QN": [output]})
        routed.registers[key] = name
        routed.loads.setdefault(data, []).append((name, "D"))
        routed.driver[output] = (name, "QN")
        routed.state[name] = stimulus(("register", key))
        routed.values[data] = 0
        routed.values[output] = routed.output(name, "QN", routed.values)
        patch.signatures.setdefault(routed.values[output], []).append(output)
        patch.keys[name] = key
        patch.registers.append({"name": name, "key": key, "domain": domain, "D": data, "QN": output})

    def wrong_nets():
        nets = set()
        for key in changed + added_registers:
            name = routed.registers[key]
            pins = routed.instances[name][1]
            nets.add(routed.resolve(pins["D"][0]))
            nets.update(routed.gate_enables(pins["CLK"][0]))
        return sorted(net for net in nets if patch.failing(net))

    for step in range(80):
        wrong = wrong_nets()
        if not wrong:
            break
        if not patch.rectify(wrong):
            for net in wrong:
                if net.startswith("eco_d_"):
                    mux_template(patch, net, synthesised, stimulus)
                    break
            else:
                raise SystemExit("eco_patch: no cut point mends " + " ".join(wrong))
    else:
        raise SystemExit("eco_patch: no convergence")

    # dead logic
    removed = []
    sweep = [net for rewire in patch.rewires for net in [rewire["from"]]]
    while sweep:
        net = sweep.pop()
        if routed.loads.get(net) or routed.ports.get(net) == "output" or net not in routed.driver:
            continue
        name, pin = routed.driver[net]
        if not routed.combinational(name) or name in removed or name.startswith("eco_"):
            continue
        if any(routed.loads.get(output) for _, output in patch.outputs(name)):
            continue
        removed.append(name)
        master, pins = routed.instances[name]
        cell = routed.library[master]
        for input_pin, nets in pins.items():
            if cell["pins"].get(input_pin, ("",))[0] == "input" and nets:
                source = routed.resolve(nets[0])
                routed.loads[source] = [load for load in routed.loads.get(source, []) if load[0] != name]
                sweep.append(source)

    # every register, patched or not, against the new netlist
    mismatched = []
    for key, name in routed.registers.items():
        if key not in synthesised.registers or name.startswith(("apb_side/", "core_side/")):
            continue
        if routed.next_state(name)[0] != synthesised.next_state(synthesised.registers[key])[0]:
            mismatched.append(key)
    for register in patch.registers:
        pins = routed.instances[register["name"]][1]
        if patch.failing(routed.resolve(pins["D"][0])):
            mismatched.append(register["key"])
    if mismatched:
        raise SystemExit("eco_patch: still different: " + " ".join(sorted(set(mismatched))[:20]))

    # the edited netlist again, on vectors that the patch was not built from
    for seed in (arguments.seed + 1, arguments.seed + 2):
        check = structured_stimulus(seed)
        routed.simulate(check)
        synthesised.simulate(check)
        different = [key for key, name in routed.registers.items() if key in synthesised.registers
                     and routed.next_state(name)[0] != synthesised.next_state(synthesised.registers[key])[0]]
        print("eco_patch: seed %d, %d registers differ" % (seed, len(different)))
        if different:
            raise SystemExit("eco_patch: differs on fresh vectors: " + " ".join(sorted(different)[:20]))

    # the check above is seen to fail once: the first rewired pin is put back on its old net
    planted = patch.rewires[0]
    pins = routed.instances[planted["instance"]][1]
    pins[planted["pin"]] = [planted["from"]]
    check = structured_stimulus(arguments.seed + 1)
    routed.simulate(check)
    synthesised.simulate(check)
    caught = [key for key, name in routed.registers.items() if key in synthesised.registers
              and routed.next_state(name)[0] != synthesised.next_state(synthesised.registers[key])[0]]
    pins[planted["pin"]] = [planted["to"]]
    print("eco_patch: with %s/%s back on %s, %d registers differ" % (
        planted["instance"], planted["pin"], planted["from"], len(caught)))
    if not caught:
        raise SystemExit("eco_patch: the check missed a planted fault")

    def original(net):
        return ORIGINAL.get(net, net)

    result = {
        "changed": changed,
        "added_registers": patch.registers,
        "cells": [{"name": cell["name"], "master": cell["master"],
                   "pins": {pin: original(net) for pin, net in cell["pins"].items()},
                   "from": original(cell["from"])} for cell in patch.cells],
        "rewires": [{"instance": original(rewire["instance"]), "pin": rewire["pin"],
                     "from": original(rewire["from"]), "to": original(rewire["to"])}
                    for rewire in patch.rewires if not rewire["instance"].startswith("eco_")
                    and rewire["instance"] not in {register["name"] for register in patch.registers}],
        "removed": [original(name) for name in removed],
    }
    for register in result["added_registers"]:
        register["D"] = original(routed.resolve(routed.instances[register["name"]][1]["D"][0]))
    result["figures"] = {"cells_added": len(result["cells"]) + len(patch.registers),
                         "cells_removed": len(removed), "registers_added": len(patch.registers),
                         "pins_rewired": len(result["rewires"])}
    print("eco_patch:", json.dumps(result["figures"]))
    json.dump(result, open(arguments.output, "w"), indent=1)


def mux_template(patch, net, synthesised, stimulus):
    # a new register that the new netlist clocks through a gate holds its value through a
    # multiplexer here, as its neighbours do: OA21 of the data and the inverted enable, with a NAND
    # of its own output
    old = patch.old
    name = old.loads[net][0][0]
    key = patch.keys[name]
    pins = synthesised.instances[synthesised.registers[key]][1]
    data = patch.build(synthesised.resolve(pins["D"][0]), set())
    enable = synthesised.clock_enable(pins["CLK"][0])
    inverse = patch.existing(~enable & MASK, set())
    if inverse is None:
        gate = synthesised.gate_enables(pins["CLK"][0])[0]
        built = patch.build(gate, set())
        patch.count += 1
        inverse = "eco_net_%d" % patch.count
        patch.add_cell("eco_%d" % patch.count, "INVx1_ASAP7_75t_L", {"A": built, "Y": inverse}, gate)
    patch.count += 1
    hold = "eco_net_%d" % patch.count
    patch.add_cell("eco_%d" % patch.count, "NAND2x1_ASAP7_75t_L",
                   {"A": old.instances[name][1]["QN"][0], "B": inverse, "Y": hold}, name)
    patch.count += 1
    output = "eco_net_%d" % patch.count
    patch.add_cell("eco_%d" % patch.count, "OA21x2_ASAP7_75t_L",
                   {"A1": data, "A2": inverse, "B": hold, "Y": output}, name)
    patch.move_loads(net, output)
    print("eco_patch: %s holds through a multiplexer" % name)

if __name__ == "__main__":
    main()
