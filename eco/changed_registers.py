#!/usr/bin/env python3
"""Registers whose fan-in logic a functional change alters"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


# Read pin directions, clock pins and output functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"inputs": set(), "outputs": set(), "clocks": set(), "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', text):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        direction = match.group(1)
                        cell["inputs" if direction == "input" else "outputs"].add(pin)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        cell["clocks"].add(pin)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["functions"][pin] = match.group(1).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Split a connection into its bits, most significant first
def connection_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


# Read a flat netlist into its instances
def read_netlist(path):
    text = Path(path).read_text()
    instances = []
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            pins[pin] = [bit.lstrip("\\").strip() for bit in connection_bits(connection)]
        instances.append((kind, name.lstrip("\\"), pins))
    return instances


# Evaluate every register input on random values of the cone's leaves
# A leaf (register output, port, macro or pad pin) takes the same values in both netlists, chosen from its
# name, so two registers whose inputs compute the same function of the same leaves get the same signature.
class Cones:
    def __init__(self, instances, cells, width):
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.driver = {}
        self.registers = {}
        for kind, name, pins in instances:
            cell = cells.get(kind)
            if cell is None:
                sys.exit(f"changed registers: no Liberty cell {kind} for {name}")
            for pin, bits in pins.items():
                if pin not in cell["outputs"]:
                    continue
                for index, bit in enumerate(bits):
                    self.driver.setdefault(bit, (kind, name, pin, len(bits) - 1 - index, pins))
            if cell["sequential"]:
                self.registers[name] = (kind, pins)
        self.functions = {}
        self.values = {}

    def random(self, text):
        seed = hashlib.sha256(text.encode()).digest()
        while len(seed) * 8 < self.width:
            seed += hashlib.sha256(seed).digest()
        return int.from_bytes(seed, "big") & self.mask

    def leaf(self, bit, source):
        if bit in ("1'b0", "1'h0"):
            return 0
        if bit in ("1'b1", "1'h1"):
            return self.mask
        if source is None:
            return self.random(f"input {bit}")
        kind, name, pin, index, _ = source
        cell = self.cells.get(kind)
        if cell and cell["sequential"]:
            return self.random(f"register {register_name(name)} {pin}")
        return self.random(f"{kind} {name} {pin} {index}")

    def function(self, kind, pin):
        key = (kind, pin)
        if key not in self.functions:
            text = self.cells[kind]["functions"].get(pin)
            if text is None or re.search(r"[^\w\s!*+^()]", text):
                self.functions[key] = None
            elif text.strip() in ("0", "1"):
                constant = self.mask if text.strip() == "1" else 0
                self.functions[key] = ([], lambda: constant)
            else:
                python = text.replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
                self.functions[key] = (names, eval(f"lambda {', '.join(names)}: {python}"))
        return self.functions[key]

    def net(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            kind = source[0] if source else None
            cell = self.cells.get(kind) if kind else None
            if cell is None or cell["sequential"] or self.function(kind, source[2]) is None:
                self.values[current] = self.leaf(current, source)
                stack.pop()
                continue
            pins = source[4]
            names, evaluate = self.function(kind, source[2])
            waiting = [pins[name][0] for name in names if pins[name][0] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = evaluate(*[self.values[pins[name][0]] for name in names]) & self.mask
            stack.pop()
        return self.values[bit]

    def register(self, name):
        kind, pins = self.registers[name]
        cell = self.cells[kind]
        parts = []
        for pin in sorted(p for p in pins if p in cell["inputs"] and p not in cell["clocks"]):
            parts.append(pin + "=" + ",".join(format(self.net(bit), "x") for bit in pins[pin]))
        return " ".join(parts)


def register_name(instance):
    return instance.split("$")[0]


# Map every instance path of the RTL to its module
def read_hierarchy(rtl_folder, top):
    modules = {}
    for path in sorted(Path(rtl_folder).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = (path.name, match.group(2))
    children = {}
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")
    for name, (_, body) in modules.items():
        children[name] = {inst: kind for kind, inst in pattern.findall(body) if kind in modules}
    return modules, children


def owner(register, top, children):
    module = top
    for part in register.split("."):
        part = part.split("[")[0]
        if part in children.get(module, {}):
            module = children[module][part]
    return module


# Name the modules of the files that the patches change
def patched_modules(patches, modules):
    files = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            match = re.match(r"\+\+\+ b/rtl/(\S+\.sv)", line)
            if match:
                files.add(match.group(1))
    return {name for name, (file, _) in modules.items() if file in files}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the release")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--rtl", required=True, help="patched RTL folder")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="holmium_rdc")
    parser.add_argument("--vectors", type=int, default=16384, help="random leaf values for each comparison")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("changed registers: reading Liberty and both netlists")
    cells = read_liberty(args.liberty)
    before = Cones(read_netlist(args.before), cells, args.vectors)
    after = Cones(read_netlist(args.after), cells, args.vectors)
    if not before.registers or not after.registers:
        sys.exit("changed registers: a netlist holds no register")

    modules, children = read_hierarchy(args.rtl, args.top)
    touched = patched_modules(args.patches, modules)
    if not touched:
        sys.exit("changed registers: the patches change no RTL module")
    print(f"changed registers: the patches change {', '.join(sorted(touched))}")

    # Pair registers by name, without the cell's suffix
    old = {register_name(name): name for name in before.registers}
    new = {register_name(name): name for name in after.registers}
    added = sorted(new[name] for name in new.keys() - old.keys())
    removed = sorted(old[name] for name in old.keys() - new.keys())

    # Compare the cones of registers in both, and keep those of changed modules
    changed = []
    elsewhere = []
    for name in sorted(old.keys() & new.keys()):
        if before.register(old[name]) == after.register(new[name]):
            continue
        if owner(name, args.top, children) in touched:
            changed.append(new[name])
        else:
            elsewhere.append(new[name])
    for name in added + removed:
        if owner(register_name(name), args.top, children) not in touched:
            sys.exit(f"changed registers: {name} lies outside the changed modules")

    with open(args.out, "w") as handle:
        for kind, names in (("new", added), ("removed", removed), ("changed", changed)):
            for name in names:
                handle.write(f"{kind} {name}\n")
    print(f"changed registers: {len(added)} new, {len(removed)} removed, {len(changed)} changed "
          f"on {args.vectors} random values, written to {args.out}")

    # Fail where a register of an unchanged module computes something else
    if elsewhere:
        for name in elsewhere:
            print(f"    {name}")
        sys.exit(f"changed registers: {len(elsewhere)} registers outside the changed modules differ")


if __name__ == "__main__":
    main()
