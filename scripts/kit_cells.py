# ============================================================================
# kit_cells.py  ASAP7 cell models taken from the kit at run time
# ============================================================================

import os
import re
from pathlib import Path

CELL_PATTERN        = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")
MODULE_PATTERN      = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
UDP_PATTERN         = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.S | re.M)
DECLARATION_PATTERN = re.compile(r"^\s*(input|output)\s+([\w\s,]+);", re.M)


def kit_directory():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7" / "verilog" / "stdcell"


def cells_used(paths):
    used = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        used.update(CELL_PATTERN.findall(text))
    return used


def read_kit():
    directory = kit_directory()
    sources = sorted(directory.glob("asap7sc7p5t_*.v")) + [directory / "empty.v"]
    if not sources[0].exists():
        raise RuntimeError(f"kit cell models not found in {directory}")

    modules = {}
    primitives = {}
    for source in sources:
        text = source.read_text(errors="replace")
        for match in UDP_PATTERN.finditer(text):
            primitives.setdefault(match.group(1), match.group(0).strip())
        for match in MODULE_PATTERN.finditer(text):
            modules.setdefault(match.group(1), match.group(0).strip())
    return modules, primitives


def base_name(cell):
    return cell.rsplit("_", 1)[0]


def pin_directions():
    directions = {}
    modules, _ = read_kit()
    for name, text in modules.items():
        pins = {}
        for direction, names in DECLARATION_PATTERN.findall(text):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        directions[base_name(name)] = pins
    return directions


# The kit ships Verilog only for the RVT cells. The LVT and SLVT cells have
# the same functions, so their models are the RVT ones under the other name.
def write_models(cells, output):
    modules, primitives = read_kit()

    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    missing = []
    for cell in sorted(cells):
        kit_name = base_name(cell) + "_R"
        if kit_name not in modules:
            missing.append(cell)
            continue
        body = re.sub(rf"\b{kit_name}\b", cell, modules[kit_name], count=1)
        lines += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        raise RuntimeError("no kit model for " + " ".join(missing))

    Path(output).write_text("\n".join(lines) + "\n")
    return output
