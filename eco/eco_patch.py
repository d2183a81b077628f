"""Netlist patch of the ECO revision, from its logic written against base nets.

The ECO's units are small modules whose ports name base nets, base pins or
each other's outputs, mapped to sky130hd on their own (eco_map.tcl). Every net
of the base and of the mapped logic gets a signature from random simulation
with the same values on cut points of the same name. Walking back from the
registers and the base loads that the logic takes over, a mapped net whose
signature a base net already has is taken from that base net, and only the
rest of the logic is added. Simulation can miss a rare difference, so the
result is only trusted after eco_equiv.py proves it.
"""

import argparse
import collections
import functools
import json
import os
import random
import re
import sys
import zlib

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
COUNTER_EXAMPLES = []


def read_counter_examples(path):
    """Cut point values from failed proofs, one pattern a line, appended to the random ones."""
    global MASK
    with open(path) as lines:
        for line in lines:
            if line.strip():
                COUNTER_EXAMPLES.append(dict(field.rsplit("=", 1) for field in line.split()))
    MASK = (1 << (PATTERNS + len(COUNTER_EXAMPLES))) - 1


# Liberty functions

def read_liberty(path):
    """Return {cell: (sequential, {output: function})} for every cell of the file."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = [False, {}]
            elif cell is not None:
                if re.match(r'(ff|latch|statetable)\s*\(', text):
                    cells[cell][0] = True
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None:
                    cells[cell][1][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return {name: (sequential, functions) for name, (sequential, functions) in cells.items()}


def compile_function(text):
    """Liberty boolean expression to a Python function of a pin dictionary."""
    return eval(f"lambda pins: {function_expression(text)}", {"MASK": MASK})



def function_expression(text):
    """Liberty boolean expression to a Python expression over pins[...] and MASK."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!'&*|+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = either()
            take()
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"pins[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return either()


# Netlists, as netlist_dump.tcl writes them

class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}
        self.ports = {}
        self.masters = {}
        self.blocks = set()
        with open(path) as dump:
            for line in dump:
                fields = line.split()
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "inst":
                    pins = dict(field.split("=", 1) for field in fields[6:])
                    self.cells[fields[1]] = (fields[2], pins)
                elif fields[0] == "master":
                    directions = dict(field.split("=", 1) for field in fields[3:])
                    self.masters[fields[1]] = directions
                    if fields[2] == "block":
                        self.blocks.add(fields[1])

        self.functions = {}
        self.cut = set()
        for master in self.masters:
            sequential, functions = liberty.get(master, (True, {}))
            if sequential or not functions:
                self.cut.add(master)
            else:
                self.functions[master] = {pin: compile_function(text) for pin, text in functions.items()}

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.masters[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))

    def is_cut(self, name):
        return self.cells[name][0] in self.cut

    def outputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.masters[master][pin] == "OUTPUT"}

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.masters[master][pin] != "OUTPUT"}

    def endpoints(self):
        """Cut cells' inputs and output ports, with the net on each."""
        points = {}
        for name in self.cells:
            if self.is_cut(name):
                for pin, net in self.inputs(name).items():
                    points[f"{name}/{pin}"] = net
        for name, (direction, net) in self.ports.items():
            if direction != "INPUT":
                points[f"port:{name}"] = net
        return points

    def simulate(self, idle=()):
        """Signature of every net, cut points seeded by name, the idle ones at zero.
        Returns the signatures and the combinational cells in evaluation order."""
        self.done = set()
        values = {}
        for net, (name, pin) in self.driver.items():
            if name == "port":
                values[net] = cut_value(f"port:{pin}")
            elif self.is_cut(name):
                values[net] = 0 if name in idle else cut_value(f"{name}/{pin}")
        order = []
        for name in self.cells:
            if not self.is_cut(name):
                self.evaluate(name, values, order)
        return values, order

    def evaluate(self, start, values, order):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in self.done:
                stack.pop()
                continue
            pending = [net for net in self.inputs(name).values()
                       if net not in values and net in self.driver and not self.driven_by_cut(net)
                       and self.driver[net][0] not in stack]
            if pending:
                stack.append(self.driver[pending[0]][0])
                continue
            stack.pop()
            self.done.add(name)
            order.append(name)
            master = self.cells[name][0]
            inputs = collections.defaultdict(int, {pin: values.get(net, 0) for pin, net in self.inputs(name).items()})
            for pin, net in self.outputs(name).items():
                values[net] = self.functions[master][pin](inputs)

    def driven_by_cut(self, net):
        name, _ = self.driver[net]
        return name == "port" or self.is_cut(name)


