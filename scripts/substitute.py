#!/usr/bin/env python3
# Replace one piece of text in a scratch copy of a source file
# The text must occur exactly once, or first after an anchor that occurs exactly once, so that a
# mutant made this way fails loudly when the source it edits has changed.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Replace one piece of text in a file")
    parser.add_argument("file")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--after", help="text that occurs once, ahead of the text to replace")
    parser.add_argument("--out", help="write the result here and leave the file as it is")
    options = parser.parse_args()

    with open(options.file) as handle:
        text = handle.read()

    # Find the place to change
    if options.after is not None:
        count = text.count(options.after)
        if count != 1:
            print(f"substitute: '{options.after}' occurs {count} times in {options.file}, not once")
            return 1
        start = text.index(options.after) + len(options.after)
        where = text.find(options.old, start)
        if where < 0:
            print(f"substitute: '{options.old}' does not follow '{options.after}' in {options.file}")
            return 1
    else:
        count = text.count(options.old)
        if count != 1:
            print(f"substitute: '{options.old}' occurs {count} times in {options.file}, not once")
            return 1
        where = text.index(options.old)

    # Write the changed copy
    result = text[:where] + options.new + text[where + len(options.old):]
    output = options.out or options.file
    with open(output, "w") as handle:
        handle.write(result)
    line = text.count("\n", 0, where) + 1
    print(f"substitute: {output}:{line}: '{options.old}' replaced by '{options.new}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
