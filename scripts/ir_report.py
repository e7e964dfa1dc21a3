# ============================================================================
# ir_report.py  Static IR drop report of both levels
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

LEVELS = ("wcb_slice", "wcb_top")
RAILS = ("VDD", "VSS")

# The requirements' limit holds at 1.25 times the virus power, and the
# specification splits it between the levels at the virus power.
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
SHARE_PCT = {"wcb_slice": 0.5, "wcb_top": 1.9}

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_KEYS = ("Net", "Total power", "Supply voltage", "Worstcase voltage", "Worstcase IR drop",
            "Percentage drop", "Maximum current", "Number of resistors")
DROP_ITEM = re.compile(r"^(?P<pct>[-\d.e+]+) % \(at most (?P<limit>[-\d.e+]+)\), (?P<mv>[-\d.e+]+) mV at "
                       r"(?P<node>.+) \((?P<x>[-\d.e+]+), (?P<y>[-\d.e+]+)\)$")
SLICE_POWER_NOTE = re.compile(r"each (?P<master>\S+) counts with the (?P<mw>[\d.]+) mW of its own run")

# The virus power is the workload run's steady-state window, whose ends the
# testbench prints. Sign-off's power check notes the window that it
# counted, to six digits.
WINDOW_NOTE = re.compile(r"activity is counted from (?P<start>[-\d.e+]+) to (?P<end>[-\d.e+]+) ns of the run's "
                         r"(?P<length>[-\d.e+]+)")
WINDOW_FIGURES = ("bench_virus_window_start_ns", "bench_virus_window_end_ns")
WINDOW_SLACK_NS = 0.01

# A run writes its marker first and report.json last; a file outside that
# window was not written by the same run.
RUN_WINDOW_S = 2.0


class InputError(Exception):
    pass


def half_step(text):
    """Half a unit in the last printed digit of a number."""
    mantissa = text.lower().split("e")[0]
    exponent = int(text.lower().split("e")[1]) if "e" in text.lower() else 0
    decimals = len(mantissa.split(".")[1]) if "." in mantissa else 0
    return 0.5 * 10.0 ** (exponent - decimals)


def agree(value, text, what, slack=1e-9):
    if abs(value - float(text)) > half_step(text) + slack:
        raise InputError(f"{what}: {text} printed, {value:.6g} computed; the files are not of one run")


def number(text, what):
    try:
        return float(text.split()[0])
    except (ValueError, IndexError):
        raise InputError(f"{what}: no number in '{text}'")


def count_lines(path):
    lines = 0
    last = b"\n"
    with open(path, "rb") as stream:
        while True:
            block = stream.read(1 << 22)
            if not block:
                break
            lines += block.count(b"\n")
            last = block[-1:]
    if last != b"\n":
        raise InputError(f"{path} does not end with a full line (truncated?)")
    return lines


# ----------------------------------------------------------------------------
# Solver log and voltage file
# ----------------------------------------------------------------------------

def read_log(path):
    if not path.is_file():
        raise InputError(f"no solver log {path}")
    text = path.read_text(errors="replace")
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path} has no 'SCRIPT FINISHED' line, so the solver did not end")
    for line in text.splitlines():
        if line.startswith("Error") or "[ERROR" in line:
            raise InputError(f"{path}: {line.strip()}")
    figures = {}
    for line in text.splitlines():
        key, colon, value = line.partition(":")
        if colon and key.strip() in LOG_KEYS and key.strip() not in figures:
            figures[key.strip()] = value.strip()
    missing = [key for key in LOG_KEYS if key not in figures]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return figures


