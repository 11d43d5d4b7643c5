#!/usr/bin/env python3
"""Puts measured figures into the draft of the integration notes; every {{token}} but release_commit must be filled."""
import re
import sys
from pathlib import Path

LEFT = {"release_commit", "run"}


def load(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


class Figures:
    def __init__(self, figures):
        self.figures = figures

    def raw(self, name):
        if name not in self.figures:
            sys.exit(f"fill: no figure {name}")
        return self.figures[name]

    def field(self, name, index=0):
        return self.raw(name).split()[index]

    def number(self, name, index=0):
        return float(self.field(name, index))


def trim(value, places=3):
    text = f"{value:.{places}f}"
    # Only a fraction loses its trailing zeros: 100 C stays 100.
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def grouped(value, places=1):
    return f"{value:,.{places}f}"


def signed(value, places=1):
    return f"{value:+,.{places}f}"


def span(text, places=1):
    low, high = (float(part) for part in text.split("-"))
    return f"{low:.{places}f} to {high:.{places}f}"


def expect(condition, what):
    if not condition:
        sys.exit(f"fill: {what}")


WORDS = {6: "six", 10: "ten"}


def tokens(f):
    t = {}
    n = f.number

    # OUTLINE
    expect(trim(n("lef_width_um")) == trim(n("die_width_um")) and trim(n("lef_height_um")) == trim(n("die_height_um")),
           "the abstract's outline differs from the database's")
    t["die_width"] = trim(n("die_width_um"))
    t["die_height"] = trim(n("die_height_um"))
    t["die_area"] = trim(n("die_area_um2"), 1) if n("die_area_um2") % 1 else grouped(n("die_area_um2"), 0)
    if "," not in t["die_area"] and n("die_area_um2") >= 1000:
        t["die_area"] = grouped(n("die_area_um2"), 1)
    t["core_width"] = trim(n("core_width_um"))
    t["core_height"] = trim(n("core_height_um"))
    margins = {f.raw(f"core_margin_{side}_um") for side in ("west", "south", "east", "north")}
    expect(len(margins) == 1, f"core margins differ: {margins}")
    t["core_margin"] = trim(float(margins.pop()))
    t["placed_cells"] = f"{int(n('signoff_placed_cells')):,}"
    t["cell_area"] = grouped(n("signoff_cell_area_um2"), 1)
    t["utilisation"] = f"{n('signoff_utilisation_pct'):.2f}"
    for pair, lanes in (("north", (0, 1)), ("south", (2, 3))):
        ys = {f.raw(f"macro_lane{lane}_y") for lane in lanes}
        expect(len(ys) == 1, f"the {pair} pair's SRAMs are not level")
        t[f"macro_{pair}_y"] = span(ys.pop(), 2)
    expect(all(f.raw(f"macro_lane{lane}_master") == "fakeregfile_128x64" for lane in range(4)), "macro masters")

    # PINS
    depths = {f.raw(f"lef_pins_{edge}_depth_um") for edge in ("west", "east", "north")}
    expect(len(depths) == 1, f"pin depths differ: {depths}")
    t["pin_depth"] = trim(float(depths.pop()))
    expect(f.raw("lef_pins_south") == "0", "pins on the south edge")
    for edge, layer in (("west", "M6"), ("east", "M4"), ("north", "M5")):
        expect(f.raw(f"lef_pins_{edge}_layers") == layer, f"{edge} pins not on {layer}")
        expect(f.raw(f"lef_pins_{edge}") == f.raw(f"pins_{edge}"), f"{edge} pin count differs between LEF and database")
        t[f"pins_{edge}"] = f.raw(f"lef_pins_{edge}")
    t["west_north"] = span(f.raw("lef_pins_west_north_range_um"))
    t["west_south"] = span(f.raw("lef_pins_west_south_range_um"))
    t["sc_valid_y"] = f"{n('lef_pin_sc_valid_y_um'):.1f}"
    t["east_range"] = span(f.raw("lef_pins_east_range_um"))
    t["north_range"] = span(f.raw("lef_pins_north_range_um"))
    t["clk_x"] = f"{n('lef_pin_clk_x_um'):.1f}"
    t["reg_clk_x"] = f"{n('lef_pin_reg_clk_x_um'):.1f}"
    expect(f.raw("pins_east_last") == "dac_valid", "dac_valid is not the northmost east pin")
    order = f.raw("pins_north_order").split(",")
    expect(order[:8] == [f"{kind}[{chain}]" for chain in range(4) for kind in ("scan_in", "scan_out")],
           "chains 0 to 3 do not open the north edge")
    expect(sorted(order[-8:]) == sorted(f"{kind}[{chain}]" for chain in range(4, 8) for kind in ("scan_in", "scan_out")),
           "chains 4 to 7 do not close the north edge")

    # SUPPLIES
    for net in ("VDD", "VSS"):
        expect(f.raw(f"lef_{net}_pins") == "10" and f.raw(f"lef_{net}_layers") == "M9", f"{net} pins")
    widths = {f.raw("lef_VDD_width_um"), f.raw("lef_VSS_width_um")}
    pitches = {f.raw("lef_VDD_pitch_um"), f.raw("lef_VSS_pitch_um")}
    ys = {f.raw("lef_VDD_y_um"), f.raw("lef_VSS_y_um")}
    expect(len(widths) == 1 and len(pitches) == 1 and len(ys) == 1, "VDD and VSS pins differ in shape")
    t["supply_width"] = trim(float(widths.pop()))
    t["supply_pitch"] = trim(float(pitches.pop()))
    t["supply_y"] = " to ".join(trim(float(part)) for part in ys.pop().split("-"))
    t["vss_x"] = trim(n("lef_VSS_first_x_um"))
    t["vdd_x"] = trim(n("lef_VDD_first_x_um"))
    grid = {layer: f.raw(f"grid_VDD_{layer}").split() for layer in ("M5", "M6", "M7", "M8", "M9")}
    pitch = {layer: trim(float(fields[fields.index("pitch") + 1])) for layer, fields in grid.items()}
    expect(pitch["M6"] == pitch["M7"] and pitch["M8"] == pitch["M9"], f"grid pitches {pitch}")
    t["grid_M5"], t["grid_M6"], t["grid_M8"] = pitch["M5"], pitch["M6"], pitch["M8"]
    expect(f.raw("grid_VDD_followpins") == "M1,M2", "rails not on M1 and M2")

    # ROUTING
    used = sorted(int(name[len("signoff_wire_length_M"):-len("_um")]) for name, value in f.figures.items()
                  if re.fullmatch(r"signoff_wire_length_M\d_um", name) and float(value) > 0)
    expect(used, "no wire length by layer from sign-off")
    t["signal_layers"] = f"M{used[0]} to M{used[-1]}"
    expect(f.raw("lef_obs_metals") == ",".join(f"M{i}" for i in range(1, 10)), "obstruction layers")
    expect("," not in f.raw("lef_obs_bottom_um"), "obstructions start at different heights")
    t["obs_bottom"] = trim(n("lef_obs_bottom_um"))
    expect(f.raw("lef_halo") == "no", "the abstract sets a halo")

    # CLOCKS
    for corner in ("SS", "FF"):
        for clock in ("clk", "reg_clk"):
            t[f"cap_{clock}_{corner}"] = f"{n(f'lib_{corner}_cap_{clock}'):.2f}"
        t[f"lib_tree_clk_{corner}"] = span(f.raw(f"lib_{corner}_tree_clk"))
        t[f"lib_tree_reg_clk_{corner}"] = span(f.raw(f"lib_{corner}_tree_reg_clk"))
    pins = {(f.raw(f"slew_{c}_func_pins"), f.raw(f"slew_{c}_shift_pins")) for c in ("SS", "TT", "FF")}
    expect(len(pins) == 1 and len(pins_pair := pins.pop()) == 2 and pins_pair[0] == pins_pair[1],
           "tree pin counts differ between corners or modes")
    t["tree_pins_func"] = f"{int(pins_pair[0]):,}"
    idle_pins = {f.raw(f"slew_{c}_idle_pins") for c in ("SS", "TT", "FF")}
    expect(len(idle_pins) == 1, "idle tree pin counts differ")
    t["tree_pins_idle"] = f"{int(idle_pins.pop()):,}"
    for name in f.figures:
        expect(not (name.startswith("tree_") and name.endswith("_estimate") and f.raw(name) != "0"),
               f"{name}: the clock-tree check ran on estimated parasitics")
    differences = []
    for corner in ("SS", "TT", "FF"):
        for clock in ("clk", "reg_clk"):
            a = [float(x) for x in f.raw(f"tree_{corner}_func_{clock}").split()]
            b = [float(x) for x in f.raw(f"tree_{corner}_shift_{clock}").split()]
            differences += [abs(x - y) for x, y in zip(a, b)]
        differences.append(abs(n(f"slew_{corner}_func") - n(f"slew_{corner}_shift")))
    if max(differences) == 0:
        t["func_shift_sentence"] = "On run {{run}} ``func`` and ``shift`` give the same figures at every corner."
    else:
        t["func_shift_sentence"] = (f"On run {{{{run}}}} ``func`` and ``shift`` differ by at most {max(differences):.1f} ps at "
                                    "any corner, and the table gives ``func``.")
    for corner in ("SS", "TT", "FF"):
        t[f"tree_{corner}_clk"] = ", ".join(f.raw(f"tree_{corner}_func_clk").split())
        t[f"tree_{corner}_idle"] = ", ".join(f.raw(f"tree_{corner}_idle_clk").split())
        t[f"tree_{corner}_reg_clk"] = ", ".join(f.raw(f"tree_{corner}_func_reg_clk").split())
        t[f"slew_{corner}"] = f"{max(n(f'slew_{corner}_func'), n(f'slew_{corner}_shift')):.1f}"
    places = {f.field(f"slew_{c}_func", 1) for c in ("SS", "TT", "FF")}
    margin = 60 - n("slew_SS_func")
    if len(places) == 1:
        t["slew_place_sentence"] = (f"The worst slew is at ``{places.pop()}`` at every corner, {margin:.1f} ps inside "
                                    "the kit's 60 ps at SS, where release 1.x left 0.7 ps.")
    else:
        where = ", ".join(f"``{f.field(f'slew_{c}_func', 1)}`` at {c}" for c in ("SS", "TT", "FF"))
        t["slew_place_sentence"] = (f"The worst slew is at {where}, {margin:.1f} ps inside the kit's 60 ps at SS, where "
                                    "release 1.x left 0.7 ps.")
    t["slew_SS_idle"] = f"{n('slew_SS_idle'):.1f}"
    t["signoff_clock_slew"] = f"{n('signoff_clock_slew_ps'):.1f}"
    arrivals = {clock: ", ".join(f"{n(f'func_{c}_mean_arrival_{clock}'):.1f}" for c in ("SS", "TT", "FF"))
                for clock in ("clk", "reg_clk")}
    t["signoff_clock_sentence"] = (
        f"The {{{{run}}}} sign-off also reports a clock skew of {1000 * n('signoff_clock_skew_ns'):.1f} ps and a spread of "
        f"{1000 * n('signoff_port_skew_func_SS_clk_ns'):.1f} ps over the "
        f"{int(f.raw('signoff_port_skew_func_SS_clk_registers')):,} port registers on ``clk`` at SS in ``func`` "
        f"({1000 * n('signoff_port_skew_shift_SS_clk_ns'):.1f} ps over "
        f"{int(f.raw('signoff_port_skew_shift_SS_clk_registers')):,} in ``shift``). Static timing of {{{{run}}}} with "
        f"sign-off's parasitics gives mean arrivals over the registers of {arrivals['clk']} ps on ``clk`` and "
        f"{arrivals['reg_clk']} ps on ``reg_clk`` (SS, TT, FF).")
    for corner in ("SS", "TT", "FF"):
        t[f"match_{corner}"] = f"{80 - n(f'tree_{corner}_func_clk', 1):.1f}"
    t["spine_SS"] = f"{350 - n('tree_SS_func_clk', 0):.1f}"

    # PORT BUDGETS
    start, end = f.field("func_SS_sc_setup", 1), f.field("func_SS_sc_setup", 2)
    lane = re.match(r"u_lane(\d)\.capture_valid", end)
    t["budget_sc"] = signed(n("func_SS_sc_setup"))
    t["budget_sc_path"] = (f"``{start}`` into the capture flop of lane {lane.group(1)}" if lane
                           else f"``{start}`` into ``{end}``")
    t["budget_dac"] = signed(n("func_SS_dac_setup"))
    t["budget_dac_path"] = f"``{f.field('func_SS_dac_setup', 2)}``"
    t["budget_csr_in"] = signed(n("func_SS_csr_in_setup"))
    t["budget_csr_out"] = signed(n("func_SS_csr_out_setup"))
    t["budget_crossing"] = signed(n("func_SS_crossing_reg_clk_to_clk"))
    usual = span(f.raw("lib_SS_input_cap_usual"), 2)
    outliers = f.raw("lib_SS_input_cap_outliers")
    sentence = f"Input loads in the {{{{run}}}} Liberty view at SS are {usual} fF"
    if outliers != "none":
        parts = []
        for item in outliers.split(","):
            port, cap = item.split("=")
            inside = f.raw(f"input_inside_{port}").split(",")
            parts.append(f"``{port}`` at {float(cap):.2f} fF, whose input buffer sits about "
                         f"{max(float(x) for x in inside):.0f} um inside its edge")
        sentence += ", except " + " and ".join(parts)
    t["input_load_sentence"] = sentence + "."
    for corner in ("SS", "FF"):
        p = f"arc_model_{corner}"
        t[f"arc_{corner}_sc_data"] = f"{n(p + '_sc_data_setup'):.1f}, {n(p + '_sc_data_hold'):.1f}"
        t[f"arc_{corner}_sc_valid"] = f"{n(p + '_sc_valid_setup'):.1f}, {n(p + '_sc_valid_hold'):.1f}"
        t[f"arc_{corner}_csr_in"] = f"{n(p + '_csr_in_setup'):.1f}, {n(p + '_csr_in_hold'):.1f}"
        for group in ("dac", "csr_out"):
            for kind in ("late", "early"):
                t[f"arc_{corner}_{group}_{kind}"] = span(f.raw(f"{p}_{group}_{kind}"))
    t["hold_FF"] = signed(n("func_FF_hold_wns"))
    t["hold_SS"] = signed(n("func_SS_hold_wns"))
    t["views_early_worst"] = f"{max(n('views_compare_SS_early'), n('views_compare_FF_early')):.2f}"

    # POWER
    standard = n("power_standard_cells")
    liberty = n("power_group_SRAMs")
    clock_network = n("power_group_clock_network")
    delay_buffers = n("power_delay_buffers")
    t["power_standard"] = f"{standard:.2f}"
    t["power_clock"] = f"{clock_network:.2f}"
    own = float(re.search(r"workload_mw ([\d.]+)", f.raw("idle_power_full_load")).group(1))
    expect("parasitics spef" in f.raw("idle_power_full_load"), "the own full-load figure rests on estimated parasitics")
    t["own_full_load"] = f"{own:.3f}"
    t["power_sram_liberty"] = f"{liberty:.2f}"
    t["power_srams"] = f"{liberty + 4 * 3.6:.2f}"
    t["power_block"] = f"{n('signoff_power_mw'):.2f}"
    expect(abs(n("signoff_power_mw") - (standard + liberty + 14.4)) < 0.02,
           "sign-off's block power is not its standard cells, SRAMs and 14.4 mW")
    idle = re.search(r"ratio_pct ([\d.]+) idle_mw ([\d.]+)", f.raw("result_idle_power"))
    expect(f.raw("result_idle_power").startswith("PASS"), "the idle-power check did not pass")
    t["idle_mw"] = idle.group(2)
    t["idle_pct"] = idle.group(1)
    t["ir_vdd"] = f"{n('signoff_ir_drop_VDD_pct'):.2f}"
    t["ir_vss"] = f"{n('signoff_ir_drop_VSS_pct'):.2f}"
    own_ir = re.search(r"vdd_pct ([\d.]+) vss_pct ([\d.]+)", f.raw("result_ir_drop"))
    t["own_ir_vdd"], t["own_ir_vss"] = own_ir.groups()
    t["power_clock_note"] = (
        f"{{{{run}}}}'s {clock_network:.2f} mW in the clock network counts the tree's delay buffers (``delaybuf_*``), as "
        f"R7's 4.64 mW did, and without them {{{{run}}}}'s clock network draws {clock_network - delay_buffers:.2f} mW.")
    gap = abs(own - standard)
    t["own_full_load_relation"] = (f"lies within {gap:.2f} mW of sign-off's standard-cell part" if gap >= 0.005
                                   else "equals sign-off's standard-cell part")
    places = {f.raw(f"signoff_ir_drop_{net}_at") for net in ("VDD", "VSS")}
    for net in ("VDD", "VSS"):
        expect(f"{n(f'signoff_ir_drop_{net}_pct'):.2f}" == t[f"ir_{net.lower()}"], f"sign-off's {net} drop differs")
    sram = [re.fullmatch(r"u_lane(\d)\.u_delay_line\.u_sram\.u_macro", place) for place in places]
    if len(places) == 1 and sram[0]:
        t["ir_place_sentence"] = (f"In {{{{run}}}} the worst drop on both nets is at the SRAM of lane {sram[0].group(1)} "
                                  f"(``{places.pop()}``).")
    else:
        where = " and ".join(f"``{f.raw(f'signoff_ir_drop_{net}_at')}`` on {net}" for net in ("VDD", "VSS"))
        t["ir_place_sentence"] = f"In {{{{run}}}} the worst drop is at {where}."

    # SCAN
    off = int(f.raw("flops_without_scan"))
    names = f.raw("flops_without_scan_names").split(",")
    expect(all("reset_sync" in name for name in names), "a flop off the chains is no synchronizer flop")
    t["flops_off_chain"] = WORDS.get(off, str(off))
    t["spare_flops"] = f.raw("flops_spare")
    rows = {}
    for chain in range(int(f.raw("chains"))):
        clock, length, polarity = f.raw(f"chain{chain}").split()
        rows.setdefault((clock, int(length), polarity), []).append(chain)
    lines = []
    for (clock, length, polarity), chains in sorted(rows.items(), key=lambda item: item[1][0]):
        label = ", ".join(str(chain) for chain in chains)
        each = f"{length:,} each" if len(chains) > 1 else f"{length:,}"
        lines.append(f"   * - {label}\n     - ``{clock}``\n     - {each}\n     - {polarity}")
    t["chain_rows"] = "\n".join(lines)
    expect(int(f.raw("chain_flops")) == int(f.raw("flops_scan_on_design")), "chain flops differ from the scan flops")
    t["chain_flops"] = f"{int(f.raw('chain_flops')):,}"
    t["bypass_count"] = f"{int(f.raw('signoff_crossings_other_rst_n')):,}"
    se = {f.raw("shift_SS_se_pins"), f.raw("shift_FF_se_pins")}
    expect(len(se) == 1, "SE pin counts differ")
    t["se_pins"] = f"{int(se.pop()):,}"
    for corner in ("SS", "FF"):
        t[f"se_setup_clk_{corner}"] = signed(n(f"shift_{corner}_scan_en_setup_clk"))
        t[f"se_setup_reg_clk_{corner}"] = signed(n(f"shift_{corner}_scan_en_setup_reg_clk"))
        t[f"se_hold_{corner}"] = signed(n(f"shift_{corner}_scan_en_hold"))
        t[f"se_slew_{corner}"] = f"{n(f'shift_{corner}_se_slew'):.1f}"
        t[f"se_tree_{corner}"] = f"{n(f'shift_{corner}_se_tree') / 1000:.2f}"

    # VIEWS
    for corner in ("SS", "FF"):
        t[f"lib_{corner}_voltage"] = trim(n(f"lib_{corner}_nom_voltage"), 2)
        t[f"lib_{corner}_temperature"] = trim(n(f"lib_{corner}_nom_temperature"), 0)
    expect(f.raw("views_check") == "PASS", "the views check did not pass")
    t["views_worst"] = f"{n('views_check_worst_ps'):.3f}"

    # CHANGES
    t["xp_cells"] = f"{int(f.raw('cells_xp')):,}"
    t["resize_changed"] = f"{int(f.raw('resize_cells_changed')):,}"
    expect(f.raw("resize_nets_routed") == f.raw("signoff_signal_nets"),
           "size recovery did not route every signal net again")
    t["signal_nets"] = f"{int(f.raw('signoff_signal_nets')):,}"
    t["signoff_setup"] = signed(1000 * n("signoff_setup_slack_ns"))
    t["signoff_hold"] = signed(1000 * n("signoff_hold_slack_ns"))
    tree = re.search(r"insertion_ps ([\d.]+) skew_ps ([\d.]+) slew_ps ([\d.]+)", f.raw("result_clock_tree"))
    t["tree_worst"] = f"{tree.group(1)}, {tree.group(2)} and {tree.group(3)}"
    verdict = f.raw("signoff_verdict")
    t["signoff_clause"] = (" and signed off by the same run" if verdict.startswith("SIGNOFF PASS")
                              else f", whose sign-off run gave {verdict.split(':')[0]}")
    same = []
    if round(n("signoff_die_area_um2")) == 15274:
        same.append("the die (15,274 um2)")
    scan = re.search(r"chains (\d+) flops (\d+) longest (\d+)", f.raw("result_scan_shift"))
    if scan.groups() == ("9", "5646", "696"):
        same.append("the nine scan chains of 5,646 flops, the longest of 696,")
    spares = re.search(r"groups (\d+)", f.raw("result_spare_cells"))
    if spares and spares.group(1) == "62":
        same.append("the 62 spare-cell groups")
    expect(same, "nothing is as in release 3.1")
    listed = ", ".join(same[:-1]) + (" and " if len(same) > 1 else "") + same[-1]
    t["unchanged_sentence"] = f"In {{{{run}}}} {listed} are as in release 3.1."
    return t


def main():
    draft, figures_path, output = sys.argv[1:4]
    t = tokens(Figures(load(figures_path)))
    text = Path(draft).read_text()
    unfilled = set()

    def replace(match):
        name = match.group(1)
        if name in LEFT:
            return match.group(0)
        if name not in t:
            unfilled.add(name)
            return match.group(0)
        return t[name]

    text = re.sub(r"\{\{(\w+)\}\}", replace, text)
    # A token may fill in another, which is left for a later pass.
    text = re.sub(r"\{\{(\w+)\}\}", replace, text)
    Path(output).write_text(text)
    if unfilled:
        sys.exit(f"fill: unfilled {sorted(unfilled)}")


if __name__ == "__main__":
    main()
