#!/usr/bin/env python3
# ============================================================================
# liberty_strip_power.py  Liberty copy without internal power tables
# ============================================================================

import argparse
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.M)
    pieces = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.index("\n", index) + 1
        pieces.append(text[position:match.start()])
        position = end
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # The macro's power is added as a fixed figure per instance, so its
    # internal power tables are dropped to avoid counting it twice.
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
