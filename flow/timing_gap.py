import argparse
import collections
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_slacks(path):
    slacks = collections.defaultdict(dict)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: line not understood")
        corner, side, pin, slack = fields
        slacks[(corner, side)][pin] = min(float(slack), slacks[(corner, side)].get(pin, float("inf")))
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            if len(fields) < 6:
                sys.exit(f"{path}: slack line not understood: {line.strip()}")
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if not slacks:
        sys.exit(f"{path}: no {side} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="the flow's endpoint slacks of one mode")
    parser.add_argument("timing", help="sign-off's timing folder of the same mode")
    parser.add_argument("--window", type=float, default=0.5, help="compare endpoints this close to sign-off's worst")
    args = parser.parse_args()

    flow = flow_slacks(args.endpoints)
    print(f"{'corner':5} {'side':4} {'endpoints':>9} {'flow':>8} {'sign-off':>8} {'near':>5} {'mean gap':>8} {'widest':>8}  at")
    for (corner, side), ours in sorted(flow.items()):
        theirs = signoff_slacks(f"{args.timing}/{CORNERS[corner]}/sta.tsv", side)
        common = sorted(set(ours) & set(theirs))
        if not common:
            sys.exit(f"{corner} {side}: no endpoint in common")
        worst = min(theirs[pin] for pin in common)
        near = [pin for pin in common if theirs[pin] < worst + args.window]
        gaps = [ours[pin] - theirs[pin] for pin in near]
        widest = max(near, key=lambda pin: abs(ours[pin] - theirs[pin]))
        print(f"{corner:5} {side:4} {len(common):9d} {min(ours[p] for p in common):8.3f} {worst:8.3f} {len(near):5d} "
              f"{statistics.mean(gaps):+8.3f} {ours[widest] - theirs[widest]:+8.3f}  {widest}")


main()
