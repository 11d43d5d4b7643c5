#!/usr/bin/env python3
# Derives small_size_slew_ceilings and small_size_load_bounds of flow/settings.tcl from the ASAP7 NLDM tables.
import argparse
import bisect
import collections
import glob
import gzip
import math
import os
import re
import sys

FAMILIES = ("XNOR2", "XOR2", "INV", "NOR2", "NAND2", "OAI21", "AOI21")
SMALL_MASTERS = ("XNOR2xp5", "XOR2xp5", "INVxp67", "INVxp33", "NOR2xp67", "NOR2xp33", "NAND2xp67", "NAND2xp5",
                 "NAND2xp33", "OAI21xp5", "OAI21xp33", "AOI21xp5", "AOI21xp33")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBRARIES = (("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120"), ("INVBUF", "220122"))
TYPICAL_SLEW = 20.0                                # ps at the driving cell's input
ENERGY_LOAD = 2.0                                  # fF
BOUND_FRACTION = 0.8
FANOUTS = (1, 2, 3, 4)
LOAD_STEP = 0.02                                   # fF
Group = collections.namedtuple("Group", "kind arguments attributes groups")
Cell = collections.namedtuple("Cell", "name family size area inputs transitions energies")


def fail(message):
    print(f"small_size_energy: {message}", file=sys.stderr)
    sys.exit(2)


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)).rstrip())


# LIBERTY
TOKEN = re.compile(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+')


def read_liberty(path):
    try:
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        fail(f"{path} can't be read ({error})")
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " "))
    position = 0

    # The INVBUF files end some attributes at the line without a semicolon, so it is optional.
    def group(kind, arguments):
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name, mark = tokens[position], tokens[position + 1]
            if mark == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
            elif mark == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    attributes[name] = values
            else:
                raise ValueError(f"{name!r} followed by {mark!r}")
            if tokens[position] == ";":
                position += 1
        position += 1
        return Group(kind, arguments, attributes, groups)

    try:
        if tokens[:2] != ["library", "("]:
            raise ValueError("no library group")
        position = tokens.index("{") + 1
        return group("library", [tokens[2]])
    except (ValueError, IndexError) as error:
        fail(f"{path} is not parsable Liberty near token {position} ({error})")


def numbers(texts):
    return [float(value) for value in " ".join(texts).replace(",", " ").split()]


def table(group, templates, where):
    template = templates.get(group.arguments[0] if group.arguments else "", {})
    variables = (template.get("variable_1"), template.get("variable_2"))
    if variables[0] not in ("input_net_transition", "input_transition_time") \
            or variables[1] != "total_output_net_capacitance":
        fail(f"{where}: {group.kind} is indexed by {variables}, not input slew and load")
    try:
        index_1 = numbers(group.attributes.get("index_1") or template["index_1"])
        index_2 = numbers(group.attributes.get("index_2") or template["index_2"])
        values = [numbers([row]) for row in group.attributes["values"]]
    except (KeyError, ValueError):
        fail(f"{where}: {group.kind} has no parsable two-index table")
    if len(index_1) < 2 or len(index_2) < 2 or len(values) != len(index_1) \
            or any(len(row) != len(index_2) for row in values):
        fail(f"{where}: {group.kind} holds {len(values)} rows against indices of {len(index_1)} and {len(index_2)}")
    return index_1, index_2, values


def segment(index, value):
    lower = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return lower, (value - index[lower]) / (index[lower + 1] - index[lower])


