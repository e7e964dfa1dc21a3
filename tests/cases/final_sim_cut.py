#!/usr/bin/env python3
# ============================================================================
# final_sim_cut.py  Final netlist with one slice or macro pin cut
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Pin cut in one instance, and the value left on its net
CUTS = {
    "release_done": ("wcb_slice", r"u_slice_{index}", "release_done"),
    "write_enable": ("fakeregfile_128x64", r"\\?\S*\bu_bank_{index}\.u_macro", "wen_in"),
}


def cut(text, kind, index):
    cell, name, pin = CUTS[kind]
    name = name.format(index=index)
    instances = list(re.finditer(rf"^\s*{cell}\s+({name})\s*\((.*?)\);", text, re.M | re.S))
    if len(instances) != 1:
        raise SystemExit(f"final_sim_cut: {len(instances)} instances of {cell} named {name}")
    instance = instances[0]
    body = instance.group(2)
    connections = list(re.finditer(rf"\.{pin}\s*\(([^()]*)\)", body))
    if len(connections) != 1 or not connections[0].group(1).strip():
        raise SystemExit(f"final_sim_cut: {instance.group(1)} has no connected pin {pin}")
    net = connections[0].group(1)

    # An output pin leaves its net tied low, an input pin is tied low.
    start = instance.start(2) + connections[0].start()
    end = instance.start(2) + connections[0].end()
    if kind == "release_done":
        text = text[:start] + f".{pin}()" + text[end:]
        tail = text.index("endmodule", start)
        text = text[:tail] + f" assign {net.rstrip()}  = 1'b0;\n" + text[tail:]
    else:
        text = text[:start] + f".{pin}(1'b0)" + text[end:]
    print(f"final_sim_cut: {kind} of {instance.group(1).strip()} cut from net {net.strip()}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Cut one pin of a final netlist.")
    parser.add_argument("kind", choices=sorted(CUTS))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("index", type=int, help="slice number, or bank number in every slice")
    options = parser.parse_args()

    if not options.netlist.is_file():
        sys.exit(f"final_sim_cut: no netlist {options.netlist}")
    text = cut(options.netlist.read_text(errors="replace"), options.kind, options.index)
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)


if __name__ == "__main__":
    main()
