#!/usr/bin/env python3
# ==============================================================================
# beat_energy.py  Energy per beat of two streaming points
# ==============================================================================

# Each point is a sign-off configuration, whose locked limits give the clk
# period, and the streaming report of make power-points. The streaming point
# carries one beat per cycle, so energy per beat is power times the period.
# The first point is the reference of the others.

import argparse
import sys
import tomllib

NUMBER_ITEMS = ("logic_mw", "total_mw", "macro_planned_mw", "macro_views_mw")


def fail(message):
    print(f"FAIL  {message}")
    print("beat energy: failed")
    sys.exit(1)


def load_configuration(path):
    try:
        with open(path, "rb") as source:
            table = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    included = table.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load_configuration(name).items():
            if isinstance(value, dict) and isinstance(table.get(key), dict):
                table[key] = {**value, **table[key]}
            else:
                table.setdefault(key, value)
    return table


def clock_period(path):
    clocks = load_configuration(path).get("timing", {}).get("clock", [])
    for clock in clocks:
        if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"]):
            period = clock.get("period_ns")
            if isinstance(period, (int, float)) and period > 0:
                return float(period)
    fail(f"{path} gives no clk period in func mode")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    items = {}
    for line in lines:
        words = line.split(None, 1)
        if len(words) == 2:
            items[words[0]] = words[1].strip()
    if items.get("point") != "streaming":
        fail(f"{path} is not a streaming report (point {items.get('point')})")
    for name in NUMBER_ITEMS:
        try:
            items[name] = float(items[name])
        except (KeyError, ValueError):
            fail(f"{path} gives no number for {name}")
    if "parasitics" not in items:
        fail(f"{path} does not say where its parasitics come from")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--point", nargs=3, action="append", metavar=("NAME", "CONFIGURATION", "REPORT"),
                        required=True)
    parser.add_argument("--most", type=float, required=True, help="largest ratio of logic energy to the reference's")
    args = parser.parse_args()
    if len(args.point) < 2:
        fail("a reference and at least one point are needed")

    points = []
    for name, configuration, report in args.point:
        period = clock_period(configuration)
        items = read_report(report)
        logic_pj = items["logic_mw"] * period
        total_pj = items["total_mw"] * period
        points.append((name, items, logic_pj))
        print(f"INFO  {name}: {items['logic_mw']:.3f} mW logic and {items['total_mw']:.3f} mW with the SRAMs "
              f"at {1.0 / period:.3f} GHz, {logic_pj:.3f} pJ and {total_pj:.3f} pJ per beat")
        print(f"INFO  {name}: parasitics {items['parasitics']}")

    # Both points must take their wires from the same kind of source
    reference_name, reference, reference_pj = points[0]
    failed = 0
    for name, items, logic_pj in points[1:]:
        if items["parasitics"].split()[0] != reference["parasitics"].split()[0]:
            print(f"FAIL  parasitics     {name} {items['parasitics']}, but {reference_name} {reference['parasitics']}")
            failed += 1
        ratio = logic_pj / reference_pj
        verdict = "PASS" if ratio <= args.most else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  logic_energy   {name} {logic_pj:.3f} pJ per beat, {ratio:.3f} times {reference_name}'s "
              f"{reference_pj:.3f} pJ, at most {args.most:.2f} times")

    print(f"beat energy: {'failed' if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