# Bilinear in input slew (index_1) and load (index_2), and extrapolated beyond the table as the timer does.
def look_up(lookup, slew, load):
    index_1, index_2, values = lookup
    row, row_part = segment(index_1, slew)
    column, column_part = segment(index_2, load)
    low = values[row][column] * (1 - column_part) + values[row][column + 1] * column_part
    high = values[row + 1][column] * (1 - column_part) + values[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


# LIBRARIES
NAME = re.compile(r"^(" + "|".join(FAMILIES) + r")(x[0-9p]+)_ASAP7_75t_(R|L|SL)$")


def read_cell(group, family, size, templates, where):
    inputs, transitions, energies = {}, [], collections.defaultdict(list)
    for pin in (child for child in group.groups if child.kind == "pin"):
        if pin.attributes.get("direction") == "input":
            try:
                inputs[pin.arguments[0]] = (float(pin.attributes["capacitance"]),
                                            float(pin.attributes["max_transition"]))
            except (KeyError, ValueError):
                fail(f"{where} pin {pin.arguments[0]}: no capacitance or max_transition")
            continue
        for child in pin.groups:
            if child.kind == "timing":
                transitions += [table(edge, templates, where) for edge in child.groups
                                if edge.kind in ("rise_transition", "fall_transition")]
            elif child.kind == "internal_power":
                edges = {edge.kind: table(edge, templates, where) for edge in child.groups}
                if set(edges) != {"rise_power", "fall_power"} or "related_pin" not in child.attributes:
                    fail(f"{where}: an internal_power group lacks related_pin, rise_power or fall_power")
                energies[child.attributes["related_pin"], child.attributes.get("when", "")].append(
                    (child.attributes.get("related_pg_pin"), edges))
    if any(sorted(pg for pg, _ in groups) != ["VDD", "VSS"] for groups in energies.values()):
        fail(f"{where}: an internal_power arc has not exactly one VDD and one VSS group")
    energies = {arc: [edges for _, edges in groups] for arc, groups in energies.items()}
    if not inputs or not transitions or not energies:
        fail(f"{where}: no input pins, transition tables or internal_power tables")
    try:
        area = float(group.attributes["area"])
    except (KeyError, ValueError):
        fail(f"{where}: no area")
    return Cell(group.arguments[0], family, size, area, inputs, transitions, energies)


def read_corner(directory, flavour, corner):
    cells = {}
    for library, date in LIBRARIES:
        pattern = os.path.join(directory, f"asap7sc7p5t_{library}_{flavour}_{corner}_nldm_{date}.lib.gz")
        paths = glob.glob(pattern)
        if len(paths) != 1:
            fail(f"{len(paths)} files match {pattern}, not one")
        root = read_liberty(paths[0])
        units = [root.attributes.get(name) for name in ("time_unit", "capacitive_load_unit", "voltage_unit")]
        if units != ["1ps", ["1", "ff"], "1V"]:
            fail(f"{paths[0]}: units {units}, not ps, fF and V")
        templates = {group.arguments[0]: group.attributes for group in root.groups
                     if group.kind in ("lu_table_template", "power_lut_template")}
        for group in root.groups:
            match = NAME.match(group.arguments[0]) if group.kind == "cell" else None
            if match and match[3] == FLAVOURS[flavour]:
                where = f"{os.path.basename(paths[0])} {group.arguments[0]}"
                cells[match[1] + match[2]] = read_cell(group, match[1], match[2], templates, where)
    return cells


def drive(size):
    return float(size.replace("x1p", "1.").replace("xp", "0.").replace("x", ""))


def worst_transition(cell, slew, load):
    return max(look_up(lookup, slew, load) for lookup in cell.transitions)


# Energy per output edge: rise and fall averaged, the VDD and VSS groups of an arc summed, arcs of the pin averaged.
# The tables' unit is fF times V squared, so fJ.
def energy(cell, slew, load, pin=None):
    arcs = [groups for (related, when), groups in cell.energies.items() if pin in (None, related)]
    if not arcs:
        fail(f"{cell.name}: no internal_power arc from pin {pin}")
    return sum(sum(look_up(edges["rise_power"], slew, load) + look_up(edges["fall_power"], slew, load)
                   for edges in groups) / 2 for groups in arcs) / len(arcs)


def load_at(cell, slew, limit):
    low, high = 0.0, 200.0
    if not worst_transition(cell, slew, low) < limit <= worst_transition(cell, slew, high):
        fail(f"{cell.name}: the transition at {slew} ps does not reach {limit} ps between {low} and {high} fF")
    while high - low > 1e-5:
        middle = (low + high) / 2
        low, high = (middle, high) if worst_transition(cell, slew, middle) < limit else (low, middle)
    return low


def interpolate(points, value):
    index, values = points
    lower, part = segment(index, value)
    return values[lower] * (1 - part) + values[lower + 1] * part


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="SETTINGS", help="compare the results with this settings file")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = {(flavour, corner): read_corner(directory, flavour, corner)
                 for flavour in FLAVOURS for corner in ("TT", "SS")}

    def master(flavour, corner, base):
        if base not in libraries[flavour, corner]:
            fail(f"{base} is missing from the {flavour} {corner} libraries")
        return libraries[flavour, corner][base]

    for flavour, corner in libraries:
        for base in SMALL_MASTERS + tuple(family + "x1" for family in FAMILIES):
            master(flavour, corner, base)

    limits = {limit for base in SMALL_MASTERS for _, limit in master("RVT", "SS", base).inputs.values()}
    if len(limits) != 1:
        fail(f"the small masters' input pins give max_transition {sorted(limits)}, not one value")
    limit = limits.pop()
    print(f"Liberty tables in ps, fF and fJ from {directory}")
    print(f"max_transition {limit:g} ps on every input pin of the small masters")
    print(f"input slew of the driving cell {TYPICAL_SLEW:g} ps in every table below")

    # LOAD BOUNDS
    bounds, rows = {}, []
    for base in SMALL_MASTERS:
        loads = {flavour: load_at(master(flavour, "SS", base), TYPICAL_SLEW, limit) for flavour in FLAVOURS}
        bounds[base] = math.floor(BOUND_FRACTION * loads["RVT"] * 10 + 0.5) / 10
        rows.append([base, f"{loads['RVT']:.2f}", f"{bounds[base]:.1f}"]
                    + [f"{loads[flavour]:.2f}  {loads[flavour] / loads['RVT']:.2f}" for flavour in ("LVT", "SLVT")])
    print_table(f"LOAD BOUNDS: SS load (fF) at which the worst output transition reaches {limit:g} ps, bound "
                f"{BOUND_FRACTION} of the RVT load", ["master", "RVT", "bound", "LVT   x RVT", "SLVT  x RVT"], rows)

    # PAIRS
    # The stage's own step: the largest xp size below the present drive with no more area, from x1 and x2 on down.
    pairs = []
    for family in FAMILIES:
        areas = {cell.size: cell.area for cell in libraries["RVT", "TT"].values() if cell.family == family}
        starts = [size for size in ("x1", "x2") if size in areas]
        for size in starts:
            smaller = [other for other in areas
                       if drive(other) < min(1, drive(size)) and areas[other] <= areas[size]]
            if smaller:
                small = max(smaller, key=drive)
                pairs.append((family + size, family + small))
                if small not in starts:
                    starts.append(small)

    # ENERGY PER SWAP
    savings, rows, spread = {}, [], 0.0
    for large, small in pairs:
        row = [large, small, " ".join(f"{master('RVT', 'TT', base).area:.5f}" for base in (large, small))]
        for flavour in FLAVOURS:
            cells = [master(flavour, "TT", base) for base in (large, small)]
            if flavour == "RVT":
                row.append(" ".join(f"{max(pin[0] for pin in cell.inputs.values()):.3f}" for cell in cells))
            for cell, other in zip(cells, (master("RVT", "TT", base) for base in (large, small))):
                if set(cell.inputs) != set(other.inputs):
                    fail(f"{cell.name} has input pins {sorted(cell.inputs)}, {other.name} {sorted(other.inputs)}")
                spread = max([spread] + [cell.inputs[pin][0] / other.inputs[pin][0] - 1 for pin in other.inputs])
            energies = [energy(cell, TYPICAL_SLEW, ENERGY_LOAD) for cell in cells]
            savings[flavour, large, small] = energies[0] - energies[1]
            row.append(f"{energies[0]:.3f} {energies[1]:.3f} {energies[0] - energies[1]:.3f}")
        rows.append(row)
    print_table(f"ENERGY PER SWAP: area (um2) and largest input capacitance (fF) of the large and small size, and "
                f"TT internal energy per output edge at {ENERGY_LOAD:g} fF of both and the saving (fJ)",
                ["large", "small", "area", "input, RVT"] + list(FLAVOURS), rows)
    print(f"input capacitance of the LVT and SLVT pins at most {100 * spread:.0f}% over RVT")

    # RECEIVERS
    # Inputs of the family set at x1, x2 and the xp sizes, each pin with its TT energy curve over input slew.
    receivers, rows = {}, {family: [family] for family in FAMILIES}
    for flavour in FLAVOURS:
        receivers[flavour] = []
        for cell in libraries[flavour, "TT"].values():
            if cell.size not in ("x1", "x2") and not cell.size.startswith("xp"):
                continue
            index = sorted({slew for groups in cell.energies.values() for edges in groups
                            for slew in edges["rise_power"][0]})
            for pin, (capacitance, _) in cell.inputs.items():
                curve = (index, [energy(cell, slew, ENERGY_LOAD, pin) for slew in index])
                receivers[flavour].append((f"{cell.family}{cell.size}/{pin}", cell.family, capacitance, curve))
        for family in FAMILIES:
            worst = None
            for name, other, _, (index, values) in receivers[flavour]:
                lowest = values.index(min(values))
                if other != family or lowest == len(index) - 1:
                    continue
                slope = max((values[i + 1] - values[i]) / (index[i + 1] - index[i])
                            for i in range(lowest, len(index) - 1))
                if worst is None or slope > worst[0]:
                    worst = (slope, name, index[lowest])
            if worst is None:
                fail(f"no {flavour} receiver of the {family} family")
            rows[family].append(f"{worst[1]} {worst[2]:g} {worst[0]:.5f}")
    print_table(f"RECEIVERS: TT internal energy per edge against input slew at {ENERGY_LOAD:g} fF, for each family the "
                "pin with the steepest rise past its lowest point, the slew of that point (ps) and the rise (fJ/ps)",
                ["family"] + list(FLAVOURS), list(rows.values()))

    # SLOW EDGE COST
    # The net holds at least n pins of the receiver, and each of them draws the extra energy.
    crossings, rows = {}, []
    for large, small in pairs:
        if small not in bounds:
            fail(f"{small} is a step of the stage but has no load bound")
        row = [large, small]
        for flavour in FLAVOURS:
            saving = savings[flavour, large, small]
            slow = master(flavour, "SS", small)
            cells = [master(flavour, "TT", base) for base in (small, large)]

            def extras(load):
                edges = [worst_transition(cell, TYPICAL_SLEW, load) for cell in cells]
                return [interpolate(curve, edges[0]) - interpolate(curve, edges[1])
                        for *_, curve in receivers[flavour]]

            top = load_at(slow, TYPICAL_SLEW, limit)
            loads = [LOAD_STEP * step for step in range(1, int(top / LOAD_STEP) + 1)]
            costs = [extras(load) for load in loads]
            slews = []
            for fanout in FANOUTS:
                found = min(((load, name) for load, cost in zip(loads, costs)
                             for (name, _, capacitance, _), extra in zip(receivers[flavour], cost)
                             if load >= fanout * capacitance and fanout * extra >= saving / 2), default=None)
                if found:
                    crossings[flavour, large, small, fanout] = worst_transition(slow, TYPICAL_SLEW, found[0]), found[1]
                slews.append(f"{crossings[flavour, large, small, fanout][0]:.0f}" if found else "-")
            at_bound = [FANOUTS[-1] * extra for (_, _, capacitance, _), extra in
                        zip(receivers[flavour], extras(bounds[small])) if FANOUTS[-1] * capacitance <= bounds[small]]
            row.append("/".join(slews) + (f" {100 * max(at_bound) / saving:.0f}%" if at_bound else " -"))
        rows.append(row)
    print_table(f"SLOW EDGE COST: SS output slew (ps) of the small size at which n = {FANOUTS[0]} to {FANOUTS[-1]} "
                f"receivers' extra TT energy reaches half the saving ('-' if not below {limit:g} ps), and the cost "
                f"with n = {FANOUTS[-1]} at the RVT bound (% of the saving)", ["large", "small"] + list(FLAVOURS), rows)

    # CEILINGS
    # One ceiling per family and flavour, the lowest slew at which any of its pairs loses half its saving.
    tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    ceilings, rows = {}, []
    for family in FAMILIES:
        row = [family]
        for flavour in FLAVOURS:
            found = [(slew, key) for key, (slew, _) in crossings.items()
                     if key[0] == flavour and key[1].startswith(family) and key[1][len(family)] == "x"]
            slew, key = min(found, default=(limit, None))
            ceilings[family, tags[flavour]] = int(slew // 10 * 10)
            row.append(f"{ceilings[family, tags[flavour]]} " + (f"({key[1]}, n = {key[3]})" if key else "(none)"))
        rows.append(row)
    print_table("CEILINGS: SS slew (ps) below which every pair of the family keeps half its saving with up to "
                f"{FANOUTS[-1]} receivers, rounded down to 10 ps", ["family"] + list(FLAVOURS), rows)
    print("slew_ceilings {" + " ".join(f"{family} {{" + " ".join(f"{tag} {ceilings[family, tag]}" for tag in tags.values())
                                    + "}" for family in FAMILIES) + "}")
    print("load_bounds {" + " ".join(f"{base} {bound:.1f}" for base, bound in bounds.items()) + "}")

    # CHECK
    if arguments.check:
        return check(arguments.check, ceilings, bounds)
    return 0


def check(path, ceilings, bounds):
    try:
        with open(path) as settings:
            text = settings.read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    slews = re.search(r"^set small_size_slew_ceilings\s*\{\n(.*?)^\}", text, re.M | re.S)
    loads = re.search(r"^set small_size_load_bounds\s*\{([^}]*)\}", text, re.M)
    if not slews or not loads:
        fail(f"{path}: no small_size_slew_ceilings or no small_size_load_bounds list")
    entries = re.findall(r"^\s*(\w+)\s*\{([^}]*)\}\s*$", slews[1], re.M)
    load_words = loads[1].split()
    if len(entries) != len(slews[1].strip().splitlines()) or any(len(words.split()) % 2 for _, words in entries) \
            or not load_words or len(load_words) % 2:
        fail(f"{path}: small_size_slew_ceilings is not a list of families with a ceiling per flavour, or "
             "small_size_load_bounds not a list of masters and bounds")
    try:
        given_ceilings = {(family, tag): float(value) for family, words in entries
                          for tag, value in zip(words.split()[::2], words.split()[1::2])}
        given_bounds = {base: float(value) for base, value in zip(load_words[::2], load_words[1::2])}
    except ValueError:
        fail(f"{path}: a ceiling or a bound is not a number")

    differences = []
    for key in list(ceilings) + sorted(set(given_ceilings) - set(ceilings)):
        given, derived = given_ceilings.get(key), ceilings.get(key)
        if given is None or derived is None or abs(given - derived) > 0.01:
            differences.append(f"slew_ceilings: {path} sets {' '.join(key)} {'none' if given is None else f'{given:g}'}"
                               f" ps, the tables give {'none' if derived is None else derived} ps")
    for base in list(bounds) + sorted(set(given_bounds) - set(bounds)):
        given, derived = given_bounds.get(base), bounds.get(base)
        if given is None or derived is None or abs(given - derived) > 0.01:
            differences.append(f"load_bounds: {path} sets {base} {'none' if given is None else f'{given:g}'} fF, "
                               f"the tables give {'none' if derived is None else f'{derived:.1f}'} fF")
    for difference in differences:
        print(f"FAIL {difference}")
    print(f"check {path}: {len(differences)} of {len(ceilings) + len(bounds)} values differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
