#!/usr/bin/env python3
# Remove one run of consecutive lines from a scratch copy of a source file
# The lines are matched without their indentation, and the run must occur exactly once, so that a
# bad input made this way fails loudly when the source it edits has changed.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Remove one run of consecutive lines from a file")
    parser.add_argument("file")
    parser.add_argument("lines", nargs="+", help="the lines to remove, without indentation")
    options = parser.parse_args()

    with open(options.file) as handle:
        text = handle.read().splitlines(keepends=True)
    stripped = [line.strip() for line in text]
    size = len(options.lines)
    starts = [index for index in range(len(text) - size + 1) if stripped[index:index + size] == options.lines]
    if len(starts) != 1:
        print(f"drop_lines: the run of {size} lines occurs {len(starts)} times in {options.file}, not once")
        return 1
    del text[starts[0]:starts[0] + size]
    with open(options.file, "w") as handle:
        handle.writelines(text)
    print(f"drop_lines: removed lines {starts[0] + 1} to {starts[0] + size} of {options.file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
