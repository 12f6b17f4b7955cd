#!/usr/bin/env python3
"""Port register skew against the clock's mean arrival, from scripts/port_skew.tcl reports"""

import argparse
import sys

# Port registers lie within 30 ps of their clock's mean arrival at every corner.
LIMIT_PS = 30.0
GROUPS = ("west", "east", "ahb")


def read_report(path):
    report = {"means": {}, "registers": [], "unclocked": [], "corner": None, "clocks": None, "end": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("#"):
                continue
            key = words[0]
            try:
                if key == "corner" and len(words) == 2:
                    report["corner"] = words[1]
                elif key == "clocks" and len(words) == 2 and words[1] in ("propagated", "ideal"):
                    report["clocks"] = words[1]
                elif key in ("database", "parasitics"):
                    report[key] = " ".join(words[1:])
                elif key == "mean" and len(words) == 4:
                    report["means"][words[1]] = (float(words[2]), int(words[3]))
                elif key == "unclocked" and len(words) == 2:
                    report["unclocked_flops"] = int(words[1])
                elif key == "unclocked" and len(words) == 5:
                    report["unclocked"].append(words[1:])
                elif key == "register" and len(words) == 9:
                    group, direction, clock = words[1:4]
                    arrival, early, late = map(float, words[4:7])
                    if group not in GROUPS or direction not in ("in", "out"):
                        raise ValueError
                    report["registers"].append((group, direction, clock, arrival, early, late, words[7], words[8]))
                elif key == "end" and len(words) == 1:
                    report["end"] = True
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"check_skew: FAIL: {path}:{number}: unparsed line: {line.strip()}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    args = parser.parse_args()

    failures = []
    print(f"{'corner':<6} {'group':<5} {'clock':<8} {'regs':>5} {'min ps':>8} {'max ps':>8} {'mean ps':>8} "
          f"{'spread':>7} {'off mean':>8}")
    for path in args.reports:
        try:
            report = read_report(path)
        except OSError as error:
            raise SystemExit(f"check_skew: FAIL: {error}")
        corner = report["corner"]
        if corner is None or report["clocks"] is None or not report["end"]:
            failures.append(f"{path}: no corner, clocks or end line, so the report is incomplete")
            continue
        if report["clocks"] == "ideal":
            failures.append(f"{corner}: clocks are ideal in {report.get('database')}, so no skew is measured")
        if report.get("unclocked_flops", 0):
            failures.append(f"{corner}: {report['unclocked_flops']} flops have no clock arrival")
        for group, direction, name, port in report["unclocked"]:
            failures.append(f"{corner}: {group} register {name} ({port}) has no clock arrival")

        for group in GROUPS:
            registers = [register for register in report["registers"] if register[0] == group]
            if not registers:
                failures.append(f"{corner}: no registers found on the {group} ports")
                continue
            for clock in sorted({register[2] for register in registers}):
                if clock not in report["means"]:
                    failures.append(f"{corner}: no mean arrival for {clock}")
                    continue
                mean = report["means"][clock][0]
                arrivals = [register for register in registers if register[2] == clock]
                times = [register[3] for register in arrivals]
                worst = max(arrivals, key=lambda register: abs(register[3] - mean))
                offset = abs(worst[3] - mean)
                print(f"{corner:<6} {group:<5} {clock:<8} {len(arrivals):>5} {min(times):>8.1f} {max(times):>8.1f} "
                      f"{mean:>8.1f} {max(times) - min(times):>7.1f} {offset:>8.1f}")
                if offset > args.limit_ps:
                    failures.append(f"{corner}: {group} register {worst[6]} ({worst[7]}) is clocked at "
                                    f"{worst[3]:.1f} ps, {offset:.1f} ps from the {clock} mean of {mean:.1f} ps "
                                    f"(limit {args.limit_ps:.0f})")

    for failure in failures:
        print(f"check_skew: {failure}")
    if failures:
        print(f"check_skew: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"check_skew: PASS, every port register within {args.limit_ps:.0f} ps of its clock's mean arrival")


if __name__ == "__main__":
    main()
