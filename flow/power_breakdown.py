#!/usr/bin/env python3
"""Power of sign-off's instance table by group and for the largest instances."""
import argparse
import collections
import re
import sys

GROUPS = ["SRAMs", "clock network", "registers", "hold buffers", "logic"]


def group_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "SRAMs"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|delaybuf|clk_pin_buffer|reg_clk_pin_buffer)", instance) \
            or instance.endswith("_split"):
        return "clock network"
    if re.match(r"(SDF|DFF|DLL|DHL|DLH)", cell):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--masters", type=int, default=25)
    arguments = parser.parse_args()

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(float)
    masters = collections.defaultdict(lambda: [0, 0.0, 0.0])
    instances = []
    with open(arguments.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{arguments.table}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"{arguments.table}:{number}: unparsed line")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            entry = totals[group_of(instance, cell)]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
            entry[3] += total
            # Synthesis flattens the logic into unnamed cells; registers, gates and macros keep their unit's name.
            if "." in instance:
                units[re.sub(r"\[.*", "", ".".join(instance.split(".")[:2]))] += total
            instances.append((total, instance, cell))
            if not cell.startswith("fakeregfile"):
                master = masters[cell]
                master[0] += 1
                master[1] += internal
                master[2] += total
    if not instances:
        sys.exit(f"{arguments.table}: no instances")

    standard = sum(entry[3] for name, entry in totals.items() if name != "SRAMs")
    print(f"{'group':15s} {'cells':>7s} {'dynamic mW':>11s} {'leakage mW':>11s} {'total mW':>9s}")
    for name in GROUPS:
        count, dynamic, leakage, total = totals[name]
        print(f"{name:15s} {count:7d} {dynamic * 1e3:11.3f} {leakage * 1e3:11.4f} {total * 1e3:9.3f}")
    print(f"{'standard cells':15s} {'':7s} {'':11s} {'':11s} {standard * 1e3:9.3f}")
    print(f"{'Liberty total':15s} {'':7s} {'':11s} {'':11s} {(standard + totals['SRAMs'][3]) * 1e3:9.3f}")
    print()
    print("largest units by their named cells (registers, gates, macros), mW")
    for unit, total in sorted(units.items(), key=lambda item: -item[1])[:arguments.largest]:
        print(f"  {unit:32s} {total * 1e3:8.3f}")
    print()
    print("largest standard-cell masters, mW")
    print(f"  {'master':28s} {'cells':>7s} {'internal':>9s} {'total':>9s} {'share %':>8s}")
    for cell, (count, internal, total) in sorted(masters.items(), key=lambda item: -item[1][2])[:arguments.masters]:
        print(f"  {cell:28s} {count:7d} {internal * 1e3:9.3f} {total * 1e3:9.3f} {100 * total / standard:8.2f}")
    print()
    print("largest instances, mW")
    for total, instance, cell in sorted(instances, reverse=True)[:arguments.largest]:
        print(f"  {instance:48s} {cell:24s} {total * 1e3:8.4f}")


if __name__ == "__main__":
    main()
