#!/usr/bin/env python3
# ============================================================================
# liberty_strip_power.py  Liberty copy without internal power or leakage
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
    # internal power tables and its leakage are dropped to avoid counting
    # them twice.
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")
    text, leakage_groups = strip_groups(text, "leakage_power")
    text, leakage_values = re.subn(r"^([ \t]*cell_leakage_power\s*:\s*)[-0-9.eE+]+",
                                   r"\g<1>0", text, flags=re.M)
    if leakage_groups + leakage_values == 0:
        sys.exit(f"{args.source}: no leakage figure found")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {removed} internal_power groups and "
          f"{leakage_groups + leakage_values} leakage figures removed")


if __name__ == "__main__":
    main()
