#!/usr/bin/env python3
# Output pad arrival table

import argparse
import re
import sys
from pathlib import Path

import numpy as np

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
# Group, mode, launching clock, capturing clock, ports
GROUPS = (
    ("decision", "func", "clk", "dec_clk", [f"dec_data[{bit}]" for bit in range(8)] + ["dec_valid"]),
    ("gain", "func", "clk", "dec_clk", [f"vga_gain[{bit}]" for bit in range(8)]),
    ("status", "func", "clk", "dec_clk", ["status"]),
    ("clock", "func", "clk", None, ["dec_clk"]),
    ("scan", "shift", "clk", "clk", [f"scan_out[{bit}]" for bit in range(4)]),
    ("spi", "func", "spi_sclk", "spi_sclk", ["spi_miso"]),
)
FORWARDED = ("decision", "gain", "status")
FORWARDED_CLOCK = "dec_clk"
# Two paths through the same pins agree to the report's last digit
AGREE_NS = 0.00015

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)*)(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PAD_PIN = re.compile(r"^(\S+)/(pad|c2p) \((sg13g2_IOPadOut\w+)\)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"pad-arrivals: {text}", flush=True)


# Path reports

def rows(lines, where):
    parsed = []
    for number, line in lines:
        if not line.strip() or line.startswith("---") or line.lstrip().startswith("Fanout"):
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"{where}:{number}: unread line: {line.strip()}")
        parsed.append({"time": float(match.group(2)), "edge": match.group(3), "text": match.group(4)})
    return parsed


def split_paths(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = list(enumerate(path.read_text(errors="replace").splitlines(), 1))
    starts = [index for index, (_, line) in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise CheckError(f"{path} holds no path")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        paths.append(read_path(lines[first:last], path))
    return paths


def read_path(lines, path):
    head = {}
    body = None
    for index, (number, line) in enumerate(lines):
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(\S+)(.*)$", line)
        if match:
            head[match.group(1)] = (match.group(2), match.group(3).strip(), number)
        if line.startswith("---"):
            body = lines[index + 1:]
            break
    where = f"{path}:{lines[0][0]}"
    for key in ("Endpoint", "Path Type"):
        if key not in head:
            raise CheckError(f"{where}: path without {key}")
    if body is None:
        raise CheckError(f"{where}: path without a table")
    parsed = rows(body, path)
    texts = [row["text"] for row in parsed]
    for label in ("data arrival time", "data required time"):
        if label not in texts:
            raise CheckError(f"{where}: path without its {label}")
    arrival_end = texts.index("data arrival time")
    required_end = texts.index("data required time")
    slack = [row for row in parsed if row["text"].startswith("slack")]
    if len(slack) != 1:
        raise CheckError(f"{where}: path without one slack line")
    captured = re.search(r"clocked by (\S+)\)", head["Endpoint"][1])
    return {"end": head["Endpoint"][0], "type": head["Path Type"][0], "where": where,
            "port": head["Endpoint"][1].startswith("(output port"),
            "capture": captured.group(1) if captured else None,
            "arrival": parsed[:arrival_end], "arrival_time": parsed[arrival_end]["time"],
            "required": parsed[arrival_end + 1:required_end], "required_time": parsed[required_end]["time"],
            "slack": slack[0]["time"]}


def launch(segment, clock_port, where):
    """Time of the clock's edge at its port, and the edge's name."""
    edge = None
    for row in segment:
        match = re.match(r"^clock (\S+) \((rise|fall) edge\)$", row["text"])
        if match:
            edge = match.group(2)
        if row["text"] == f"{clock_port} (in)":
            if edge is None:
                raise CheckError(f"{where}: {clock_port} (in) comes before its clock edge")
            return row["time"], edge
    raise CheckError(f"{where}: no {clock_port} (in) line in the clock path")


def pad_stage(segment, port, where):
    """c2p time, pad output time, port time, the pad cell and how c2p was found."""
    for index, row in enumerate(segment):
        match = PAD_PIN.match(row["text"])
        if not match or match.group(2) != "pad":
            continue
        instance, cell = match.group(1), match.group(3)
        before = segment[index - 1] if index else None
        if before and before["text"] == f"{instance}/c2p ({cell})":
            c2p, found = before["time"], "pin"
        elif before and not before["text"].startswith("clock"):
            c2p, found = before["time"], "driver"
        else:
            raise CheckError(f"{where}: nothing drives {instance}/c2p in the path")
        after = segment[index + 1] if index + 1 < len(segment) else None
        if not after or after["text"] != f"{port} (out)":
            raise CheckError(f"{where}: {instance}/pad is not followed by {port} (out)")
        return {"c2p": c2p, "pad": row["time"], "port": after["time"], "cell": cell, "instance": instance,
                "found": found, "edge": row["edge"]}
    raise CheckError(f"{where}: no output pad cell on the path to {port}")


# Timing folders

def read_folders(folders, modes, corners):
    """Output port paths by mode, corner, side, port and capturing clock, with the folders that hold them."""
    found = {}
    compared = set()
    for label, folder in folders:
        for mode in modes:
            for corner in corners:
                for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
                    report = folder / mode / corner / name
                    paths = split_paths(report)
                    say(f"{label}: {mode}/{corner}/{name}: {len(paths)} paths")
                    for path in paths:
                        if path["type"] != side:
                            raise CheckError(f"{path['where']}: a {path['type']} path in {name}")
                        if not path["port"]:
                            continue
                        key = (mode, corner, side, path["end"], path["capture"])
                        path["labels"] = [label]
                        path["pins"] = shows_c2p(path)
                        if key in found:
                            agree(found[key], path)
                            compared.add(key)
                            path["labels"] = found[key]["labels"] + [label]
                            if found[key]["pins"] or not path["pins"]:
                                found[key]["labels"] = path["labels"]
                                continue
                        found[key] = path
    if len(folders) > 1:
        say(f"{len(compared)} port paths found in more than one folder agree")
    return found


def shows_c2p(path):
    return any(PAD_PIN.match(row["text"]) and "/c2p " in row["text"] for row in path["arrival"] + path["required"])


def agree(first, second):
    for field in ("arrival_time", "required_time", "slack"):
        if abs(first[field] - second[field]) > AGREE_NS:
            raise CheckError(f"{second['where']} gives {second['end']} {field.replace('_', ' ')} "
                             f"{second[field]:.4f} ns, {first['where']} {first[field]:.4f} ns")


# Table

def data_row(paths, group, mode, corner, clock_port, capture, port):
    entry = {"port": port, "group": group, "mode": mode, "corner": corner}
    for side in ("max", "min"):
        path = paths[(mode, corner, side, port, capture)]
        zero, edge = launch(path["arrival"], clock_port, path["where"])
        stage = pad_stage(path["arrival"], port, path["where"])
        entry[side] = {"c2p": stage["c2p"] - zero, "pad": stage["pad"] - stage["c2p"], "port": stage["port"] - zero,
                       "slack": path["slack"], "found": stage["found"], "labels": path["labels"], "edge": stage["edge"]}
        entry.update(clock=clock_port, edge=edge, cell=stage["cell"])
    return entry


def clock_row(paths, mode, corner, ports):
    """The forwarded clock's edge from the capture side of every forwarded path, late from hold, early from setup."""
    entry = {"port": FORWARDED_CLOCK, "group": "clock", "mode": mode, "corner": corner, "clock": "clk"}
    for side, report in (("max", "min"), ("min", "max")):
        seen = []
        for port in ports:
            path = paths[(mode, corner, report, port, FORWARDED_CLOCK)]
            zero, edge = launch(path["required"], "clk", path["where"])
            stage = pad_stage(path["required"], FORWARDED_CLOCK, path["where"])
            seen.append((stage["c2p"] - zero, stage["pad"] - stage["c2p"], stage["port"] - zero, stage, edge, path))
        # Paths without the c2p pin put its net delay into the pad, so only the port time compares across both kinds
        for kind in ("pin", "driver", None):
            chosen = [item for item in seen if kind is None or item[3]["found"] == kind]
            if len(chosen) < 2:
                continue
            values = np.array([item[:3] if kind else item[2:3] for item in chosen])
            if np.ptp(values, axis=0).max() > AGREE_NS:
                raise CheckError(f"{mode}/{corner}: the {FORWARDED_CLOCK} clock path differs between forwarded paths "
                                 f"({', '.join(item[5]['where'] for item in chosen)})")
        c2p, pad, port, stage, edge, path = max(seen, key=lambda item: item[3]["found"] == "pin")
        entry[side] = {"c2p": c2p, "pad": pad, "port": port, "slack": None, "found": stage["found"],
                       "labels": path["labels"], "edge": stage["edge"]}
        entry.update(edge=edge, cell=stage["cell"])
    return entry


def missing(paths, groups, corners):
    absent = []
    for _, mode, _, capture, ports in groups:
        for corner in corners:
            for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
                for port in ports:
                    if capture and (mode, corner, side, port, capture) not in paths:
                        absent.append(f"{mode}/{corner}/{name}: no path to {port} captured by {capture}")
    return absent


def write_table(entries, path, command):
    columns = ["port", "group", "mode", "corner", "launch_clock", "launch_edge", "pad_cell", "edge_max", "edge_min",
               "c2p_max_ns", "c2p_min_ns", "pad_max_ns", "pad_min_ns", "port_max_ns", "port_min_ns",
               "setup_slack_ns", "hold_slack_ns", "c2p_from", "reports"]
    words = sys.argv[1:]
    if "--command" in words:
        at = words.index("--command")
        words = words[:at] + words[at + 2:]
    run = " ".join(["python3", "scripts/pad_arrivals.py"] + words)
    lines = [f"# generated by scripts/pad_arrivals.py{f' through {command}' if command else ''}, do not edit: {run}",
             "# times in ns from the launching clock edge at the clock's port; edge_max and edge_min give the pad's"
             " output edge on each path (rise or fall); c2p_from tells whether the report shows the c2p pin or only"
             " its driver, whose net delay then counts in the pad column; reports names the folders that hold the"
             " path, which agree where there are several",
             "\t".join(columns)]
    for entry in entries:
        high, low = entry["max"], entry["min"]
        slack = ["-" if value is None else f"{value:+.4f}" for value in (high["slack"], low["slack"])]
        edges = [{"^": "rise", "v": "fall"}.get(side["edge"], "?") for side in (high, low)]
        lines.append("\t".join([entry["port"], entry["group"], entry["mode"], entry["corner"], entry["clock"], entry["edge"],
                                entry["cell"], *edges, f"{high['c2p']:.4f}", f"{low['c2p']:.4f}", f"{high['pad']:.4f}",
                                f"{low['pad']:.4f}", f"{high['port']:.4f}", f"{low['port']:.4f}", *slack,
                                ",".join(sorted({high["found"], low["found"]})),
                                "+".join(sorted(set(high["labels"] + low["labels"])))]))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def summary(entries, corners):
    for corner in corners:
        for group in dict.fromkeys(entry["group"] for entry in entries):
            chosen = [entry for entry in entries if entry["corner"] == corner and entry["group"] == group]
            high = np.array([entry["max"]["c2p"] for entry in chosen])
            low = np.array([entry["min"]["c2p"] for entry in chosen])
            text = (f"{corner} {group:8}: c2p max {high.min():.3f} to {high.max():.3f} ns, "
                    f"min {low.min():.3f} to {low.max():.3f} ns")
            if group in FORWARDED:
                text += (f", setup slack {min(entry['max']['slack'] for entry in chosen):+.3f} ns, "
                         f"hold slack {min(entry['min']['slack'] for entry in chosen):+.3f} ns")
            say(text)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the output pads' c2p and port arrivals from timing reports")
    parser.add_argument("--timing", action="append", required=True, metavar="[LABEL=]DIR",
                        help="timing folder with MODE/CORNER/setup.rpt and hold.rpt; several are merged and must agree")
    parser.add_argument("--out", required=True, help="TSV to write")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--ports", help="comma-separated subset of the output ports")
    parser.add_argument("--command", help="make command to name in the table's header")
    options = parser.parse_args()

    corners = [corner for corner in options.corners.split(",") if corner]
    folders = []
    for item in options.timing:
        label, _, folder = item.rpartition("=")
        folders.append((label or Path(folder).name, Path(folder)))
    groups = GROUPS
    if options.ports:
        chosen = options.ports.split(",")
        known = {port for *_, ports in GROUPS for port in ports}
        unknown = [port for port in chosen if port not in known]
        if unknown:
            parser.error(f"not output ports: {', '.join(unknown)}")
        groups = [(*head, [port for port in ports if port in chosen]) for *head, ports in GROUPS]
        groups = [item for item in groups if item[-1]]
        forwarded = [port for group, *_, ports in groups if group in FORWARDED for port in ports]
        if FORWARDED_CLOCK in chosen and not forwarded:
            parser.error(f"{FORWARDED_CLOCK} is read from the forwarded ports' paths, so name one of them too")

    try:
        paths = read_folders(folders, sorted({item[1] for item in groups}), corners)
        absent = missing(paths, groups, corners)
        if absent:
            for text in absent:
                say(f"FAIL: {text}")
            raise CheckError(f"{len(absent)} port paths missing from the reports")
        forwarded = [port for group, *_, ports in groups if group in FORWARDED for port in ports]
        entries = []
        for corner in corners:
            for group, mode, clock, capture, ports in groups:
                for port in ports:
                    if capture:
                        entries.append(data_row(paths, group, mode, corner, clock, capture, port))
                    else:
                        entries.append(clock_row(paths, mode, corner, forwarded))
        write_table(entries, Path(options.out), options.command)
        summary(entries, corners)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"PASS: {len(entries)} rows in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
