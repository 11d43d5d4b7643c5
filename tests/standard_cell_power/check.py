import re
import sys

# The release target
limit_mw = 37.0


def fail_input(detail):
    print(f"FAIL input: {detail}")
    print("RESULT standard_cell_power FAIL")
    return 1


def main(path):
    try:
        with open(path) as figure_file:
            text = figure_file.read()
    except OSError as error:
        return fail_input(f"{path} can't be read ({error.strerror})")

    # One line as the idle-power check writes it, nothing else
    match = re.fullmatch(r"workload_mw (\d+\.\d{3}) corner (\w+) parasitics (spef|estimate)\n", text)
    if not match:
        return fail_input(f"{path} holds no figure of the idle-power check: {text.strip()[:100]!r}")
    figure = float(match[1])
    corner = match[2]

    failures = 0
    if match[3] == "estimate":
        print("FAIL parasitics: the figure is from placement estimates, not from extracted parasitics")
        failures += 1
    if figure > limit_mw:
        print(f"FAIL full_load: standard cells draw {figure:.3f} mW, over {limit_mw:.1f} mW")
        failures += 1
    verdict = "FAIL" if failures else "PASS"
    print(f"RESULT standard_cell_power {verdict} workload_mw {figure:.3f} limit_mw {limit_mw:.1f} corner {corner}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