BLOCK = PATTERNS // 4


def random_word(key, length=BLOCK):
    generator = random.Random(zlib.crc32(key.encode()))
    return generator.getrandbits(length)


@functools.lru_cache(maxsize=None)
def length_masks(stem):
    """Masks of the bits below each pattern's random bit length, for one bus."""
    generator = random.Random(zlib.crc32(("length:" + stem).encode()))
    lengths = [generator.randint(1, 16) for _ in range(BLOCK)]
    masks = []
    for bit in range(17):
        mask = 0
        for pattern, length in enumerate(lengths):
            if length > bit:
                mask |= 1 << pattern
        masks.append(mask)
    return masks


def cut_value(key):
    """Signature of a cut point over four blocks of patterns: uniform, then
    small positive, small of either sign and small positive again, each bus
    with a random bit length and in the third block a random sign. Counters
    and ticks then meet the constants that they are compared with, and signed
    values come near zero from both sides."""
    match = re.match(r"(.*)\\?\[(\d+)\\?\](.*)$", key)
    if match:
        stem, bit = match.group(1) + "[]" + match.group(3), int(match.group(2))
    else:
        stem, bit = key, 0
    mask = length_masks(stem)[min(bit, 16)]
    full = (1 << BLOCK) - 1
    positive = random_word("positive:" + key) & mask
    coin = random_word("sign:" + stem)
    negative = ((random_word("negative:" + key) | (full ^ mask)) & coin) | (random_word("second:" + key) & mask & (full ^ coin))
    again = random_word("again:" + key) & length_masks(stem + "again")[min(bit, 16)]
    value = random_word(key) | (positive << BLOCK) | (negative << 2 * BLOCK) | (again << 3 * BLOCK)
    extra = random_word("extra:" + key, max(len(COUNTER_EXAMPLES), 1))
    for index, pattern in enumerate(COUNTER_EXAMPLES):
        if key in pattern:
            extra = (extra & ~(1 << index)) | (int(pattern[key]) << index)
    if COUNTER_EXAMPLES:
        value |= (extra & ((1 << len(COUNTER_EXAMPLES)) - 1)) << PATTERNS
    return value


BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf)_\d+$")


def source_of(netlist, net):
    """The base net behind buffers, which later stages may remove or add."""
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        if name == "port" or not BUFFER.match(netlist.cells[name][0]):
            break
        net = netlist.inputs(name)["A"]
    return net


def anchor_of(netlist, net):
    """How the patch script finds a base net: a port or a driving cell's output pin."""
    if net not in netlist.driver:
        sys.exit(f"eco_patch: base net {net} has no driver")
    name, pin = netlist.driver[net]
    if name == "port":
        return f"port:{pin}"
    master = netlist.cells[name][0]
    if master == "sky130_fd_sc_hd__conb_1":
        return "const:1" if pin == "HI" else "const:0"
    return f"pin:{name}:{pin}"


def plain(name):
    return name.replace("\\", "")


# Mapped ECO logic