def read_voltages(path, net, level_v, keep_nodes=False):
    """Worst drop of one rail from the solver's voltage file. The drop of a
    node is its distance from the rail's own level."""
    if not path.is_file():
        raise InputError(f"no voltage file {path}")
    count_lines(path)
    worst = -1.0
    worst_nodes = []
    nodes = {"x": [], "y": [], "drop": []} if keep_nodes else None
    by_instance = {}
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header {header}, expected {','.join(VOLTAGE_HEADER)}")
        for row in reader:
            if len(row) != 6:
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields, expected 6")
            if row[1] != net:
                raise InputError(f"{path} line {reader.line_num}: terminal {row[1]}, expected {net}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path} line {reader.line_num}: unreadable number in {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path} line {reader.line_num}: number out of range")
            rows += 1
            drop = abs(volts - level_v)
            instance = row[0].replace("\\", "")
            by_instance[instance] = max(drop, by_instance.get(instance, -1.0))
            if keep_nodes:
                nodes["x"].append(x)
                nodes["y"].append(y)
                nodes["drop"].append(drop)
            if drop > worst + 1e-12:
                worst = drop
                worst_nodes = [(instance, row[2], x, y)]
            elif abs(drop - worst) <= 1e-12:
                worst_nodes.append((instance, row[2], x, y))
    if rows == 0:
        raise InputError(f"{path} holds no node")
    return {"nodes": rows, "worst_v": worst, "worst_nodes": worst_nodes,
            "by_instance": by_instance, "points": nodes}


# ----------------------------------------------------------------------------
# One level's sign-off output
# ----------------------------------------------------------------------------

def load_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise InputError(f"{path} has no '{key}'")
    for check in ("ir", "power", "slack"):
        if check not in report["checks"] or "items" not in report["checks"][check]:
            raise InputError(f"{path} has no {check} check with items")
    return report


def same_run(folder, files):
    marker = folder / ".signoff"
    if not marker.is_file():
        raise InputError(f"no run marker {marker}")
    start = marker.stat().st_mtime - RUN_WINDOW_S
    end = (folder / "report.json").stat().st_mtime + RUN_WINDOW_S
    for path in files:
        stamp = path.stat().st_mtime
        if not start <= stamp <= end:
            raise InputError(f"{path} was written outside the run that wrote {folder}/report.json")


def routed_database(report):
    databases = [(path, digest) for path, digest in report["inputs"].items() if path.endswith((".odb", ".def"))]
    if len(databases) != 1:
        raise InputError(f"{report['name']}: report.json names {len(databases)} databases among its inputs, expected 1")
    return databases[0]


def timing(report):
    modes = []
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) == 3 and parts[0] in ("setup", "hold") and (parts[1], parts[2]) not in modes:
            modes.append((parts[1], parts[2]))
    if not modes:
        raise InputError(f"{report['name']}: the slack check has no setup or hold item")
    rows = []
    for mode, corner in modes:
        figures = {}
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in report["figures"]:
                raise InputError(f"{report['name']}: report.json has no figure {key}")
            figures[kind] = float(report["figures"][key])
        rows.append((mode, corner, figures["setup"], figures["hold"]))
    return rows


def virus_window(name, report):
    notes = report["checks"]["power"].get("notes", [])
    found = [match for note in notes for match in [WINDOW_NOTE.search(note)] if match]
    if not found:
        raise InputError(f"{name}: the power check counted the whole workload run, not the virus window")
    counted = (float(found[0]["start"]), float(found[0]["end"]))
    for key, value in zip(WINDOW_FIGURES, counted):
        if key not in report["figures"]:
            raise InputError(f"{name}: report.json has no figure {key}, so the virus window is not known")
        if abs(report["figures"][key] - value) > WINDOW_SLACK_NS:
            raise InputError(f"{name}: activity counted from {counted[0]:g} to {counted[1]:g} ns, but the virus "
                             f"window is {report['figures'][WINDOW_FIGURES[0]]:g} to "
                             f"{report['figures'][WINDOW_FIGURES[1]]:g} ns")
    return counted


