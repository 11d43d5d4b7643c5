"""Plans the release 2.1 edit on release 2.0.1's routed netlist: finds the nets that the new logic taps, picks spare
cells near them and writes the connections as a Tcl list for eco/eco2.tcl."""
import argparse
import glob
import gzip
import random
import re
import sys

# Spare roles of a group and the function that this edit uses them for
ROLE_MASTER = {"nand": "NAND2x1", "nor": "NOR2x1", "ao": "AO21x1", "oa": "OA21x2", "mux": "AO22x1", "xor": "XOR2x1",
               "buf": "BUFx2", "inv0": "INVx1", "inv1": "INVx1", "flop": "SDFHx1"}
OUTPUTS = {"Y", "QN", "Q", "L", "H", "GCLK"}


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
    for match in cell_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        connections = {pin.group(1): pin.group(2).strip().lstrip("\\") for pin in pin_pattern.finditer(pins)}
        cells[name.lstrip("\\")] = (master, connections)
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_locations(path):
    text = open(path).read()
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for entry in components.split(";"):
        match = pattern.search(entry)
        if match:
            locations[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return locations


def read_functions(liberty_folder):
    functions = {}
    for path in glob.glob(f"{liberty_folder}/*_TT_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + (following.start() if following else len(text) - start)]
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                section = body[pin.end():pin.end() + 3000]
                function = re.search(r"^\s*function\s*:\s*\"([^\"]+)\"", section, re.M)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
                if function and direction and direction.group(1) == "output":
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


# CLAMP SELECTS
# A branch's clamp select is found by simulating the cone of its code registers from its sum registers, with random
# sums and sums near both limits, against the RTL's rule. The net that equals the select, or its inverse, is taken;
# sign-off's equivalence check proves the choice.
def find_clamp_select(netlist, functions, branch, part, samples=4096):
    cells, drivers, loads = netlist
    mask = (1 << samples) - 1
    drop = 18 if branch % 2 else 10
    prefix = f"u_bank.u_branch{branch}."
    sums = sorted((name for name in cells if name.startswith(f"{prefix}sum_{part}[")),
                  key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    width = len(sums)
    generator = random.Random(branch * 2 + (part == "q"))
    values = []
    for _ in range(samples):
        aim = generator.choice([None, generator.randint(-140, 140), generator.randint(-129, -126), generator.randint(126, 129)])
        if aim is None:
            value = generator.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        else:
            value = (aim << drop) + generator.randint(-(1 << drop), 1 << drop)
        values.append(max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value)))
    clamp = 0
    for index, value in enumerate(values):
        rounded = (value + (1 << (drop - 1)) - (1 if value < 0 else 0)) >> drop
        if rounded < -127 or rounded > 127:
            clamp |= 1 << index

    known = {}
    for bit, register in enumerate(sums):
        word = sum(((value >> bit) & 1) << index for index, value in enumerate(values))
        known[cells[register][1]["QN"]] = ~word & mask
    order = []
    seen = set()
    free = set()

    def visit(net):
        if net in seen or net in known:
            return
        seen.add(net)
        if net not in drivers:
            free.add(net)
            return
        name, output = drivers[net]
        master, connections = cells[name]
        if master.startswith(("SDF", "DFF", "TIE")):
            free.add(net)
            return
        for pin, input_net in connections.items():
            if pin != output:
                visit(input_net)
        order.append(net)

    codes = [name for name in cells if name.startswith(f"{prefix}code_{part}[")]
    for code in codes:
        visit(cells[code][1]["D"])
    tainted = set(free)
    for net in order:
        name, output = drivers[net]
        connections = cells[name][1]
        if any(connections[pin] in tainted for pin in connections if pin != output):
            tainted.add(net)
            continue
        expression = functions[cells[name][0]][output].replace("!", " ~").replace("*", " & ").replace("+", " | ")
        known[net] = eval(expression, {}, {pin: known[connections[pin]] for pin in connections if pin != output}) & mask
    inverse = [net for net in order if net not in tainted and known[net] == ~clamp & mask]
    direct = [net for net in order if net not in tainted and known[net] == clamp]
    # A buffered copy with few loads is preferred, since the new pin then slows the fewest code registers.
    def cost(net):
        return (not cells[drivers[net][0]][0].startswith("BUF"), len(loads[net]))

    if inverse:
        return min(inverse, key=cost), "inverse"
    if direct:
        return min(direct, key=cost), "direct"
    sys.exit(f"plan: no net of branch {branch} {part} equals its clamp select")


# SPARE CELLS
class Spares:
    def __init__(self, cells, locations):
        self.groups = {}
        for name in cells:
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if match and match.group(2) in ROLE_MASTER:
                self.groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
        self.location = {group: locations[roles["flop"]] for group, roles in self.groups.items()}
        self.used = {}

    def free(self, role):
        return [group for group in self.groups if role in self.groups[group] and self.groups[group][role] not in self.used]

    def nearest(self, role, point, count):
        return sorted(self.free(role), key=lambda group: distance(self.location[group], point))[:count]

    def take_group(self, role, group, function):
        name = self.groups[group][role]
        if name in self.used:
            sys.exit(f"plan: {name} is used twice")
        self.used[name] = (role, function)
        return name

    def take(self, role, near, function):
        free = [group for group in self.groups if role in self.groups[group] and self.groups[group][role] not in self.used]
        if not free:
            sys.exit(f"plan: no spare {role} left")
        group = min(free, key=lambda group: min(distance(self.location[group], point) for point in near))
        name = self.groups[group][role]
        self.used[name] = (role, function)
        return name


def group_of(spare):
    return int(spare.split("_")[1])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def midpoint(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist)
    cells, drivers, loads = netlist
    locations = read_locations(arguments.def_file)
    functions = read_functions(arguments.liberty)
    spares = Spares(cells, locations)
    edits = []
    notes = []

    def connect(cell, pins, comment):
        edits.append((comment, cell, pins))

    def register(pattern):
        found = [name for name in cells if re.fullmatch(pattern, name) and cells[name][0].startswith("SDF")]
        if len(found) != 1:
            sys.exit(f"plan: {len(found)} registers match {pattern}")
        return found[0]

    def pin_net(cell, pin):
        return cells[cell][1][pin]

    def driver_of(net, masters):
        name = drivers[net][0]
        if not cells[name][0].startswith(masters):
            sys.exit(f"plan: {net} is driven by {cells[name][0]}, expected {masters}")
        return name

    def place_of_net(net):
        return locations[drivers[net][0]]

    # STAGE FLOPS
    # Each select feeds one spare cell in the group nearest to a pin of its net: a buffer for an active-low select, an
    # inverter for an active-high one. The select's own path to its code registers then sees one small pin, and the
    # spare cell drives the wire to the stage flop. Two OA21 with tied inputs (ANDs of the inverted
    # selects) on the way and a NAND2 beside the flop give the OR of all four.
    stage_flops = []
    for pair in range(4):
        taps = []
        for branch in (2 * pair, 2 * pair + 1):
            for part in "iq":
                net, sense = find_clamp_select(netlist, functions, branch, part)
                pins = [locations[name] for name, _ in loads[net]] + [place_of_net(net)]
                notes.append(f"branch {branch} {part}: clamp select {'inverted ' if sense == 'inverse' else ''}on {net}, "
                             f"driven at {place_of_net(net)}")
                role = "buf" if sense == "inverse" else "inv0"
                tap = spares.take(role, pins, f"clamp select of branch {branch} {part}")
                quiet = f"eco2_quiet{branch}{part}"
                connect(tap, [("A", net), ("Y", quiet)], f"branch {branch} {part}: tap of the clamp select, active low")
                taps.append((quiet, spares.location[group_of(tap)], f"{branch}{part}"))
        # Flop, pairing and OA21 groups are chosen for the shortest longest wire from a tap through its OA21 to the
        # flop, among the groups nearest to the pair's code registers.
        code_registers = [locations[name] for name in cells if re.match(rf"u_bank\.u_branch[{2 * pair}{2 * pair + 1}]\.code_", name)]
        best = None
        for flop_group in spares.nearest("flop", midpoint(code_registers), 5):
            flop_place = spares.location[flop_group]
            for pairing in [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]:
                chosen = []
                longest = 0
                for a, b in pairing:
                    def reach(group):
                        return max(distance(taps[a][1], spares.location[group]), distance(taps[b][1], spares.location[group])) \
                            + distance(spares.location[group], flop_place)
                    group = min((group for group in spares.nearest("oa", flop_place, 12) if group not in chosen), key=reach)
                    chosen.append(group)
                    longest = max(longest, reach(group))
                if best is None or longest < best[0]:
                    best = (longest, flop_group, pairing, chosen)
        longest, flop_group, pairing, chosen = best
        flop = spares.take_group("flop", flop_group, f"u_bank.clip_stage[{pair}]")
        flop_place = spares.location[flop_group]
        notes.append(f"stage {pair}: longest wire from a tap through its OA21 to the flop about {longest:.0f} um")
        halves = []
        for half, ((a, b), group) in enumerate(zip(pairing, chosen)):
            gate = spares.take_group("oa", group, f"no clamp on {taps[a][2]} or {taps[b][2]}")
            net = f"eco2_pair{pair}_quiet{half}"
            connect(gate, [("A1", taps[a][0]), ("A2", taps[a][0]), ("B", taps[b][0]), ("Y", net)],
                    f"pair {pair}: neither {taps[a][2]} nor {taps[b][2]} clamps")
            halves.append(net)
        gate = spares.take("nand", [flop_place], f"stage {pair} input")
        connect(gate, [("A", halves[0]), ("B", halves[1]), ("Y", f"eco2_stage{pair}_d")], f"pair {pair}: any clamp")
        stage_flops.append((flop, f"eco2_stage{pair}_d", f"eco2_stage{pair}_n", "bank", f"u_bank.clip_stage[{pair}]"))

    # REGISTER ANCHORS
    read_data = {bit: register(rf"u_csr_core\.read_data\[{bit}\]\$\w+") for bit in (0, 8, 9)}
    select = {index: register(rf"u_csr_port\.select\[{index}\]\$\w+") for index in (0, 1, 19)}
    enable0 = register(r"u_config\.enable\[0\]\$\w+")
    write_data0 = register(r"u_csr_port\.write_data\[0\]\$\w+")

    # read_data[k] loads access ? read : hold through an AOI21 whose B input is low unless the access reads a 0.
    read_term = {}
    for bit, name in read_data.items():
        gate = driver_of(pin_net(name, "D"), "AOI21")
        if pin_net(gate, "A1") != pin_net(name, "QN"):
            sys.exit(f"plan: {gate} does not hold {name}")
        read_term[bit] = pin_net(gate, "B")
    access_inputs = [set(cells[driver_of(read_term[bit], "AND5")][1].values()) for bit in (0, 8)]
    common = access_inputs[0] & access_inputs[1] - {read_term[0], read_term[8]}
    if len(common) != 1:
        sys.exit(f"plan: the read terms share {sorted(common)}, expected the access alone")
    access = common.pop()

    # The ID's version bit 8 enters bit 8's read term through the select[0] pin of one gate.
    select0_n = pin_net(select[0], "QN")
    id_pins = []
    stack = [read_term[8]]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        gate, output = drivers[net]
        master, pins = cells[gate]
        if master.startswith("SDF"):
            continue
        for pin, input_net in pins.items():
            if pin == output:
                continue
            if input_net == select0_n:
                id_pins.append((gate, pin, master))
            else:
                stack.append(input_net)
    if len(id_pins) != 1 or not id_pins[0][2].startswith("OA21") or id_pins[0][1] != "B":
        sys.exit(f"plan: the ID term of bit 8 is {id_pins}, expected one OA21 B pin")

    # Write enable of ENABLE: select[1] ORed with the inverted configuration write.
    enable_gate = driver_of(pin_net(enable0, "D"), "OA211")
    reset_n = pin_net(enable_gate, "C")
    write_gate = driver_of(pin_net(enable_gate, "A2"), "OR2")
    write_inputs = [pin_net(write_gate, pin) for pin in ("A", "B")]
    if pin_net(select[1], "QN") not in write_inputs:
        sys.exit(f"plan: {write_gate} does not take select[1]")
    write_n = [net for net in write_inputs if net != pin_net(select[1], "QN")][0]

    # Address decode of select[19] (0x22): addr[3:2] = 0 and addr[1:0] = 2 with accept; select[0] gives addr[5:4] != 0
    # or no accept, and accept itself.
    decode19 = driver_of(pin_net(select[19], "D"), "AO32")
    low_zero = pin_net(decode19, "A2")
    low_two = pin_net(decode19, "A3")
    driver_of(low_zero, "NOR2")
    driver_of(low_two, "AND3")
    decode0 = driver_of(pin_net(select[0], "D"), "OAI22")
    if pin_net(decode0, "A1") != select0_n:
        sys.exit(f"plan: {decode0} does not hold select[0]")
    accept = pin_net(decode0, "A2")
    high_or_idle = pin_net(decode0, "B2")
    driver_of(high_or_idle, "OR3")

    # SELECT FLOP OF 0x02
    anchor = locations[select[19]]
    flop22 = spares.take("flop", [anchor], "u_csr_port.select[22]")
    near22 = spares.location[group_of(flop22)]
    gate = spares.take("nand", [near22], "address 0x02 without its high bits")
    connect(gate, [("A", low_zero), ("B", low_two), ("Y", "eco2_select22_low_n")], "select 0x02: addr[3:0] = 2 and accept")
    gate = spares.take("nor", [near22], "address 0x02 accepted")
    connect(gate, [("A", "eco2_select22_low_n"), ("B", high_or_idle), ("Y", "eco2_select22_load")], "select 0x02: accepted")
    gate = spares.take("nor", [near22], "select 0x02 held")
    connect(gate, [("A", accept), ("B", "eco2_select22_n"), ("Y", "eco2_select22_hold")], "select 0x02: held while idle")
    gate = spares.take("ao", [near22], "select 0x02 next state")
    connect(gate, [("A1", "eco2_select22_load"), ("A2", "eco2_select22_load"), ("B", "eco2_select22_hold"),
                   ("Y", "eco2_select22_d")], "select 0x02: next state")

    # CLIP FLOP
    clip_place = locations[read_data[0]]
    flop_clip = spares.take("flop", [clip_place], "u_config.clip")
    near_clip = spares.location[group_of(flop_clip)]
    stage_place = [spares.location[group_of(flop)] for flop, *_ in stage_flops]
    gate = spares.take("nand", [midpoint(stage_place[0:2])], "stages 0 and 1")
    connect(gate, [("A", "eco2_stage0_n"), ("B", "eco2_stage1_n"), ("Y", "eco2_set01")], "CLIP set: stages 0 or 1")
    gate = spares.take("nand", [midpoint(stage_place[2:4])], "stages 2 and 3")
    connect(gate, [("A", "eco2_stage2_n"), ("B", "eco2_stage3_n"), ("Y", "eco2_set23")], "CLIP set: stages 2 or 3")
    gate = spares.take("ao", [midpoint(stage_place)], "any stage")
    connect(gate, [("A1", "eco2_set01"), ("A2", "eco2_set01"), ("B", "eco2_set23"), ("Y", "eco2_set")], "CLIP set: any stage")
    gate = spares.take("ao", [near_clip], "no CLIP write")
    connect(gate, [("A1", write_n), ("A2", write_n), ("B", "eco2_select22_n"), ("Y", "eco2_clip_write_n")],
            "CLIP clear: no write to 0x02")
    gate = spares.take("nor", [near_clip], "CLIP clear")
    connect(gate, [("A", "eco2_clip_write_n"), ("B", pin_net(write_data0, "QN")), ("Y", "eco2_clip_clear")],
            "CLIP clear: write to 0x02 with bit 0 set")
    gate = spares.take("nor", [near_clip], "CLIP held")
    connect(gate, [("A", "eco2_clip_n"), ("B", "eco2_clip_clear"), ("Y", "eco2_clip_hold")], "CLIP held unless cleared")
    gate = spares.take("oa", [near_clip], "CLIP next state")
    connect(gate, [("A1", "eco2_set"), ("A2", "eco2_clip_hold"), ("B", reset_n), ("Y", "eco2_clip_d")],
            "CLIP next state: set or held, and not in reset")

    # READ DATA AND ID
    gate = spares.take("oa", [locations[read_data[0]]], "read of CLIP")
    connect(gate, [("A1", "eco2_select22_n"), ("A2", "eco2_clip_n"), ("B", read_term[0]), ("Y", "eco2_read0")],
            "read data bit 0: CLIP when 0x02 is selected")
    connect(drivers[pin_net(read_data[0], "D")][0], [("B", "eco2_read0")], "read data bit 0: new term")
    gate = spares.take("oa", [locations[read_data[9]]], "ID version bit 9")
    connect(gate, [("A1", select0_n), ("A2", select0_n), ("B", read_term[9]), ("Y", "eco2_read9")],
            "read data bit 9: ID version 0x02")
    connect(drivers[pin_net(read_data[9], "D")][0], [("B", "eco2_read9")], "read data bit 9: new term")
    connect(id_pins[0][0], [("B", access)], "read data bit 8: ID version bit 8 cleared, the gate keeps the access term")

    # FLOPS: CLOCK LEAF AND CHAIN
    families = {"bank": r"clknet_leaf_\d+_bank_clock", "regs": r"clknet_leaf_\d+_clk_pin\d+_regs",
                "reg_clk": r"clknet_\d+_\d+_\d+_reg_clk_pin\d+"}
    flops = stage_flops + [(flop22, "eco2_select22_d", "eco2_select22_n", "reg_clk", "u_csr_port.select[22]"),
                           (flop_clip, "eco2_clip_d", "eco2_clip_n", "regs", "u_config.clip")]
    chained = set()
    for flop, data, output, family, rtl_name in flops:
        place = locations[flop]
        leaves = [net for net in loads if re.fullmatch(families[family], net)]
        leaf = min(leaves, key=lambda net: distance(locations[drivers[net][0]], place))
        members = [name for name in cells if cells[name][0].startswith("SDF") and re.fullmatch(families[family], cells[name][1].get("CLK", ""))
                   and name not in chained and not name.startswith("spare_")]
        following = min(members, key=lambda name: distance(locations[name], place))
        chained.add(following)
        link = pin_net(following, "SI")
        connect(flop, [("CLK", leaf), ("D", data), ("SE", pin_net(following, "SE")), ("SI", link), ("QN", output)],
                f"{rtl_name}: clock {leaf}, chained ahead of {following}")
        connect(following, [("SI", output)], f"{rtl_name}: chain continues")
        notes.append(f"{rtl_name} on {flop}: clock leaf {leaf}, scan ahead of {following}")

    # OUTPUT
    # The database keeps the netlist's escaped brackets.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(arguments.output, "w") as plan:
        plan.write("# Generated by eco/eco2_plan.py from the routed netlist and DEF of release 2.0.1; do not edit.\n")
        for note in notes:
            plan.write(f"# {note}\n")
        plan.write("set eco_spares {\n")
        for name, (role, function) in sorted(spares.used.items()):
            plan.write(f"  {{{name}}} {{{role} {{{function}}}}}\n")
        plan.write("}\nset eco_edits {\n")
        for comment, cell, pins in edits:
            pairs = " ".join(f"{pin} {{{escaped(net)}}}" for pin, net in pins)
            plan.write(f"  {{{escaped(cell)}}} {{{pairs}}} {{{comment}}}\n")
        plan.write("}\n")
    print(f"plan: {len(spares.used)} spare cells, {len(edits)} edits, written to {arguments.output}")


if __name__ == "__main__":
    main()