class Logic:
    """The mapped modules as one netlist. A net is ("base", name), ("const", bit)
    or ("eco", unit, bit); bound input bits are aliases of what they name."""

    def __init__(self, path, base):
        design = json.load(open(path))["modules"]
        base_nets = {}
        for net in list(base.driver) + list(base.loads):
            base_nets[plain(net)] = net
        base_cells = {plain(name): name for name in base.cells}
        self.replaces = []

        self.cells = {}
        self.splices = []
        self.units = {}
        self.alias = {}
        self.names = {}
        outputs = {}
        pending = []
        for module in design.values():
            if "unit" not in module["attributes"]:
                continue
            unit = module["attributes"]["unit"]
            self.units[unit] = module
            for wire, entry in module["netnames"].items():
                for position, bit in enumerate(entry["bits"]):
                    if isinstance(bit, int) and not entry.get("hide_name"):
                        index = entry.get("offset", 0) + position
                        single = len(entry["bits"]) == 1 and "offset" not in entry
                        self.names.setdefault(("eco", unit, bit), f"{unit}/{wire}" if single else f"{unit}/{wire}[{index}]")
            for port, entry in module["ports"].items():
                attributes = module["netnames"][port]["attributes"]
                offset = module["netnames"][port].get("offset", 0)
                bus = len(entry["bits"]) > 1 or "offset" in module["netnames"][port]
                for position, bit in enumerate(entry["bits"]):
                    key = ("eco", unit, bit)
                    index = offset + position
                    if entry["direction"] == "output":
                        outputs[(unit, port, index)] = self.key(unit, bit)
                    if "net" in attributes:
                        name = attributes["net"]
                        name = name.replace("%d", str(index)) if "%d" in name else (f"{name}[{index}]" if bus else name)
                        if name not in base_nets:
                            sys.exit(f"eco_patch: {unit}.{port}[{index}]: no base net {name}")
                        target = ("net", base_nets[name])
                    elif "pin" in attributes:
                        cell, pin = attributes["pin"].replace("%d", str(index)).rsplit(":", 1)
                        if "*" in cell:
                            pattern = re.compile(".*".join(re.escape(part) for part in cell.split("*")) + "$")
                            found = [name for name in base_cells if pattern.match(name)]
                            cell = found[0] if len(found) == 1 else cell
                        if cell not in base_cells or pin not in base.cells[base_cells[cell]][1]:
                            sys.exit(f"eco_patch: {unit}.{port}[{index}]: no base pin {cell}:{pin}")
                        target = ("pin", base_cells[cell], pin)
                    elif "eco" in attributes and entry["direction"] == "input":
                        other, other_port = attributes["eco"].rsplit("/", 1)
                        pending.append((key, (other, other_port, index)))
                        continue
                    elif "replaces" in attributes and entry["direction"] == "output":
                        wire = module["netnames"][attributes["replaces"]]
                        zeroes = module["netnames"][attributes["zeroes"]]["bits"][0]
                        self.replaces.append((self.key(unit, wire["bits"][position]), self.key(unit, bit),
                                              self.key(unit, zeroes), f"{unit}/{attributes['replaces']}[{index}]"))
                        continue
                    else:
                        continue
                    if entry["direction"] == "input":
                        net = target[1] if target[0] == "net" else base.cells[target[1]][1][target[2]]
                        self.alias[key] = ("base", net)
                    else:
                        self.splices.append((target, self.key(unit, bit)))
            for name, cell in module["cells"].items():
                pins = {pin: self.key(unit, bits[0]) for pin, bits in cell["connections"].items()}
                self.cells[f"{unit}:{name}"] = (unit, cell["type"], pins)
        for key, source in pending:
            if source not in outputs:
                sys.exit(f"eco_patch: no ECO output {source[0]}/{source[1]}[{source[2]}]")
            self.alias[key] = outputs[source]
        # output keys were taken before every alias was known
        self.splices = [(target, self.resolve_alias(key)) for target, key in self.splices]
        self.replaces = [(self.resolve_alias(wire), self.resolve_alias(key), self.resolve_alias(zeroes), name)
                         for wire, key, zeroes, name in self.replaces]
        self.cells = {name: (unit, master, {pin: self.resolve_alias(key) for pin, key in pins.items()})
                      for name, (unit, master, pins) in self.cells.items()}

    @staticmethod
    def key(unit, bit):
        if isinstance(bit, str):
            return ("const", 1 if bit == "1" else 0)
        return ("eco", unit, bit)

    def resolve_alias(self, key):
        seen = set()
        while key in self.alias and key not in seen:
            seen.add(key)
            key = self.alias[key]
        return key