def read_level(name, folder, keep_nodes=False):
    folder = Path(folder)
    if not folder.is_dir():
        raise InputError(f"no sign-off folder {folder} for {name}")
    report = load_report(folder)
    if report["name"] != name:
        raise InputError(f"{folder}/report.json is of {report['name']}, not {name}")
    ir = report["checks"]["ir"]
    if ir.get("status") in (None, "n/a") or "figures" not in ir:
        raise InputError(f"{name}: the ir check did not run ({ir.get('status')})")

    logs = {net: read_log(folder / "ir" / f"{net}.log") for net in RAILS}
    for net, log in logs.items():
        if log["Net"] != net:
            raise InputError(f"{folder}/ir/{net}.log is of net {log['Net']}")

    # Supply from the figures of report.json, which carry full precision,
    # checked against the solver's own line.
    figures = report["figures"]
    for key in ("ir_drop_pct", "ir_drop_mv", "power_mw", "setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            raise InputError(f"{name}: report.json has no figure {key}")
    if figures["ir_drop_pct"] <= 0:
        raise InputError(f"{name}: ir_drop_pct is {figures['ir_drop_pct']}, so no supply can be derived")
    supply_v = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    agree(supply_v, logs["VDD"]["Supply voltage"].split()[0], f"{name} supply voltage")
    agree(figures["power_mw"] / 1000.0, logs["VDD"]["Total power"].split()[0], f"{name} total power")

    items = {item["name"]: item for item in ir["items"]}
    rails = {}
    for net in RAILS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise InputError(f"{name}: the ir check has no item drop/{net}")
        match = DROP_ITEM.match(item["text"])
        if not match:
            raise InputError(f"{name}: unreadable ir item drop/{net}: {item['text']}")
        level_v = number(logs[net]["Supply voltage"], f"{net}.log supply voltage")
        voltages = read_voltages(folder / "ir" / f"{net}.voltage.csv", net, level_v, keep_nodes)
        resistors = int(number(logs[net]["Number of resistors"], f"{net}.log resistors"))
        current_lines = count_lines(folder / "ir" / f"{net}.current.csv")
        if current_lines != resistors + 1:
            raise InputError(f"{folder}/ir/{net}.current.csv has {current_lines - 1} segments, "
                             f"its log {resistors}")

        worst_v = voltages["worst_v"]
        pct = 100.0 * worst_v / supply_v
        agree(pct, match["pct"], f"{name} {net} drop in % against report.json")
        agree(worst_v * 1000.0, match["mv"], f"{name} {net} drop in mV against report.json")
        agree(worst_v, logs[net]["Worstcase IR drop"].split()[0], f"{name} {net} drop against {net}.log")
        place = next((node for node in voltages["worst_nodes"] if node[0] == match["node"]),
                     voltages["worst_nodes"][0])
        rails[net] = {"drop_v": worst_v, "pct": pct, "node": place, "ties": len(voltages["worst_nodes"]),
                      "nodes": voltages["nodes"], "signoff_limit": float(match["limit"]),
                      "signoff_status": item["status"], "by_instance": voltages["by_instance"],
                      "points": voltages["points"], "max_current": logs[net]["Maximum current"]}
    worst_rail = max(rails.values(), key=lambda rail: rail["drop_v"])
    if abs(worst_rail["drop_v"] * 1000.0 - figures["ir_drop_mv"]) > 1e-6:
        raise InputError(f"{name}: ir_drop_mv {figures['ir_drop_mv']:.6f} against {worst_rail['drop_v'] * 1000:.6f} "
                         "in the voltage files")

    same_run(folder, [folder / "ir" / f"{net}.{kind}" for net in RAILS for kind in ("log", "voltage.csv", "current.csv")])
    power_item = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")
    return {"name": name, "folder": folder.resolve(), "report": report, "supply_v": supply_v,
            "power_mw": figures["power_mw"], "power_text": power_item, "window": virus_window(name, report),
            "database": routed_database(report),
            "rails": rails, "timing": timing(report), "ir_status": ir["status"],
            "ir_items": [item for item in ir["items"] if not item["name"].startswith("drop/")],
            "ir_notes": ir.get("notes", []), "power_notes": report["checks"]["power"].get("notes", []),
            "slack_status": report["checks"]["slack"]["status"],
            "setup_ns": figures["setup_slack_ns"], "hold_ns": figures["hold_slack_ns"]}


# The top counts each slice with the power of the slice's own run, so the
# two folders must be of one hierarchy.
def check_hierarchy(slice_level, top_level):
    block = slice_level["report"].get("top", slice_level["name"])
    counted = [match for note in top_level["power_notes"] for match in [SLICE_POWER_NOTE.search(note)]
               if match and match["master"] == block]
    if not counted:
        raise InputError(f"{top_level['name']}: its power check does not say which {block} run it counted")
    agree(slice_level["power_mw"], counted[0]["mw"], f"power of {block} counted at the top")
    if any(abs(low - high) > WINDOW_SLACK_NS for low, high in zip(slice_level["window"], top_level["window"])):
        raise InputError("the levels' activity comes from different windows: "
                         f"{slice_level['window'][0]:g} to {slice_level['window'][1]:g} ns and "
                         f"{top_level['window'][0]:g} to {top_level['window'][1]:g} ns")
    if abs(slice_level["supply_v"] - top_level["supply_v"]) > 1e-6:
        raise InputError(f"supplies differ: {slice_level['supply_v']} V and {top_level['supply_v']} V")
    slices = sorted(instance for instance in top_level["rails"]["VDD"]["by_instance"]
                    if re.fullmatch(r"u_slice_\d+", instance))
    if not slices:
        raise InputError(f"{top_level['name']}: the voltage files hold no node of a u_slice_N instance")
    return slices


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def verdict(passed):
    return "pass" if passed else "FAIL"


def judge(levels, slices, limit_pct, factor):
    rails = []
    for level in levels:
        share = SHARE_PCT[level["name"]]
        for net in RAILS:
            rail = level["rails"][net]
            rails.append({"level": level["name"], "net": net, "mv": rail["drop_v"] * 1000.0, "pct": rail["pct"],
                          "mv_scaled": rail["drop_v"] * 1000.0 * factor, "pct_scaled": rail["pct"] * factor,
                          "share": share, "share_scaled": share * factor,
                          "passed": rail["pct"] * factor <= share * factor + 1e-12, "node": rail["node"]})
    slice_level, top_level = levels
    sums = []
    for net in RAILS:
        low = slice_level["rails"][net]
        high = top_level["rails"][net]
        total = low["pct"] + high["pct"]
        via_slice = max(100.0 * top_level["rails"][net]["by_instance"][name] / top_level["supply_v"] for name in slices)
        sums.append({"net": net, "slice": low["pct"], "top": high["pct"], "total": total,
                     "total_scaled": total * factor, "passed": total * factor <= limit_pct + 1e-12,
                     "through_slice": (via_slice + low["pct"]) * factor})
    return rails, sums


def write_report(path, levels, slices, rails, sums, run, limit_pct, factor):
    slice_level, top_level = levels
    supply_mv = top_level["supply_v"] * 1000.0
    lines = [".. " + "=" * 76, f".. {path.name}  Static IR drop of both levels, run {run}", ".. " + "=" * 76,
             f".. Generated by scripts/ir_report.py from the sign-off output of run {run}; do not edit.", ""]
    title = f"Static IR Drop, Run {run}"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Sources", "=")
    lines += ["Each level's figures come from one sign-off run, whose report.json gives the timing and",
              "whose ir folder gives the drop, both on the routed database named below. The supply is",
              f"{top_level['supply_v']:.3f} V, as the solver's VDD log and the figures of report.json give it.",
              "Power and drop take the activity of the workload run's steady-state window, the virus,",
              "as each power check notes it. The following table lists the runs.", ""]
    lines += table(["Level", "Verdict", "Routed database", "sha256", "Power", "Workload", "Window"],
                   [[level["name"], level["report"]["verdict"], level["database"][0], level["database"][1][:16],
                     f"{level['power_mw']:.2f} mW", level["power_text"].split(" on the run ")[-1] or "not stated",
                     f"{level['window'][0]:g} to {level['window'][1]:g} ns"]
                    for level in levels])

    lines += heading("2 Drop per Rail", "=")
    lines += [f"Static drop on a resistive grid scales linearly with its currents, so the drop at {factor:g} times",
              f"the virus power is {factor:g} times the drop that sign-off computed at the workload's power. The",
              "share of each level and its limit are given at both loads. The following table gives the",
              "worst node of each rail, with its instance and place.", ""]
    rows = []
    for rail in rails:
        instance, layer, x, y = rail["node"]
        rows.append([rail["level"], rail["net"], f"{rail['mv']:.3f}", f"{rail['pct']:.3f}%",
                     f"{rail['mv_scaled']:.3f}", f"{rail['pct_scaled']:.3f}%",
                     f"{rail['share']:g}% / {rail['share_scaled']:.3f}%", verdict(rail["passed"]),
                     f"{instance} ({layer})", f"{x:.3f}, {y:.3f}"])
    lines += table(["Level", "Rail", "mV", "% supply", f"mV x{factor:g}", f"% x{factor:g}",
                    f"Share, virus / x{factor:g}", "Result", "Worst node", "x, y um"], rows)

    lines += heading("3 Both Levels", "=")
    lines += ["The drops of the two levels add, so the sum of each level's worst drop is held against the",
              f"requirement of {limit_pct:g}% per rail at {factor:g} times the virus power, which is",
              f"{limit_pct / factor:g}% at the virus power. The following table gives the sums.", ""]
    lines += table(["Rail", "Slice", "Top", "Sum", f"Sum x{factor:g}", "Limit", "Result"],
                   [[item["net"], f"{item['slice']:.3f}%", f"{item['top']:.3f}%", f"{item['total']:.3f}%",
                     f"{item['total_scaled']:.3f}%", f"{limit_pct:g}%", verdict(item["passed"])] for item in sums])
    lines += ["The sum takes the top's worst node, which need not lie at a slice. The top's solver ties",
              "each slice to one supply node. Its drop there, plus the slice's worst, is the drop that",
              "a slice's cells see. The following table gives that drop for each slice at",
              f"{factor:g} times the virus power.", ""]
    rows = []
    for name in slices:
        row = [name]
        for net in RAILS:
            at_pin = 100.0 * top_level["rails"][net]["by_instance"][name] / top_level["supply_v"]
            row += [f"{at_pin:.3f}%", f"{(at_pin + slice_level['rails'][net]['pct']) * factor:.3f}%"]
        rows.append(row)
    lines += table(["Slice", "VDD at node", f"VDD with slice x{factor:g}", "VSS at node",
                    f"VSS with slice x{factor:g}"], rows)

    lines += heading("4 Timing of the Same Runs", "=")
    lines += ["The slack figures below are those of the same report.json, for each mode at each corner",
              "that sign-off timed. They are shown beside the drop, not judged here. The following table",
              "gives them in ps.", ""]
    rows = []
    for level in levels:
        for mode, corner, setup, hold in level["timing"]:
            rows.append([level["name"], mode, corner, f"{setup * 1000:+.2f}", f"{hold * 1000:+.2f}"])
    lines += table(["Level", "Mode", "Corner", "Setup", "Hold"], rows)
    lines += ["The worst setup and hold of each level, and the state of its slack check, follow.", ""]
    lines += table(["Level", "Worst setup", "Worst hold", "Slack check", "IR check"],
                   [[level["name"], f"{level['setup_ns'] * 1000:+.2f} ps", f"{level['hold_ns'] * 1000:+.2f} ps",
                     level["slack_status"], level["ir_status"]] for level in levels])

    lines += heading("5 Notes", "=")
    lines += ["Sign-off's notes on these runs are the following.", ""]
    for level in levels:
        for note in level["ir_notes"] + level["power_notes"]:
            lines.append(f"- {level['name']}: {note}")
        for item in level["ir_items"]:
            lines.append(f"- {level['name']}: ir item {item['name']} is {item['status']}, {item['text']}")
        for net in RAILS:
            rail = level["rails"][net]
            if abs(rail["signoff_limit"] - SHARE_PCT[level["name"]]) > 1e-9:
                lines.append(f"- {level['name']}: sign-off judged {net} against {rail['signoff_limit']:g}%, "
                             f"not the share of {SHARE_PCT[level['name']]:g}%")
            if rail["ties"] > 1:
                lines.append(f"- {level['name']}: {rail['ties']} nodes of {net} share the worst drop")
    lines += ["", f"The worst drops of the voltage files agree with report.json and the solver logs, whose",
              f"percentages count against the {supply_mv:.0f} mV supply for VSS too.", ""]
    path.write_text("\n".join(lines))


def write_csv(path, rails, sums, run, factor, limit_pct):
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/ir_report.py from run {run}\n")
        writer = csv.writer(stream)
        writer.writerow(["run", "level", "rail", "drop_mv", "drop_pct", f"drop_mv_x{factor:g}", f"drop_pct_x{factor:g}",
                         f"limit_pct_x{factor:g}", "result", "instance", "x_um", "y_um"])
        for rail in rails:
            instance, layer, x, y = rail["node"]
            writer.writerow([run, rail["level"], rail["net"], f"{rail['mv']:.4f}", f"{rail['pct']:.4f}",
                             f"{rail['mv_scaled']:.4f}", f"{rail['pct_scaled']:.4f}", f"{rail['share_scaled']:.4f}",
                             verdict(rail["passed"]).lower(), instance, f"{x:.4f}", f"{y:.4f}"])
        for item in sums:
            writer.writerow([run, "sum", item["net"], "", f"{item['total']:.4f}", "", f"{item['total_scaled']:.4f}",
                             f"{limit_pct:.4f}", verdict(item["passed"]).lower(), "", "", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="sign-off output folder of wcb_slice")
    parser.add_argument("--top", required=True, help="sign-off output folder of wcb_top")
    parser.add_argument("--run", required=True, help="run name for the report")
    parser.add_argument("--output", required=True, help="reStructuredText report")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent per rail, both levels, at the raised load")
    parser.add_argument("--factor", type=float, default=LOAD_FACTOR, help="load over the virus power")
    arguments = parser.parse_args()
    outputs = [Path(arguments.output), Path(arguments.csv)]

    # No report is left behind from an earlier run when this one cannot run.
    for output in outputs:
        if output.exists():
            output.unlink()
    try:
        levels = [read_level(name, folder) for name, folder in zip(LEVELS, (arguments.slice, arguments.top))]
        slices = check_hierarchy(*levels)
        rails, sums = judge(levels, slices, arguments.limit, arguments.factor)
    except (InputError, OSError) as error:
        print(f"ir_report ERROR {error}")
        return 2

    for output in outputs:
        output.parent.mkdir(parents=True, exist_ok=True)
    write_report(outputs[0], levels, slices, rails, sums, arguments.run, arguments.limit, arguments.factor)
    write_csv(outputs[1], rails, sums, arguments.run, arguments.factor, arguments.limit)

    for rail in rails:
        print(f"ir_report: {rail['level']} {rail['net']} {rail['mv']:.3f} mV {rail['pct']:.3f}%, "
              f"x{arguments.factor:g} {rail['pct_scaled']:.3f}% against {rail['share_scaled']:.3f}% "
              f"{verdict(rail['passed'])}")
    for item in sums:
        print(f"ir_report: both levels {item['net']} {item['total']:.3f}%, x{arguments.factor:g} "
              f"{item['total_scaled']:.3f}% against {arguments.limit:g}% {verdict(item['passed'])}")
    failed = [f"{rail['level']} {rail['net']}" for rail in rails if not rail["passed"]] + \
             [f"both levels {item['net']}" for item in sums if not item["passed"]]
    summary = f"run {arguments.run}, report {outputs[0]}"
    if failed:
        print(f"ir_report FAIL over the limit: {', '.join(failed)}; {summary}")
        return 1
    print(f"ir_report PASS every rail of both levels within its limit; {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ir_report ERROR {type(error).__name__}: {error}")
        sys.exit(2)
