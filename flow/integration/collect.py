#!/usr/bin/env python3
"""Figures of a release build's views, own checks and sign-off outputs, one 'name value' line each."""
import argparse
import csv
import json
import math
import re
import subprocess
import sys
from pathlib import Path

figures = {}
missing = []


def put(name, value):
    if name in figures:
        sys.exit(f"collect: {name} given twice")
    figures[name] = value


def need(path):
    path = Path(path)
    if not path.exists():
        missing.append(str(path))
        return None
    return path


# ABSTRACT
def abstract(lef):
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    put("lef_width_um", size.group(1))
    put("lef_height_um", size.group(2))
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    edges = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            sys.exit(f"collect: LEF pin {name} has {len(shapes)} shapes")
        layer, x1, y1, x2, y2 = shapes[0]
        if abs(x1) < 1e-6:
            edge, along, depth = "west", (y1 + y2) / 2, x2 - x1
        elif abs(x2 - width) < 1e-6:
            edge, along, depth = "east", (y1 + y2) / 2, x2 - x1
        elif abs(y2 - height) < 1e-6:
            edge, along, depth = "north", (x1 + x2) / 2, y2 - y1
        elif abs(y1) < 1e-6:
            edge, along, depth = "south", (x1 + x2) / 2, y2 - y1
        else:
            sys.exit(f"collect: LEF pin {name} is on no edge")
        edges.setdefault(edge, []).append((name, layer, along, depth))
    for edge in ("west", "east", "north", "south"):
        pins_here = edges.get(edge, [])
        put(f"lef_pins_{edge}", len(pins_here))
        if not pins_here:
            continue
        put(f"lef_pins_{edge}_layers", ",".join(sorted({pin[1] for pin in pins_here})))
        put(f"lef_pins_{edge}_depth_um", ",".join(sorted({f"{pin[3]:.3f}" for pin in pins_here})))
        alongs = [pin[2] for pin in pins_here]
        put(f"lef_pins_{edge}_range_um", f"{min(alongs):.3f}-{max(alongs):.3f}")
    position = {pin[0]: pin[2] for pins_here in edges.values() for pin in pins_here}
    put("lef_pin_clk_x_um", f"{position['clk']:.3f}")
    put("lef_pin_reg_clk_x_um", f"{position['reg_clk']:.3f}")
    put("lef_pin_sc_valid_y_um", f"{position['sc_valid']:.3f}")
    north = [pin[2] for pin in edges["west"] if pin[0] != "sc_valid" and pin[2] > position["sc_valid"]]
    south = [pin[2] for pin in edges["west"] if pin[0] != "sc_valid" and pin[2] < position["sc_valid"]]
    put("lef_pins_west_north_range_um", f"{min(north):.3f}-{max(north):.3f}")
    put("lef_pins_west_south_range_um", f"{min(south):.3f}-{max(south):.3f}")
    for net in ("VDD", "VSS"):
        use, shapes = pins[net]
        xs = sorted(shape[1] for shape in shapes)
        put(f"lef_{net}_pins", len(shapes))
        put(f"lef_{net}_layers", ",".join(sorted({shape[0] for shape in shapes})))
        put(f"lef_{net}_width_um", ",".join(sorted({f"{shape[3] - shape[1]:.3f}" for shape in shapes})))
        put(f"lef_{net}_pitch_um", ",".join(sorted({f"{b - a:.3f}" for a, b in zip(xs, xs[1:])})))
        put(f"lef_{net}_first_x_um", f"{xs[0]:.3f}")
        put(f"lef_{net}_y_um", f"{min(s[2] for s in shapes):.3f}-{max(s[4] for s in shapes):.3f}")
    # Obstructions by layer: the lowest edge and whether they reach the other three edges.
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found:
            layers.setdefault(layer, []).append(tuple(map(float, found.groups())))
    metals = sorted((name for name in layers if re.fullmatch(r"M\d", name)), key=lambda name: int(name[1:]))
    put("lef_obs_metals", ",".join(metals))
    put("lef_obs_layers", ",".join(sorted(layers)))
    bottoms = {f"{min(r[1] for r in rects):.3f}" for name, rects in layers.items() if name in metals}
    put("lef_obs_bottom_um", ",".join(sorted(bottoms)))
    cover = set()
    for name in metals:
        rects = layers[name]
        cover.add(f"{min(r[0] for r in rects):.3f} {max(r[2] for r in rects):.3f} {max(r[3] for r in rects):.3f}")
    put("lef_obs_extent", ";".join(sorted(cover)))
    put("lef_halo", "yes" if re.search(r"\bHALO\b|PROPERTY.*halo", text, re.I) else "no")


