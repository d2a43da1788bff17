# ==============================================================================
# check_views_timing.py  Liberty model against flat timing, by port group
# ==============================================================================

import argparse
import collections
import sys

TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02

FIGURES = {"setup": "setup at the pin", "hold": "hold at the pin",
           "late": "latest clock to output", "early": "earliest clock to output"}


def read_table(path):
    rows = {}
    with open(path) as table:
        for line in table:
            port, clock, edge, check, slack, figure = line.split()
            rows[(port, clock, edge, check)] = (float(slack), float(figure))
    if not rows:
        raise ValueError(f"{path} holds no port check")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("label")
    arguments = parser.parse_args()

    try:
        flat = read_table(arguments.flat)
        model = read_table(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL  views_timing/{arguments.label}  could not run: {error}")
        return 2

    # Group by port name without its bit, and by check
    groups = collections.defaultdict(list)
    for key in sorted(set(flat) | set(model)):
        port, clock, edge, check = key
        groups[(port.split("[")[0], check)].append(key)

    failures = 0
    for (group, check), keys in sorted(groups.items()):
        missing = [key for key in keys if key not in flat or key not in model]
        worst = None
        over = 0
        for key in keys:
            if key in missing:
                continue
            difference = model[key][0] - flat[key][0]
            allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat[key][1]))
            if abs(difference) > allowed:
                over += 1
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
        ports = len({key[0] for key in keys})
        passed = not missing and not over
        failures += not passed
        if worst is None:
            text = "no check on both sides"
        else:
            difference, key = worst
            text = (f"slack {difference * 1000:+.1f} ps at {key[0]} {key[2]} against {key[1]}, "
                    f"{FIGURES[check]} {flat[key][1]:.3f} ns flat and {model[key][1]:.3f} ns model")
        if missing:
            sides = ["flat" if key not in flat else "model" for key in missing[:3]]
            text += f"; {len(missing)} checks on one side only, such as {missing[0]} missing in {sides[0]}"
        if over:
            text += f"; {over} over tolerance"
        print(f"{'PASS' if passed else 'FAIL'}  views_timing/{arguments.label}/{check}/{group}  {text}, {ports} ports")

    print(f"views_timing/{arguments.label}: {len(groups) - failures} groups passed, {failures} failed "
          f"(tolerance {TOLERANCE_NS * 1000:.0f} ps or {TOLERANCE_SHARE:.0%} of the figure)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
