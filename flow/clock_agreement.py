import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
NUMBER = r"-?\d+\.\d+"
LINE = re.compile(rf"clock_insertion corner=(\S+) clock=(\S+) port=\S+ sinks=registers pins=\d+ min_ns={NUMBER} mean_ns=({NUMBER}) max_ns={NUMBER}$")


def register_means(folder):
    means = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"clock_insertion_{corner}.log")
        if not os.path.exists(path):
            sys.exit(f"{path}: missing")
        for line in open(path):
            if line.startswith("clock_insertion") and "sinks=registers" in line:
                found = LINE.match(line.strip())
                if not found:
                    sys.exit(f"{path}: line not understood: {line.strip()}")
                means[(found.group(1), found.group(2))] = float(found.group(3))
        if not any(key[0] == corner for key in means):
            sys.exit(f"{path}: no register figures")
    return means


# the chip balances its clocks to the middle of the revisions' means, each revision lying within half their spread
def chip_means(figures, keys):
    result = {}
    for key in keys:
        values = [means[key] for means in figures]
        result[key] = ((max(values) + min(values)) / 2, (max(values) - min(values)) / 2)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="layout folders whose clock insertion logs are compared")
    parser.add_argument("--limit", type=float, default=0.05, help="largest difference of mean arrival, ns")
    parser.add_argument("--against", nargs="+", metavar="FOLDER",
                        help="layout folders of an earlier release, whose mean for the chip is set beside this one's")
    parser.add_argument("--names", nargs=2, default=["these", "earlier"], metavar=("THESE", "EARLIER"),
                        help="column heads of the layouts compared and of those given with --against")
    args = parser.parse_args()
    if len(args.folders) < 2:
        sys.exit("name two layouts or more")

    figures = [register_means(folder) for folder in args.folders]
    keys = sorted(figures[0])
    for means, folder in zip(figures[1:], args.folders[1:]):
        if sorted(means) != keys:
            sys.exit(f"{folder}: other clocks or corners than {args.folders[0]}")

    failed = False
    for corner, clock in keys:
        values = [means[(corner, clock)] for means in figures]
        spread = max(values) - min(values)
        verdict = "ok" if spread <= args.limit else "FAIL"
        failed |= spread > args.limit
        print(f"{verdict} {clock} {corner}: mean arrival " + " ".join(f"{value:.3f}" for value in values) + f" ns, apart {spread:.3f} ns")

    if args.against:
        earlier = [register_means(folder) for folder in args.against]
        for means, folder in zip(earlier, args.against):
            if sorted(means) != keys:
                sys.exit(f"{folder}: other clocks or corners than {args.folders[0]}")
        now, before = chip_means(figures, keys), chip_means(earlier, keys)
        print(f"\nchip mean register arrival (ns) of {', '.join(args.folders)}")
        print(f"against {', '.join(args.against)}\n")
        head = ["Corner", "Clock", args.names[1], "within", args.names[0], "within", "Change"]
        rows = []
        for corner in CORNERS:
            for clock in sorted({clock for found_corner, clock in keys if found_corner == corner}):
                key = (corner, clock)
                rows.append([corner, clock, f"{before[key][0]:.3f}", f"{before[key][1]:.3f}", f"{now[key][0]:.3f}",
                             f"{now[key][1]:.3f}", f"{now[key][0] - before[key][0]:+.3f}"])
        widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
    sys.exit(1 if failed else 0)


main()
