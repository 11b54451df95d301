import argparse
import re
import sys

import numpy

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Failed(Exception):
    pass


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name in ("spare_island", "spare_reach", "spare_seed_units"):
        found = re.search(r"^set " + name + r" (\{[^}]*\}|\S+)", text, re.MULTILINE)
        if not found:
            raise Failed(f"no {name} in {path}")
        settings[name] = found.group(1).strip("{}")
    return settings


def read_def(path, sizes):
    units = None
    cells = []
    macros = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            found = COMPONENT.match(line)
            if not found:
                raise Failed(f"unparsed component line: {line.strip()}")
            name, master, x, y, orient = found.groups()
            if master not in sizes:
                raise Failed(f"no LEF size for {master} of {name}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.startswith("fake"):
                macros.add(name)
                continue
            cells.append((name, master, int(x) / units + width / 2, int(y) / units + height / 2))
    if units is None:
        raise Failed(f"no UNITS line in {path}")
    if not cells:
        raise Failed(f"no placed cells in {path}")
    return cells


def read_used_spares(path):
    # A spare is in use once a pin other than a flop's clock sits on a net other than its island's tie net.
    used = set()
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            found = re.match(r"^\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                spare = SPARE.match(instance)
                if not spare or pin == "CLK":
                    continue
                if net != f"spare_{spare.group(1)}_tie_lo_net":
                    used.add(instance)
    if not in_nets:
        raise Failed(f"no NETS section in {path}")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    island = settings["spare_island"].split()
    kinds = island[0::2]
    reach = float(settings["spare_reach"])
    units = settings["spare_seed_units"].split()
    cells = read_def(args.def_file, read_sizes(args.lef))
    used = read_used_spares(args.def_file)
    spares = {kind: [] for kind in kinds}
    islands = set()
    logic = []
    for name, master, x, y in cells:
        found = SPARE.match(name)
        if found:
            island, kind = found.group(1), found.group(2)
            islands.add(island)
            if kind in spares:
                if name not in used:
                    spares[kind].append((x, y))
            elif kind != "tie_lo":
                raise Failed(f"spare {name} is of no kind of the island")
            continue
        if PHYSICAL.match(master):
            continue
        logic.append((name, x, y))

    spare_count = sum(1 for name, *_ in cells if SPARE.match(name))
    print(f"SPARES {spare_count} cells in {len(islands)} islands, {len(logic)} other cells "
          f"({100.0 * spare_count / len(logic):.2f}%)")
    for name in sorted(used):
        print(f"USED {name} is part of the logic and no longer counts as a spare")
    points = numpy.array([(x, y) for _, x, y in logic])
    names = [name for name, _, _ in logic]
    failures = 0
    print(f"{'kind':<10} {'spares':>6} {'worst um':>9}  farthest cell")
    for kind in kinds:
        if not spares[kind]:
            print(f"FAIL no spare {kind}")
            failures += 1
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in spares[kind]:
            nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        worst = int(numpy.argmax(nearest))
        print(f"{kind:<10} {len(spares[kind]):>6} {nearest[worst]:>9.2f}  {names[worst]}")
        if nearest[worst] > reach:
            over = int(numpy.count_nonzero(nearest > reach))
            print(f"FAIL {kind}: {over} cells farther than {reach:g} um from a spare {kind}")
            failures += 1

    print(f"{'unit':<20} {'cells':>6} {'worst um':>9}")
    for unit in units:
        members = numpy.array([name.startswith(unit + ".") for name in names])
        if not members.any():
            print(f"FAIL no cells of {unit}")
            failures += 1
            continue
        worst = 0.0
        for kind in kinds:
            nearest = numpy.full(int(members.sum()), numpy.inf)
            for x, y in spares[kind]:
                nearest = numpy.minimum(nearest, numpy.abs(points[members, 0] - x) + numpy.abs(points[members, 1] - y))
            worst = max(worst, float(nearest.max()))
        print(f"{unit:<20} {int(members.sum()):>6} {worst:>9.2f}")

    if failures:
        print(f"SPARE REPORT FAIL: {failures} failed")
        return 1
    print(f"SPARE REPORT PASS: every cell within {reach:g} um of a spare of each kind")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError) as error:
        print(f"SPARE REPORT FAIL: {error}")
        sys.exit(1)