# TIMING MODELS
def liberty(path, corner):
    text = path.read_text()
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        put(f"lib_{corner}_{key}", found.group(1) if found else "none")
    caps = {}
    directions = {}
    tree = {}
    pin = None
    kind = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r'\s*bus\("', line):
            pin = None
            continue
        if pin is None:
            continue
        found = re.match(r"\s*capacitance\s*:\s*([-\d.]+)\s*;", line)
        if found and pin not in caps:
            caps[pin] = float(found.group(1))
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and pin not in directions:
            directions[pin] = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1)
        found = re.match(r'\s*values\("([^"]*)"\)', line)
        if found and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [float(value) for value in found.group(1).replace('"', "").split(",")]
            tree.setdefault((pin, kind), []).extend(values)
        if re.match(r"\s*timing\(\)", line):
            kind = None
    inputs = {name: cap for name, cap in caps.items()
              if directions.get(name) == "input" and name not in ("VDD", "VSS") and cap > 0}
    outputs = {name: cap for name, cap in caps.items() if directions.get(name) == "output"}
    put(f"lib_{corner}_inputs", len(inputs))
    put(f"lib_{corner}_outputs", len(outputs))
    for clock in ("clk", "reg_clk"):
        put(f"lib_{corner}_cap_{clock}", f"{inputs[clock]:.3f}")
        early = tree.get((clock, "min_clock_tree_path"), [])
        late = tree.get((clock, "max_clock_tree_path"), [])
        put(f"lib_{corner}_tree_{clock}_min", ",".join(f"{value:.1f}" for value in early) or "none")
        put(f"lib_{corner}_tree_{clock}_max", ",".join(f"{value:.1f}" for value in late) or "none")
        if early and late:
            put(f"lib_{corner}_tree_{clock}", f"{min(early):.1f}-{max(late):.1f}")
    ranked = sorted(inputs.items(), key=lambda item: item[1])
    put(f"lib_{corner}_input_cap_least", f"{ranked[0][1]:.2f} {ranked[0][0]}")
    for place in range(1, 4):
        put(f"lib_{corner}_input_cap_top{place}", f"{ranked[-place][1]:.2f} {ranked[-place][0]}")
    # Outliers stand more than half again above the next load down.
    usual = list(ranked)
    outliers = []
    while len(usual) > 1 and usual[-1][1] > 1.5 * usual[-2][1]:
        outliers.insert(0, usual.pop())
    put(f"lib_{corner}_input_cap_usual", f"{usual[0][1]:.2f}-{usual[-1][1]:.2f}")
    put(f"lib_{corner}_input_cap_outliers", ",".join(f"{name}={cap:.2f}" for name, cap in outliers) or "none")
    put(f"lib_{corner}_cap_csr_addr1", f"{inputs['csr_addr[1]']:.2f}")
    put(f"lib_{corner}_cap_sc_valid", f"{inputs['sc_valid']:.2f}")


# PORT ARCS
# The model's figures at the SDC's loads, as the own views check reads them: arrivals after the clock edge at the pin,
# and slacks with zero input delay, from which setup is the period less the slack and hold the slack negated.
GROUPS = {
    "sc_data": r"sc_[iq]\[\d+\]",
    "sc_valid": r"sc_valid",
    "dac": r"dac_(valid|[iq]\[\d+\])",
    "csr_in": r"csr_(req|we|addr\[\d+\]|wdata\[\d+\])",
    "csr_out": r"csr_(ack|rdata\[\d+\])",
    "scan_out": r"scan_out\[\d+\]",
}
PERIODS = {"clk": 833.0, "reg_clk": 5000.0}


def arcs(path, corner, side):
    table = {}
    for line in path.read_text().splitlines():
        kind, name, clock, edge, value = line.split()
        if kind == "none":
            continue
        table.setdefault((kind, name, clock), []).append(float(value))
    for group, pattern in GROUPS.items():
        late, early, setup, hold = {}, {}, {}, {}
        for (kind, name, clock), values in table.items():
            if not re.fullmatch(pattern, name):
                continue
            if kind == "late":
                late[name] = max(late.get(name, -math.inf), max(values))
            elif kind == "early":
                early[name] = min(early.get(name, math.inf), min(values))
            elif kind == "setup":
                setup[name] = max(setup.get(name, -math.inf), max(PERIODS[clock] - value for value in values))
            elif kind == "hold":
                hold[name] = max(hold.get(name, -math.inf), max(-value for value in values))
        prefix = f"arc_{side}_{corner}_{group}"
        if late:
            put(f"{prefix}_late", f"{min(late.values()):.1f}-{max(late.values()):.1f}")
            put(f"{prefix}_late_latest", max(late, key=late.get))
        if early:
            put(f"{prefix}_early", f"{min(early.values()):.1f}-{max(early.values()):.1f}")
        if setup:
            put(f"{prefix}_setup", f"{max(setup.values()):.1f}")
            put(f"{prefix}_setup_port", max(setup, key=setup.get))
        if hold:
            put(f"{prefix}_hold", f"{max(hold.values()):.1f}")
            put(f"{prefix}_hold_port", max(hold, key=hold.get))
        put(f"{prefix}_ports", len(set(late) | set(early) | set(setup) | set(hold)))


