import argparse
import re
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF", "SS": "SS", "TT": "TT", "FF": "FF"}
# The four regional gates and the gated branches (the register table and the data buffer's read side),
# which have no enable register.
REGIONS = ["payload", "assembler", "queue", "reporter"]
BRANCHES = ["table", "data_read"]
GATES = REGIONS + BRANCHES


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def need(found, what, path):
    if not found:
        raise Missing(f"no {what} in {path}")
    return found


def list_table(header, rows, caption=None, widths=None):
    lines = [f".. list-table:: {caption}" if caption else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def segment(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


# DATABASE QUERY
def parse_query(path):
    lines = read(path)
    need(any(line == "TRUNK QUERY END" for line in lines), "end line", path)
    query = {"root": [], "spine": [], "rules": {}, "gates": {}, "taps": {}, "trees": {}, "muxes": [], "tests": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE":
            query["database"] = words[1].split("/")[-1]
        elif words[0] == "ROOT" and words[1] == "pin":
            query["root"].append(("clk_core pin", "", words[3], words[4]))
        elif words[0] == "ROOT":
            query["root"].append(({"buffer": "pin buffer", "mux": "clock mux"}[words[1]], words[3], words[4], words[5]))
        elif words[0] == "SPINE":
            wires = dict(item.split(":") for item in line.split(" wires ")[1].split())
            query["spine"].append((words[1], words[2], words[3], words[4], words[6], wires))
        elif words[0] == "RULE":
            width, spacing, default_width, default_spacing = (int(words[i]) for i in (4, 6, 8, 9))
            query["rules"].setdefault(words[1], {})[words[2]] = (width, spacing, default_width, default_spacing)
        elif words[0] == "GATE":
            query["gates"][words[1]] = {"cell": words[2], "x": words[3], "y": words[4], "spine": words[6],
                                        "pads": words[8], "enable": (words[10], words[11]), "distance": words[13]}
        elif words[0] == "TAP":
            query["taps"][words[1]] = {"cell": words[2], "x": words[3], "y": words[4], "spine": words[6],
                                       "pads": words[8], "pad_cells": words[9] if len(words) > 9 else ""}
        elif words[0] == "TREE":
            match = need(re.match(r"TREE (\S+) sinks (\d+) memories (\d+) levels (\d+) (\d+) buffers (\d+) "
                                  r"cells (\S*) wires (.*) rules (\S+)$", line), "tree line", path)
            group, sinks, memories, low, high, buffers, cells, wires, rules = match.groups()
            query["trees"][group] = {
                "sinks": int(sinks), "memories": int(memories), "levels": (int(low), int(high)),
                "buffers": int(buffers),
                "cells": dict((cell, int(count)) for cell, count in (item.split(":") for item in cells.split(",") if item)),
                "wires": dict((layer, float(length)) for layer, length in (item.split(":") for item in wires.split())),
                "rules": dict((rule, int(count)) for rule, count in (item.split(":") for item in rules.split(","))),
            }
        elif words[0] == "MUX":
            query["muxes"].append((words[1], words[3], words[4], words[5], words[8]))
        elif words[0] == "TRIGGER":
            query["trigger"] = {"name": words[1], "x": words[2], "y": words[3], "pin": (words[6], words[7])}
        elif words[0] == "TEST":
            query["tests"][words[1]] = (words[4], words[6], words[8] if len(words) > 8 else "")
    need(sorted(query["gates"]) == sorted(GATES), f"gates of {', '.join(GATES)} and no other", path)
    need(query["spine"], "spine buffers", path)
    need(len(query["muxes"]) == 3, "three clock muxes", path)
    need("trigger" in query, "trigger register", path)
    need("database" in query, "database name", path)
    return query


def short_cell(name):
    return name.replace("_ASAP7_75t_", " ")


def cell_list(cells):
    return ", ".join(f"{count} x {short_cell(cell)}" for cell, count in sorted(cells.items(), key=lambda item: -item[1]))


def layer_list(wires, layers=("M2", "M3", "M4", "M5", "M6", "M7")):
    return ", ".join(f"{layer} {wires.get(layer, 0.0):.0f}" for layer in layers)


def rule_words(rules, name):
    layers = rules.get(name, {})
    doubled = [layer for layer, (width, spacing, default_width, default_spacing) in sorted(layers.items())
               if width == default_width and spacing == 2 * default_spacing]
    return f"double spacing on {doubled[0]} to {doubled[-1]}" if doubled else "default"


def structure_tables(query):
    caption = f"make trunk_tables, query of {query['database']}"
    out = []
    rows = [[role, short_cell(cell) if cell else "", x, y, ""] for role, cell, x, y in query["root"]]
    for index, cell, x, y, rule, wires in query["spine"]:
        rows.append([f"spine buffer {index}", short_cell(cell), x, y,
                     f"M6 {float(wires.get('M6', 0)):.0f}, M7 {float(wires.get('M7', 0)):.0f}"])
    out += segment("root", list_table(["Cell", "Master", "x (um)", "y (um)", "Output wire (um)"], rows, caption))

    rows = []
    for region in GATES:
        gate = query["gates"][region]
        tree = query["trees"][region]
        rows.append([f"{region.replace('_', ' ')} gate", short_cell(gate["cell"]), gate["x"], gate["y"], gate["spine"],
                     gate["pads"], tree["sinks"] - tree["memories"], tree["memories"],
                     "none" if gate["distance"] == "-" else gate["distance"]])
    for group in sorted(query["taps"]):
        tap = query["taps"][group]
        tree = query["trees"][group]
        rows.append([group.replace("_", " ") + " tap", short_cell(tap["cell"]), tap["x"], tap["y"], tap["spine"],
                     tap["pads"], tree["sinks"] - tree["memories"], tree["memories"], ""])
    out += segment("taps", list_table(["Tap", "Cell", "x (um)", "y (um)", "Spine stretch", "Delay buffers", "Registers",
                                       "Memories", "Enable register (um)"], rows, caption))

    rows = []
    for group in GATES + sorted(query["taps"]):
        tree = query["trees"][group]
        low, high = tree["levels"]
        levels = str(low) if low == high else f"{low} to {high}"
        spaced = sum(count for rule, count in tree["rules"].items() if rule != "default")
        nets = sum(tree["rules"].values())
        rows.append([group.replace("_", " "), levels, tree["buffers"], cell_list(tree["cells"]),
                     layer_list(tree["wires"]), f"{spaced} of {nets}"])
    out += segment("trees", list_table(["Tree", "Buffer levels", "Buffers", "Cells", "Wire by layer (um)",
                                        "Nets with double spacing"], rows, caption))

    rule_rows = [[name, rule_words(query["rules"], name)] for name in sorted(query["rules"])]
    out += segment("rules", list_table(["Routing rule", "Width and spacing"], rule_rows, caption))

    rows = [[clock, short_cell(cell), x, y, stages] for clock, cell, x, y, stages in query["muxes"]]
    out += segment("muxes", list_table(["Clock", "Mux cell", "x (um)", "y (um)", "Buffers from scan_clk"], rows, caption))
    rows = []
    for region in GATES:
        source, count, cells = query["tests"][region]
        rows.append([region.replace("_", " "), source, count])
    out += segment("tests", list_table(["Gate", "Test enable from", "Buffers and inverters"], rows, caption))
    return out


# CLOCK REPORT
def parse_clock(path):
    rows = {}
    header = None
    for line in read(path):
        match = re.match(r"Clock insertion delay and skew in ps, func_(\w+), (\S+) with (\S+)", line)
        if match:
            header = match.groups()
            continue
        words = line.split()
        if header and len(words) == 8 and words[0].startswith("clk_") and re.match(r"^[0-9.]+$", words[7]):
            rows[(words[0], words[1])] = words[2:]
    need(header, "table header", path)
    corner = need(CORNER_NAMES.get(header[0]), f"known corner (found {header[0]})", path)
    for group in GATES + ["always_on", "all"]:
        need(("clk_core", group) in rows, f"clk_core {group} row", path)
    return corner, header[1], header[2], rows


def clock_tables(paths, corners):
    found = {}
    for path in paths:
        corner, database, spef, rows = parse_clock(path)
        found[corner] = (database, spef, rows)
    for corner in corners:
        if corner not in found:
            raise Missing(f"no clock report at {corner} among {', '.join(paths) or 'no logs'}")
    out = []
    for corner in corners:
        database, spef, rows = found[corner]
        table = []
        for (clock, group), (sinks, memories, mean, low, high, skew) in rows.items():
            label = group.replace("_", " ") if clock == "clk_core" else clock
            table.append([label, sinks, memories, mean, low, high, skew])
        caption = f"{corner}, make clock_report on {database.split('/')[-1]} with {spef}"
        out += list_table(["Group", "Sinks", "Memories", "Mean (ps)", "Min (ps)", "Max (ps)", "Skew (ps)"], table,
                          caption)
    return segment("insertion", out)


# GATE TIMING
def parse_gate_log(path):
    lines = read(path)
    head = need([line for line in lines if line.startswith("GATE TIMING ") and ";" in line], "header", path)[0]
    match = need(re.match(r"GATE TIMING (\w+) (\w+), (\S+) with ([^;]+);", head), "header", path)
    mode, corner, netlist, spef = match.groups()
    need(any(line == f"GATE TIMING {mode} {corner} PASS" for line in lines), "pass line", path)
    log = {"mode": mode, "corner": corner, "netlist": netlist, "spef": spef, "gates": {}, "trigger": {}, "compare": [],
           "branch_start": {}}
    section = None
    check = None
    for line in lines:
        match = re.match(r"GATES (setup|hold) at", line)
        if match:
            section, check = "gates", match.group(1)
            continue
        match = re.match(r"TRIGGER (setup|hold) at \w+, to the (\w+) enable register", line)
        if match:
            section, check = "trigger", (match.group(1), match.group(2))
            log["trigger"][check] = {"stages": 0}
            continue
        if line.startswith(("WORST", "COMPARE", "GATE TIMING")):
            section = "compare" if line.startswith("COMPARE") else None
            continue
        words = line.split()
        if section == "gates" and len(words) == 5 and words[0] in GATES:
            log["gates"][(words[0], check)] = [float(word) for word in words[1:]]
        elif section == "gates" and words[1:4] == ["enable", "launched", "by"] and words[0] in BRANCHES:
            log["branch_start"][(words[0], check)] = words[4].rstrip(",")
        elif section == "trigger":
            entry = log["trigger"][check]
            match = re.match(r"\s+([-0-9.]+)\s+data arrival time", line)
            if match and "arrival" not in entry:
                entry["arrival"] = float(match.group(1))
            match = re.match(r"\s+([-0-9.]+)\s+slack", line)
            if match:
                entry["slack"] = float(match.group(1))
            match = re.match(r"Startpoint: (\S+)", line.strip())
            if match:
                entry["start"] = match.group(1)
            match = re.search(r" [\^v] (\S+)/(\w+) ", line)
            if match and "arrival" not in entry:
                if match.group(1) == entry.get("start") and match.group(2) in ("Q", "QN"):
                    entry["launched"] = True
                elif entry.get("launched") and match.group(2) == "Y":
                    entry["stages"] += 1
        elif section == "compare" and len(words) == 6 and words[1] == "ours":
            log["compare"].append((words[0], words[2], words[4], words[5]))
    return log


def gate_tables(paths, query):
    logs = {}
    for path in paths:
        log = parse_gate_log(path)
        logs[(log["mode"], log["corner"])] = (path, log)
    for key in [("func", "SS"), ("func", "FF")]:
        if key not in logs:
            raise Missing(f"no gate_timing log for {key[0]} at {key[1]}")
    slow = logs[("func", "SS")][1]
    fast = logs[("func", "FF")][1]
    rows = []
    for region in GATES:
        for log in (slow, fast):
            for check in ("setup", "hold"):
                need((region, check) in log["gates"], f"{region} {check} row", log["netlist"])
        launch, data, capture, setup_slow = slow["gates"][(region, "setup")]
        label = region.replace("_", " ")
        if region in BRANCHES:
            start = need(slow["branch_start"].get((region, "setup")), f"launching register of the {region} enable",
                         slow["netlist"])
            label = f"{label} (no enable register, from {start})"
        rows.append([label, f"{launch:.1f}", f"{data:.1f}", f"{capture:.1f}", f"{setup_slow:.1f}",
                     f"{slow['gates'][(region, 'hold')][3]:.1f}", f"{fast['gates'][(region, 'setup')][3]:.1f}",
                     f"{fast['gates'][(region, 'hold')][3]:.1f}"])
    caption = f"make gate_timing on {slow['netlist']} with sign-off's {slow['spef']} and {fast['spef']}"
    out = segment("gates", list_table(["Gate", "Enable clock at SS (ps)", "Enable at gate at SS (ps)",
                                       "Gate clock at SS (ps)", "Setup slack SS (ps)", "Hold slack SS (ps)",
                                       "Setup slack FF (ps)", "Hold slack FF (ps)"], rows, caption))

    trigger = query["trigger"]
    rows = [["trig_valid pin", f"{trigger['pin'][0]}, {trigger['pin'][1]}", "", "", "", "", "", ""],
            ["trigger register", f"{trigger['x']}, {trigger['y']}", "", "", "", "", "", ""]]
    for region in ("assembler", "payload"):
        setup = need(slow["trigger"].get(("setup", region)), f"trigger path to {region}", "func SS log")
        hold = need(fast["trigger"].get(("hold", region)), f"trigger path to {region}", "func FF log")
        for entry in (setup, hold):
            need("slack" in entry and "arrival" in entry, f"slack of the trigger path to {region}", "gate_timing logs")
        x, y = (float(value) for value in query["gates"][region]["enable"])
        distance = abs(x - float(trigger["x"])) + abs(y - float(trigger["y"]))
        rows.append([f"{region} enable register", f"{x:.1f}, {y:.1f}", f"{distance:.0f}", setup["stages"],
                     f"{setup['arrival']:.1f}", f"{setup['slack']:.1f}", f"{hold['arrival']:.1f}",
                     f"{hold['slack']:.1f}"])
    out += segment("trigger", list_table(["Point", "x, y (um)", "From the trigger register (um)", "Cells",
                                          "Arrival SS (ps)", "Setup slack SS (ps)", "Arrival FF (ps)",
                                          "Hold slack FF (ps)"], rows, caption))

    rows = []
    for key in sorted(logs):
        path, log = logs[key]
        for item, ours, theirs, verdict in log["compare"]:
            rows.append([item, ours, theirs, "yes" if verdict == "equal" else "no"])
    out += segment("signoff", list_table(["Sign-off item", "Ours (ps)", "Sign-off (ps)", "Within 1 ps"], rows,
                                         caption))
    return out


# IDLE POWER
def power_tables(paths):
    runs = {}
    ratios = []
    corners = set()
    for path in paths:
        for line in read(path):
            match = re.match(r"CORNER (\S+):", line)
            if match:
                corners.add(match.group(1))
            match = re.match(r"RUN (\S+): activity of the (\S+) run from ([0-9.]+) ns to ([0-9.]+) ns", line)
            if match:
                runs.setdefault(match.group(1), {})["window"] = (match.group(2), float(match.group(3)),
                                                                 float(match.group(4)))
            match = re.match(r"POWER (\S+) standard cells ([0-9.]+) mW", line)
            if match:
                runs.setdefault(match.group(1), {})["power"] = float(match.group(2))
            match = re.match(r"GATE (\S+) \S*u_gate_(\w+)\.u_cell passes ([0-9.]+)%", line)
            if match:
                runs.setdefault(match.group(1), {}).setdefault("gates", {})[match.group(2)] = float(match.group(3))
            match = re.match(r"RATIO (\S+) to workload ([0-9.]+)% at \S+ \(limit ([0-9.]+)%\)", line)
            if match:
                ratios.append(match.groups())
    for name in ("workload", "idle"):
        run = need(runs.get(name), f"{name} run", " and ".join(paths))
        need("power" in run and "window" in run, f"{name} power or window", " and ".join(paths))
    need(any(name == "idle" for name, ratio, limit in ratios), "idle ratio", " and ".join(paths))
    need(len(corners) == 1, "one corner", " and ".join(paths))
    rows = []
    for name, run in runs.items():
        if "power" not in run or "window" not in run:
            continue
        source, start, end = run["window"]
        gates = run.get("gates", {})
        ratio = next((f"{value}%" for other, value, limit in ratios if other == name), "")
        rows.append([name, f"{source} run, {start:.0f} to {end:.0f} ns", f"{run['power']:.3f}"]
                    + [f"{gates[region]:.1f}%" if region in gates else "" for region in GATES] + [ratio])
    limit = ratios[0][2]
    return segment("power", list_table(["Window", "Activity", "Standard cells (mW)"]
                                       + [f"{region.replace('_', ' ').capitalize()} gate open" for region in GATES]
                                       + [f"Ratio to workload (limit {limit}%)"], rows,
                                       f"make idle_power at {corners.pop()}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--clock", nargs="*", default=[])
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--gates", nargs="+", required=True)
    parser.add_argument("--power", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines = [".. Generated by scripts/trunk_tables.py (make trunk_tables); do not edit.", ""]
        query = parse_query(arguments.query)
        lines += structure_tables(query)
        lines += clock_tables(arguments.clock, arguments.corners.split())
        lines += gate_tables(arguments.gates, query)
        lines += power_tables(arguments.power)
    except Missing as error:
        print(f"trunk_tables: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"trunk_tables: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
