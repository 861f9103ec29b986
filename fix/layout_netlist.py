#!/usr/bin/env python3
# Layout netlist for release 1.5's netlist change

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"\n\s*(sg13g2_\w+)\s+(spare_\d+_dfrbpq_\d+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def rename_commands(names_path, commands_in, commands_out):
    """Give the spare flip-flops their layout names again in the change's commands."""
    text = open(commands_in).read()
    for line in open(names_path):
        register, name = line.split()
        text = text.replace("{" + register + "}", "{" + name + "}")
    open(commands_out, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", required=True, help="names given to spare flip-flops, new then layout")
    parser.add_argument("--layout", help="netlist written from the routed layout")
    parser.add_argument("--new", help="netlist of the changed RTL")
    parser.add_argument("--out", help="layout netlist to compare")
    parser.add_argument("--commands", nargs=2, metavar=("IN", "OUT"), help="change commands to give the layout names")
    options = parser.parse_args()
    if options.commands:
        rename_commands(options.names, *options.commands)
        return
    if not (options.layout and options.new and options.out):
        sys.exit("layout netlist: --layout, --new and --out are needed")

    # Find the register of the new netlist that drives each named net
    new_text = open(options.new).read()
    drivers = {}
    for match in re.finditer(r"\n\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", new_text, re.S):
        pins = dict((pin, net_name(net)) for pin, net in PIN.findall(match.group(2)))
        if "Q" in pins:
            drivers[pins["Q"]] = match.group(1).lstrip("\\")

    # Give each used spare flip-flop its register's name, and leave the unused ones out
    # An unused spare has no output, so the comparison would take it for a removed register.
    layout_text = open(options.layout).read()
    names = []
    dropped = 0

    def replace(match):
        nonlocal dropped
        master, name, body = match.groups()
        pins = dict((pin, net_name(net)) for pin, net in PIN.findall(body))
        if "Q" not in pins:
            dropped += 1
            return ""
        register = drivers.get(pins["Q"])
        if register is None:
            sys.exit(f"layout netlist: spare {name} drives {pins['Q']}, which no register of the new netlist drives")
        names.append((register, name))
        return f"\n {master} \\{register} ({body});"

    text = SPARE_FLOP.sub(replace, layout_text)
    open(options.out, "w").write(text)
    with open(options.names, "w") as handle:
        for register, name in names:
            handle.write(f"{register} {name}\n")
    print(f"layout netlist: {len(names)} spare flip-flops named as registers, {dropped} unused ones left out")


if __name__ == "__main__":
    main()