def simulate_logic(logic, base, base_values, liberty, registers):
    """Signatures of the mapped logic's nets; new registers are cut points by their ECO names."""
    functions = {}
    driver = {}
    for name, (unit, master, pins) in logic.cells.items():
        sequential, texts = liberty[master]
        for pin, key in pins.items():
            if pin in texts or (sequential and pin in ("Q", "Q_N")):
                driver[key] = name
        if not sequential:
            functions[master] = {pin: compile_function(text) for pin, text in texts.items()}
    values = {}

    def value(key):
        if key in values:
            return values[key]
        if key[0] == "base":
            return base_values.get(key[1], 0)
        if key[0] == "const":
            return MASK if key[1] else 0
        stack = [key]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name = driver.get(current)
            if name is None:
                sys.exit(f"eco_patch: ECO net {logic.names.get(current, current)} has no driver")
            unit, master, pins = logic.cells[name]
            if name in registers:
                values[current] = cut_value(f"{registers[name]}/{[p for p, k in pins.items() if k == current][0]}")
                stack.pop()
                continue
            inputs = {pin: k for pin, k in pins.items() if pin not in liberty[master][1]}
            waiting = [k for k in inputs.values() if k[0] == "eco" and k not in values]
            if waiting:
                stack.extend(waiting)
                continue
            operands = collections.defaultdict(int)
            for pin, k in inputs.items():
                operands[pin] = value(k) if k[0] != "eco" else values[k]
            for pin, k in pins.items():
                if pin in functions[master]:
                    values[k] = functions[master][pin](operands)
            stack.pop()
        return values[key]

    return value, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("logic", help="the mapped ECO logic, as Yosys JSON")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--counter-examples", help="cut point values under which a proof failed")
    arguments = parser.parse_args()

    if arguments.counter_examples and os.path.exists(arguments.counter_examples):
        read_counter_examples(arguments.counter_examples)

    liberty = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, liberty)
    eco = Netlist(arguments.eco, liberty)
    logic = Logic(arguments.logic, base)

    # New registers take the names that synthesis of the patched RTL gave them
    new_cuts = {plain(name).split("$")[0]: name for name in eco.cells if eco.is_cut(name) and name not in base.cells}
    registers = {}
    for name, (unit, master, pins) in logic.cells.items():
        if liberty[master][0]:
            stem = logic.names.get(pins["Q"])
            if stem not in new_cuts:
                sys.exit(f"eco_patch: register {stem} is not new in the ECO's netlist")
            registers[name] = new_cuts[stem]
    missing = set(new_cuts.values()) - set(registers.values())
    if missing:
        sys.exit(f"eco_patch: registers of the ECO's netlist without logic: {sorted(missing)}")
    for name, eco_name in registers.items():
        pins = logic.cells[name][2]
        eco_pins = eco.cells[eco_name][1]
        for pin in ("CLK", "RESET_B", "SET_B"):
            if pin in pins and (pins[pin][0] != "base" or plain(pins[pin][1]) != plain(eco_pins.get(pin, ""))):
                sys.exit(f"eco_patch: {eco_name} pin {pin} is not on {eco_pins.get(pin)}")

    base_values, _ = base.simulate()

    # An output that replaces a wire takes over every base net that carries the
    # wire's function, through one gate on that net: an AND with the inverse
    # of the zeroing signal, or an OR with it where the net carries the
    # inverse. The carriers' own logic then stays as it is.
    signatures = collections.defaultdict(list)
    for net in base.driver:
        if base.driver[net][0] != "port" and not base.is_cut(base.driver[net][0]):
            signatures[base_values.get(net, 0)].append(net)
    value, driver = simulate_logic(logic, base, base_values, liberty, registers)
    for wire, key, zeroes, name in logic.replaces:
        signature = value(wire)
        carriers = [(net, False) for net in signatures.get(signature, [])]
        carriers += [(net, True) for net in signatures.get(MASK ^ signature, [])]
        # A carrier that is only a buffer or inverter of another follows it
        nets = {net for net, _ in carriers}
        carriers = [(net, inverted) for net, inverted in carriers
                    if not (re.match(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_", base.cells[base.driver[net][0]][0])
                            and base.inputs(base.driver[net][0])["A"] in nets)]
        if not carriers:
            sys.exit(f"eco_patch: no base net carries {name}")
        for net, inverted in carriers:
            output = ("eco", key[1], f"gate {net}")
            if inverted:
                logic.cells[f"{key[1]}:gate {net}"] = (key[1], "sky130_fd_sc_hd__or2_1",
                                                       {"A": ("base", net), "B": zeroes, "X": output})
            else:
                logic.cells[f"{key[1]}:gate {net}"] = (key[1], "sky130_fd_sc_hd__and2b_1",
                                                       {"A_N": zeroes, "B": ("base", net), "X": output})
            logic.splices.append((("net", net), output))
    value, driver = simulate_logic(logic, base, base_values, liberty, registers)

    # Base nets downstream of a load that the logic takes over change their
    # function, so they are no source.
    # Loads behind a synthesis buffer are taken from its output, because the
    # flow removes those buffers.
    def unbuffered_loads(net):
        loads = []
        for cell, pin in base.loads[net]:
            if cell != "port" and BUFFER.match(base.cells[cell][0]):
                loads.extend(unbuffered_loads(base.outputs(cell)["X"]))
            elif cell != "port":
                loads.append((cell, pin))
        return loads

    reconnected = []
    for target, key in logic.splices:
        if target[0] == "net":
            loads = unbuffered_loads(target[1])
            old = target[1]
        else:
            loads = [(target[1], target[2])]
            old = base.cells[target[1]][1][target[2]]
        reconnected.extend((cell, pin, old, key) for cell, pin in loads)
    modified = set()
    stack = [cell for cell, _, _, _ in reconnected]
    while stack:
        name = stack.pop()
        if name in modified or base.is_cut(name):
            continue
        modified.add(name)
        for net in base.outputs(name).values():
            stack.extend(cell for cell, _ in base.loads[net] if cell != "port")
    by_value = {}
    for net in base.driver:
        name = base.driver[net][0]
        if name in modified:
            continue
        signature = base_values.get(net, 0)
        if signature not in (0, MASK):
            by_value.setdefault(signature, source_of(base, net))

    # Logic back from the sinks to nets that the base has
    added = {}
    sources = {}
    inverters = {}
    new_nets = {}

    def new_net(key):
        if key not in new_nets:
            new_nets[key] = f"net:{key[1]}/eco_net_{len(new_nets)}"
        return new_nets[key]

    def resolve(key):
        if key in sources:
            return sources[key]
        if key[0] == "base":
            sources[key] = anchor_of(base, source_of(base, key[1]))
            return sources[key]
        if key[0] == "const":
            return f"const:{key[1]}"
        name = driver[key]
        signature = value(key)
        if name not in registers and signature in by_value:
            sources[key] = anchor_of(base, by_value[signature])
        elif (name not in registers and MASK ^ signature in by_value
              and not logic.cells[name][1].startswith(("sky130_fd_sc_hd__inv", "sky130_fd_sc_hd__clkinv"))):
            inverters[key] = anchor_of(base, by_value[MASK ^ signature])
            sources[key] = new_net(key)
        else:
            sources[key] = new_net(key)
            add(name)
        return sources[key]

    def add(name):
        if name in added:
            return
        added[name] = None
        unit, master, pins = logic.cells[name]
        added[name] = {pin: resolve(key) for pin, key in pins.items() if pin not in liberty[master][1]
                       and not (liberty[master][0] and pin in ("Q", "Q_N"))}

    for name in registers:
        add(name)
    reconnect = {}
    for cell, pin, old, key in reconnected:
        source = resolve(key)
        if source != anchor_of(base, source_of(base, old)):
            reconnect[(cell, pin)] = (anchor_of(base, source_of(base, old)), source)

    # Base cells that nothing needs after the reconnection
    used = collections.Counter({net: len(loads) for net, loads in base.loads.items()})
    lost = []
    for cell, pin in reconnect:
        net = base.cells[cell][1][pin]
        used[net] -= 1
        lost.append(net)
    kept = {anchor.split(":")[1] for anchor in list(sources.values()) + list(inverters.values())
            if anchor.startswith("pin:")}
    dead = set()
    while lost:
        net = lost.pop()
        if used[net] > 0 or net not in base.driver:
            continue
        name, _ = base.driver[net]
        if name == "port" or name in dead or name in kept or base.is_cut(name):
            continue
        if any(used[output] > 0 for output in base.outputs(name).values()):
            continue
        dead.add(name)
        for input_net in base.inputs(name).values():
            used[input_net] -= 1
            lost.append(input_net)

    write_patch(arguments.out, logic, added, inverters, reconnect, sorted(dead), registers, new_net)

    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name in added:
        by_unit[logic.cells[name][0]][0] += 1
        by_unit[logic.cells[name][0]][1] += name in registers
    for key in inverters:
        by_unit[key[1]][0] += 1
    for name in dead:
        by_unit[name.rsplit("/", 1)[0] if "/" in name else "top"][2] += 1
    for cell, pin in reconnect:
        by_unit[cell.rsplit("/", 1)[0] if "/" in cell else "top"][3] += 1
    print(f"{'unit':22s} {'added':>6s} {'flops':>6s} {'removed':>8s} {'pins':>5s}")
    for unit in sorted(by_unit):
        print(f"{unit:22s} {by_unit[unit][0]:6d} {by_unit[unit][1]:6d} {by_unit[unit][2]:8d} {by_unit[unit][3]:5d}")
    mapped = len(logic.cells)
    print(f"eco_patch: {mapped} cells mapped, {mapped - len(added)} of them found in the base")
    print(f"eco_patch: {len(added) + len(inverters)} cells added ({len(registers)} registers, "
          f"{len(inverters)} inverters), {len(dead)} removed, {len(reconnect)} base pins reconnected")


def write_patch(path, logic, added, inverters, reconnect, dead, registers, new_net):
    with open(path, "w") as patch:
        patch.write("# ECO netlist patch, written by eco/eco_patch.py\n")
        for index, (key, anchor) in enumerate(sorted(inverters.items())):
            patch.write(f"cell {key[1]}/eco_inverter_{index} sky130_fd_sc_hd__inv_1 A={anchor} Y={new_net(key)}\n")
        for index, (name, inputs) in enumerate(added.items()):
            unit, master, pins = logic.cells[name]
            kind = "register" if name in registers else "cell"
            instance = registers[name] if name in registers else f"{unit}/eco_cell_{index}"
            connections = [f"{pin}={source}" for pin, source in sorted(inputs.items())]
            connections += [f"{pin}={new_net(key)}" for pin, key in sorted(pins.items()) if pin not in inputs]
            patch.write(f"{kind} {instance} {master} {' '.join(connections)}\n")
        for (name, pin), (old, source) in sorted(reconnect.items()):
            patch.write(f"connect {name} {pin} {old} {source}\n")
        for name in dead:
            patch.write(f"remove {name}\n")


if __name__ == "__main__":
    main()