def views_check(work, log):
    text = log.read_text()
    result = re.search(r"^RESULT views (PASS|FAIL).*?(?:worst ([\d.]+) ps)?$", text, re.M)
    put("views_check", result.group(1))
    put("views_check_worst_ps", result.group(2) or "none")
    for line in (work / "comparison.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] != "COMPARE":
            continue
        # COMPARE corner kind figures N worst X ps [port edge]
        put(f"views_compare_{fields[1]}_{fields[2]}", f"{float(fields[6]):.3f} {' '.join(fields[8:])}".strip())
        put(f"views_compare_{fields[1]}_{fields[2]}_count", fields[4])


# OWN CHECKS
def clock_tree(work):
    for log in sorted(work.glob("*_*.log")):
        for line in log.read_text().splitlines():
            found = re.match(r"MEASURE (\w+) (\w+) (\w+) sinks (\d+) insertion_ps ([\d.]+) skew_ps ([\d.]+) estimate (\d)(.*)", line)
            if found:
                corner, mode, clock, sinks, insertion, skew, estimate, rest = found.groups()
                put(f"tree_{corner}_{mode}_{clock}", f"{insertion} {skew}")
                put(f"tree_{corner}_{mode}_{clock}_sinks", sinks)
                put(f"tree_{corner}_{mode}_{clock}_estimate", estimate)
                gates = re.search(r"gates (\d+) gate_arrival_ps ([\d.]+)-([\d.]+)", rest)
                if gates:
                    put(f"tree_{corner}_{mode}_{clock}_gates", " ".join(gates.groups()))
            found = re.match(r"SLEW (\w+) (\w+) pins (\d+) worst_ps ([\d.]+) at (\S+)", line)
            if found:
                corner, mode, pins, slew, pin = found.groups()
                put(f"slew_{corner}_{mode}", f"{slew} {pin}")
                put(f"slew_{corner}_{mode}_pins", pins)


def scan_chains(work):
    rows = [line.split() for line in (work / "chains.txt").read_text().splitlines() if line.strip()]
    for chain, clock, length, inverted in rows:
        put(f"chain{chain}", f"{clock} {length} {'inverted' if inverted == '1' else 'upright'}")
    put("chains", len(rows))
    put("chain_flops", sum(int(row[2]) for row in rows))


def result_line(log, name):
    text = log.read_text()
    found = re.findall(rf"^RESULT {name} .*$", text, re.M)
    if not found:
        missing.append(f"{log}: RESULT {name}")
        return None
    put(f"result_{name}", found[-1].split(" ", 2)[2])
    return found[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("raw", help="FIGURE lines of the OpenROAD sessions")
    parser.add_argument("output")
    parser.add_argument("--repository", default=".")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    views = build / "views"
    checks = build / "checks"

    for line in Path(arguments.raw).read_text().splitlines():
        if line.startswith("FIGURE "):
            name, _, value = line[7:].partition(" ")
            put(name, value)

    if need(views / "cdpc.lef"):
        abstract(views / "cdpc.lef")
    for corner in ("SS", "FF"):
        if need(views / f"cdpc_{corner}.lib"):
            liberty(views / f"cdpc_{corner}.lib", corner)
        for side in ("model", "routed"):
            if need(checks / "views" / f"{side}_{corner}.txt"):
                arcs(checks / "views" / f"{side}_{corner}.txt", corner, side)
    if need(checks / "logs" / "views.log") and need(checks / "views" / "comparison.txt"):
        views_check(checks / "views", checks / "logs" / "views.log")
    if need(checks / "clock_tree"):
        clock_tree(checks / "clock_tree")
    if need(checks / "scan_shift" / "chains.txt"):
        scan_chains(checks / "scan_shift")
    for name, log in (("clock_tree", "clock_tree"), ("scan_shift", "scan_shift"), ("idle_power", "idle_power"),
                      ("ir_drop", "ir_drop"), ("views", "views"), ("spare_cells", "spare_cells"), ("vt_mix", "vt_mix"),
                      ("standard_cell_power", "standard_cell_power")):
        if need(checks / "logs" / f"{log}.log"):
            result_line(checks / "logs" / f"{log}.log", name)
    if need(checks / "idle_power" / "full_load.txt"):
        put("idle_power_full_load", (checks / "idle_power" / "full_load.txt").read_text().strip())

    signoff(build / "signoff" / "cdpc", Path(arguments.repository))
    size_recovery(build / "flow" / "logs" / "resize.log")

    with open(arguments.output, "w") as out:
        for name in sorted(figures):
            out.write(f"{name} {figures[name]}\n")
    if missing:
        for item in missing:
            print(f"MISSING {item}")
        sys.exit(1)


# SIZE RECOVERY
def size_recovery(log):
    if not need(log):
        return
    found = re.findall(r"^(\d+) cells added or changed, (\d+) nets routed again$", log.read_text(), re.M)
    if len(found) != 1:
        missing.append(f"{log}: {len(found)} lines of cells changed and nets routed, not one")
        return
    put("resize_cells_changed", found[0][0])
    put("resize_nets_routed", found[0][1])


# SIGN-OFF
def signoff(out, repository):
    report = need(out / "report.json")
    if report:
        data = json.loads(report.read_text())
        found = data.get("figures", {})
        for name, value in sorted(found.items()):
            put(f"signoff_{name}", value)
        # The report's verdict is the word that the run prints after SIGNOFF.
        if "verdict" not in data:
            missing.append(f"{report}: verdict")
        else:
            put("signoff_verdict", f"SIGNOFF {data['verdict']}")
        # Figures that only the checks' items give, in their text: the drop and its place on each net, and the
        # crossings of each entry.
        checks = data.get("checks", {})
        items = {(check, item["name"]): item["text"] for check, body in checks.items() for item in body.get("items", [])}
        for net in ("VDD", "VSS"):
            text = items.get(("ir", f"drop/{net}"))
            found = re.match(r"([\d.]+) % .*? mV at (\S+) \(", text) if text else None
            if not found:
                missing.append(f"{report}: ir drop/{net}" + (f" unparsed: {text}" if text else ""))
                continue
            put(f"signoff_ir_drop_{net}_pct", found.group(1))
            put(f"signoff_ir_drop_{net}_at", found.group(2))
        for (check, name), text in items.items():
            if check == "crossings" and re.match(r"(synchroniser|qualified|reset|other)/", name):
                found = re.fullmatch(r"(\d+) crossings", text)
                if not found:
                    missing.append(f"{report}: crossings {name} unparsed: {text}")
                    continue
                put(f"signoff_crossings_{name.replace('/', '_').replace('.', '_')}", found.group(1))
        for (check, name), text in items.items():
            found = re.fullmatch(r"port_skew/(\w+)/(\w+)/(\w+)", name) if check == "clocks" else None
            if found:
                figures_here = re.match(r"([\d.]+) ns \(at most [\d.]+\), .*; \d+ of (\d+) port registers over$", text)
                if not figures_here:
                    missing.append(f"{report}: clocks {name} unparsed: {text}")
                    continue
                prefix = "signoff_port_skew_" + "_".join(found.groups())
                put(f"{prefix}_ns", figures_here.group(1))
                put(f"{prefix}_registers", figures_here.group(2))
        text = items.get(("routing", "opens"))
        found = re.match(r"\d+ of (\d+) signal nets open", text) if text else None
        if found:
            put("signoff_signal_nets", found.group(1))
        else:
            missing.append(f"{report}: routing opens")
    table = need(out / "power" / "instances.tsv")
    if table:
        breakdown = subprocess.run([sys.executable, str(repository / "flow" / "power_breakdown.py"), str(table)],
                                   capture_output=True, text=True, check=True).stdout
        for line in breakdown.splitlines():
            found = re.match(r"(SRAMs|clock network|registers|hold buffers|logic)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
            if found:
                put(f"power_group_{found.group(1).replace(' ', '_')}", f"{found.group(5)} {found.group(2)}")
            found = re.match(r"(standard cells|Liberty total)\s+([\d.]+)$", line)
            if found:
                put(f"power_{found.group(1).replace(' ', '_')}", found.group(2))
        # The clock network without the tree's delay buffers, as the breakdown grouped it before they were counted in it.
        with open(table) as rows:
            reader = csv.reader(rows, delimiter="\t")
            next(reader)
            delay_buffers = [float(row[5]) for row in reader if row[0].startswith("delaybuf")]
        put("power_delay_buffers", f"{sum(delay_buffers) * 1e3:.3f} {len(delay_buffers)}")


if __name__ == "__main__":
    main()
