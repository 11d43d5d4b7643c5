import re
import sys

# Worst slacks that the stage reports give, by the corner and side that each stands for
figures = {"wns_ps": "setup_SS", "hold_wns_ps": "hold_FF", "hold_wns_SS_ps": "hold_SS"}

# The recovery stages' floors lie 0.05 ps under the slack that they start from, to the reports' 0.1 ps.
floor_offset = 0.05


def fail_input(detail):
    print(f"FAIL input: {detail}")
    print("RESULT recovery_floors FAIL")
    return 1


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"(\w+) (\S+)\n?", line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            values[match[1]] = match[2]
    for name in figures:
        if name not in values or not re.fullmatch(r"-?\d+\.\d", values[name]):
            raise ValueError(f"{path} gives no {name}")
    return {name: float(values[name]) for name in figures}


def main(before_path, after_path):
    try:
        before = read_report(before_path)
        after = read_report(after_path)
    except (OSError, ValueError) as error:
        return fail_input(str(error))

    failures = 0
    results = []
    for name, item in figures.items():
        floor = before[name] - floor_offset
        if after[name] < floor:
            print(f"FAIL {item}: {after[name]:.1f} ps after the recovery, {floor - after[name]:.1f} ps under its floor of "
                  f"{floor:.2f} ps")
            failures += 1
        results.append(f"{item}_ps {after[name]:.1f} {item}_floor_ps {floor:.2f}")
    verdict = "FAIL" if failures else "PASS"
    print(f"RESULT recovery_floors {verdict} {' '.join(results)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
