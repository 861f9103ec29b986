#!/usr/bin/env python3
# Netlist change for a routed layout

import argparse
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|dllrq|dlhq|dlhrq|dllq|sdfbbp)_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}

# A net of the layout stands in for a net of the new netlist only if it lies no deeper in gates than
# that net, so that the change does not chain the layout's old logic in front of new logic that
# synthesis timed without it.
DEPTH_ALLOWANCE = 0.0

# Random values of every register output, block output and input port, in segments of different densities
# Wide comparisons and counters only change their outputs when many inputs agree, which plain random
# values almost never give.
SEGMENT = 4096
DENSITIES = [(1, 1), (1, 3), (0, 3), (1, 5), (0, 5), (1, 8), (0, 8)]
WIDTH = SEGMENT * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def random_bits(key, count):
    data = b""
    counter = 0
    while len(data) * 8 < count:
        data += hashlib.blake2b(f"{key}/{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(data, "little") & ((1 << count) - 1)


def leaf_value(key):
    """Random vector of a free signal, the same in every netlist."""
    value = 0
    for index, (polarity, terms) in enumerate(DENSITIES):
        segment = (1 << SEGMENT) - 1
        for term in range(terms):
            draw = random_bits(f"{key}#{index}#{term}", SEGMENT)
            segment = segment & draw if polarity else segment & ~draw
        if not polarity:
            segment = ~segment & ((1 << SEGMENT) - 1)
        value |= segment << (index * SEGMENT)
    return value


LEAVES = {}


def leaf_bit(key):
    """Bit of a free signal in the support masks, the same in every netlist."""
    return 1 << LEAVES.setdefault(key, len(LEAVES))


def read_liberty(paths):
    """Pin directions and output functions of every cell, from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"direction": {}, "function": {}})
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell is not None and pin is not None:
                cell["direction"].setdefault(pin, match.group(1))
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None and pin is not None:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                cell["function"].setdefault(pin, text)
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+\]|\d*'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){},;.:\[\]=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    """Net or instance name as the database spells it, with an escaped name's brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    """Instances with their pin connections, and the top's ports, of a flat netlist."""
    stream = tokens(open(path).read())
    ports = {}
    instances = {}
    position = stream.index(";") + 1
    while position < len(stream):
        word = stream[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            names = []
            while stream[position] != ";":
                if stream[position] != ",":
                    names.append(clean(stream[position]))
                position += 1
            position += 1
            if word == "wire":
                continue
            for name in names:
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    for bit in range(width[0], width[1] + step, step):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        master = word
        name = clean(stream[position + 1])
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            pin = stream[position + 1]
            position += 3
            if stream[position] == "{":
                position += 1
                nets = []
                while stream[position] != "}":
                    if stream[position] != ",":
                        nets.append(clean(stream[position]))
                    position += 1
                position += 1
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif stream[position] == ")":
                pins[pin] = None
            else:
                pins[pin] = clean(stream[position])
                position += 1
                # An escaped bus name and its bit: \name [4]
                if re.fullmatch(r"\[\d+\]", stream[position]):
                    pins[pin] += stream[position]
                    position += 1
            position += 1
        position += 2
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    """A flat netlist with drivers, loads and the simulated value of every net."""

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
        self.values = {}
        self.supports = {}
        self.levels = {}

    def direction(self, master, pin):
        directions = self.cells.get(master, {}).get("direction", {})
        if pin in directions:
            return directions[pin]
        return directions.get(re.sub(r"\[\d+\]$", "", pin))

    def kind(self, name):
        master = self.instances[name][0]
        if master in TIE:
            return "tie"
        if SEQUENTIAL.match(master):
            return "register"
        if master not in self.cells:
            return "other"
        if CLOCK_GATE.match(master) or not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad") \
                or not self.cells[master]["function"]:
            return "block"
        return "logic"

    def value(self, net):
        """Simulated vector of a net, from the random vectors of registers, blocks and ports."""
        if net in self.values:
            return self.values[net]
        support = 0
        if re.fullmatch(r"\d*'b[01]", net):
            result = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            result = leaf_value(("port", net))
            support = leaf_bit(("port", net))
        else:
            name, pin = self.driver[net]
            kind = self.kind(name)
            master, pins = self.instances[name]
            if kind == "tie":
                result = MASK if TIE[master] else 0
            elif kind in ("register", "block"):
                result = leaf_value((name, pin))
                support = leaf_bit((name, pin))
            else:
                function = self.cells[master]["function"][pin]
                scope = {}
                for p, n in pins.items():
                    if n is not None and self.direction(master, p) == "input":
                        scope[p] = self.value(n)
                        support |= self.supports[n]
                result = eval(function, {"__builtins__": {}}, scope) & MASK
        self.values[net] = result
        self.supports[net] = support
        return result

    def level(self, net):
        """Logic depth of a net from the registers, blocks and ports, with a buffer as half a gate."""
        if net in self.levels:
            return self.levels[net]
        depth = 0.0
        source = self.driver.get(net)
        if source is not None and self.kind(source[0]) == "logic":
            master, pins = self.instances[source[0]]
            inputs = [self.level(n) for p, n in pins.items()
                      if n is not None and self.direction(master, p) == "input"]
            depth = max(inputs, default=0.0) + (0.5 if BUFFER.match(master) else 1.0)
        self.levels[net] = depth
        return depth

    def key(self, net):
        """Value and support of a net, which two nets must share to stand for each other."""
        value = self.value(net)
        return value, self.supports[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="change commands to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--fresh-register-nets", action="store_true",
                        help="name a new register's output afresh where the layout has a net of its name")
    parser.add_argument("--copy", nargs="*", default=[], metavar="REGISTER",
                        help="registers whose input cones are copied whole from the new netlist, as patterns")
    parser.add_argument("--depth-allowance", type=float, default=DEPTH_ALLOWANCE,
                        help="gates by which a reused layout net may lie deeper than the net it stands for")
    parser.add_argument("--skip", nargs="*", default=[], metavar="INSTANCE/PIN",
                        help="inputs that layout steps rewired, such as the scan outputs, as patterns")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    skipped = [re.compile(pattern.replace(".", r"\.").replace("*", ".*")) for pattern in options.skip]
    print("eco: reading the netlists")
    new = Netlist(options.new, cells)
    layout = Netlist(options.layout, cells)

    # Simulate both netlists, and index the layout's nets by value
    print(f"eco: simulating both netlists on {WIDTH} random vectors")
    clock_nets = {net for net, loads in layout.loads.items() if any(pin in CLOCK_PINS for _, pin in loads)}
    clock_nets |= {net for net, (name, _) in layout.driver.items() if CLOCK_GATE.match(layout.instances[name][0])}
    by_value = {}
    for net in sorted(layout.driver):
        name, _ = layout.driver[net]
        if net in clock_nets or layout.kind(name) in ("tie", "other"):
            continue
        key = layout.key(net)
        if key[1] == 0:
            continue
        rank = layout.level(net)
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net, rank)

    # Compare every input of a register, block or pad with the layout
    print("eco: comparing register, block and pad inputs")
    changed = []
    added_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind not in ("register", "block"):
            continue
        if name not in layout.instances:
            if kind != "register":
                sys.exit(f"eco: new block {name} ({master}) can't be added by this change")
            added_registers.append(name)
            continue
        layout_pins = layout.instances[name][1]
        for pin, net in sorted(pins.items()):
            if net is None or pin in CLOCK_PINS or new.direction(master, pin) != "input":
                continue
            if layout_pins.get(pin) is None:
                sys.exit(f"eco: {name}/{pin} is open in the layout")
            if any(pattern.fullmatch(f"{name}/{pin}") for pattern in skipped):
                continue
            if new.key(net) != layout.key(layout_pins[pin]):
                changed.append((name, pin, net))
    removed_registers = sorted(name for name in layout.instances
                               if layout.kind(name) == "register" and name not in new.instances)

    lines = []
    created = []
    built = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{options.prefix}_{kind}_{counter[0]}"

    def add_cell(master, inputs, output_pin):
        cell = fresh("cell")
        net = fresh("net")
        created.append((cell, master))
        lines.append(f"eco_cell {cell} {master}")
        lines.append(f"eco_net {net}")
        lines.append(f"eco_connect {cell} {output_pin} {net}")
        for pin, source in inputs:
            lines.append(f"eco_connect {cell} {pin} {{{source}}}")
        return net

    def build(net):
        """Layout net that carries a net of the new netlist, made where the layout has no such value."""
        if net in built:
            return built[net]
        value, support = new.key(net)
        inverse = (~value & MASK, support)
        source = new.driver.get(net)
        if source is not None and source[0] in added_registers:
            result = register_nets[net]
        elif support == 0:
            result = add_cell("sg13g2_tiehi" if value else "sg13g2_tielo", [], "L_HI" if value else "L_LO")
        elif (value, support) in by_value and by_value[(value, support)][2] <= new.level(net) + options.depth_allowance:
            result = by_value[(value, support)][1]
        elif inverse in by_value and by_value[inverse][2] + 1 <= new.level(net) + options.depth_allowance:
            result = add_cell("sg13g2_inv_1", [("A", by_value[inverse][1])], "Y")
        elif source is None or new.kind(source[0]) != "logic":
            sys.exit(f"eco: the layout has no net with the value of {net}")
        else:
            name, pin = source
            master, pins = new.instances[name]
            inputs = [(p, build(n)) for p, n in sorted(pins.items())
                      if n is not None and new.direction(master, p) == "input"]
            result = add_cell(master, inputs, pin)
            by_value[(value, support)] = (new.level(net), result, new.level(net))
        built[net] = result
        return result

    copied = {}

    def copy(net):
        """Layout net that carries a net of the new netlist, with its whole cone down to registers,
        blocks and ports copied from the new netlist."""
        if net in copied:
            return copied[net]
        value, support = new.key(net)
        source = new.driver.get(net)
        if source is None:
            result = net
        elif source[0] in added_registers:
            result = register_nets[net]
        elif new.kind(source[0]) in ("register", "block"):
            result = layout.instances[source[0]][1][source[1]]
        elif support == 0:
            result = add_cell("sg13g2_tiehi" if value else "sg13g2_tielo", [], "L_HI" if value else "L_LO")
        else:
            name, pin = source
            master, pins = new.instances[name]
            inputs = [(p, copy(n)) for p, n in sorted(pins.items())
                      if n is not None and new.direction(master, p) == "input"]
            result = add_cell(master, inputs, pin)
        copied[net] = result
        return result

    # Take the inputs whose cones are copied whole, changed or not
    copies = [re.compile(pattern.replace(".", r"\.").replace("[", r"\[").replace("]", r"\]").replace("*", ".*"))
              for pattern in options.copy]
    copied_inputs = set()
    for name, (master, pins) in sorted(new.instances.items()):
        if name not in layout.instances or new.kind(name) != "register":
            continue
        if not any(pattern.fullmatch(name.replace("\\", "")) for pattern in copies):
            continue
        for pin, net in sorted(pins.items()):
            if net is None or pin in CLOCK_PINS or new.direction(master, pin) != "input":
                continue
            copied_inputs.add((name, pin))
            if not any(entry[:2] == (name, pin) for entry in changed):
                changed.append((name, pin, net))
    if options.copy and not copied_inputs:
        sys.exit("eco: no register matches the cones to copy")

    # Make the new registers, clocked from the leaf net of a register on the same clock
    # With --fresh-register-nets an output takes a fresh name where the layout already has a net of the new
    # netlist's name, which synthesis numbers afresh in each run, so that the register does not drive that
    # net as well. Without it the layout's net is taken, and its old driver goes if nothing else loads it.
    layout_nets = set(layout.driver) | set(layout.loads) | set(layout.ports) if options.fresh_register_nets else set()
    register_nets = {}
    for name in added_registers:
        master, pins = new.instances[name]
        clock_value = new.value(pins["CLK"])
        prefix = name.rsplit(".", 1)[0]
        siblings = [other for other, (m, p) in layout.instances.items()
                    if layout.kind(other) == "register" and p.get("CLK") is not None
                    and layout.value(p["CLK"]) == clock_value]
        if not siblings:
            sys.exit(f"eco: no register of the layout shares the clock of {name}")
        siblings.sort(key=lambda other: (-len(common_prefix(other, prefix)), other))
        lines.append(f"eco_cell {{{name}}} {master}")
        created.append((name, master))
        for pin, net in sorted(pins.items()):
            if net is not None and new.direction(master, pin) == "output":
                register_nets[net] = fresh("net") if net in layout_nets else net
                lines.append(f"eco_net {{{register_nets[net]}}}")
                lines.append(f"eco_connect {{{name}}} {pin} {{{register_nets[net]}}}")
                built[net] = register_nets[net]
        lines.append(f"eco_connect {{{name}}} CLK {{{layout.instances[siblings[0]][1]['CLK']}}}")
        for pin, net in sorted(pins.items()):
            if net is not None and pin != "CLK" and new.direction(master, pin) == "input":
                changed.append((name, pin, net))

    # Rewire every changed input to the new logic
    for name, pin, net in changed:
        target = copy(net) if (name, pin) in copied_inputs else build(net)
        lines.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
    for name in removed_registers:
        lines.append(f"eco_remove {{{name}}}")

    with open(options.tcl, "w") as handle:
        handle.write("# Generated by eco/netlist_change.py from the changed RTL's netlist and the layout's\n")
        handle.write("\n".join(lines) + "\n")

    by_master = defaultdict(int)
    for _, master in created:
        by_master[master] += 1
    with open(options.report, "w") as handle:
        handle.write(f"changed_inputs {len(changed)}\n")
        handle.write(f"added_registers {len(added_registers)}\n")
        handle.write(f"removed_registers {len(removed_registers)}\n")
        handle.write(f"added_cells {len(created)}\n")
        for master in sorted(by_master):
            handle.write(f"added {master} {by_master[master]}\n")
        for name, pin, net in changed:
            handle.write(f"input {name}/{pin}\n")
        for name in added_registers:
            handle.write(f"new_register {name}\n")
        for name in removed_registers:
            handle.write(f"removed_register {name}\n")
    print(f"eco: {len(changed)} changed inputs, {len(added_registers)} new and {len(removed_registers)} removed "
          f"registers, {len(created)} cells to add")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
