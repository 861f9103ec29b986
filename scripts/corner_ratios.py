#!/usr/bin/env python3
# Library ratios between power corners

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

UNITS = {"fw": 1e-15, "pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}


class CheckError(Exception):
    pass


def say(text):
    print(f"corners: {text}", flush=True)


def cell_blocks(text):
    """Each cell's body, found by brace depth."""
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            brace = text.find("{", position), text.find("}", position)
            if brace[1] < 0:
                raise CheckError(f"cell {match.group(1)} is not closed")
            if 0 <= brace[0] < brace[1]:
                depth, position = depth + 1, brace[0] + 1
            else:
                depth, position = depth - 1, brace[1] + 1
        cells[match.group(1)] = text[match.end():position]
    return cells


def power_tables(body, kind):
    """Every number of the rise_power and fall_power tables inside a cell's internal_power groups."""
    values = []
    for group in re.finditer(rf"\b{kind}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S):
        for table in re.findall(r"values\s*\((.*?)\)\s*;", group.group(1), re.S):
            values += [float(number) for number in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", table)]
    return values


def read_library(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1\s*(\w+)\"?\s*;", text)
    if not unit or unit.group(1).lower() not in UNITS:
        raise CheckError(f"{path}: no leakage_power_unit that this script reads")
    scale = UNITS[unit.group(1).lower()]
    library = {}
    for name, body in cell_blocks(text).items():
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)\s*;", body)
        states = [float(value) for value in re.findall(
            r"\bleakage_power\s*\(\s*\)\s*\{[^}]*?\bvalue\s*:\s*([-+\d.eE]+)", body, re.S)]
        if leakage:
            leak_w = float(leakage.group(1)) * scale
        elif states:
            leak_w = sum(states) / len(states) * scale
        else:
            leak_w = None
        energy = power_tables(body, "rise_power") + power_tables(body, "fall_power") + power_tables(body, "power")
        library[name] = (leak_w, sum(energy) / len(energy) if energy else None)
    if not library:
        raise CheckError(f"{path}: no cell")
    return library


def read_instances(path):
    """Each cell's count and typical internal, switching and leakage power from the sign-off's table."""
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            entry = totals[row["cell"]]
            entry[0] += 1
            entry[1] += float(row["internal_w"])
            entry[2] += float(row["switching_w"])
            entry[3] += float(row["leakage_w"])
    if not totals:
        raise CheckError(f"{path} lists no instance")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Internal energy and leakage of the design's cells at each corner")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--base", nargs="+", required=True, help="typical Liberty files")
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar="NAME LIB",
                        help="a corner's name, then its Liberty files")
    parser.add_argument("--subset", action="store_true", help="judge only the cells of the given libraries")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    parser.add_argument("--label", default="All", help="the cells' name in the table")
    parser.add_argument("--append", action="store_true", help="add rows to the table already written")
    parser.add_argument("--title", default="Library ratios to the typical corner")
    options = parser.parse_args()

    try:
        instances = read_instances(options.instances)
        say(f"{sum(entry[0] for entry in instances.values())} instances of {len(instances)} cells")
        base = {}
        for path in options.base:
            base.update(read_library(path))
        corners = []
        for name, *paths in options.corner:
            if not paths:
                raise CheckError(f"corner {name} has no Liberty file")
            library = {}
            for path in paths:
                library.update(read_library(path))
            corners.append((name, library))
        # Bond pads and pad fillers have no timing view and draw no power
        unpowered = sorted(cell for cell in instances if cell not in base and not any(instances[cell][1:]))
        for cell in unpowered:
            del instances[cell]
        if unpowered:
            say(f"left out, with no Liberty cell and no power in the table: {', '.join(unpowered)}")
        missing = sorted(cell for cell in instances if cell not in base)
        if missing and options.subset:
            for cell in missing:
                del instances[cell]
            say(f"{len(missing)} cells outside the given libraries are left out, as asked")
        elif missing:
            raise CheckError(f"the typical libraries lack {', '.join(missing[:5])}")
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    rows = []
    for name, library in corners:
        internal_typ = internal_new = leak_typ = leak_new = 0.0
        lacking = []
        for cell, (count, internal_w, _, _) in instances.items():
            if cell not in library:
                lacking.append(cell)
                continue
            typ_leak, typ_energy = base[cell]
            new_leak, new_energy = library[cell]
            if typ_energy and new_energy and internal_w > 0:
                internal_typ += internal_w
                internal_new += internal_w * new_energy / typ_energy
            if typ_leak is not None and new_leak is not None:
                leak_typ += count * typ_leak
                leak_new += count * new_leak
        if lacking:
            say(f"FAIL: corner {name} lacks {', '.join(sorted(lacking)[:5])}")
            return 1
        internal_ratio = internal_new / internal_typ if internal_typ else float("nan")
        rows.append((name, internal_ratio, leak_typ * 1e3, leak_new * 1e3))
        say(f"{name}: internal energy {internal_ratio:.3f} of the typical, weighted by each cell's typical internal power; "
            f"leakage {leak_new * 1e3:.4f} mW against {leak_typ * 1e3:.4f} mW")

    if options.rst:
        path = Path(options.rst)
        if options.append:
            if not path.is_file():
                raise SystemExit(f"corners: FAIL: {path} is missing, so nothing can be appended")
            lines = path.read_text().rstrip("\n").split("\n")
        else:
            lines = [".. Generated by scripts/corner_ratios.py from the kit's Liberty files and the sign-off's",
                     f".. power table {options.instances}. Run make corner-ratios again instead of editing it.", "",
                     f".. list-table:: {options.title}", "   :header-rows: 1", "",
                     "   * - Cells", "     - Corner", "     - Internal energy, weighted",
                     "     - Leakage (mW)", "     - Leakage ratio"]
        for name, internal_ratio, leak_typ, leak_new in rows:
            lines += [f"   * - {options.label}", f"     - {name}", f"     - {internal_ratio:.3f}",
                      f"     - {leak_new:.4f}", f"     - {leak_new / leak_typ:.1f}" if leak_typ else "     - n/a"]
        path.write_text("\n".join(lines) + "\n")
        say(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
