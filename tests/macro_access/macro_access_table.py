import argparse
import collections
import re
import sys

# cause codes of the monitor, in its order
CAUSES = ["none", "event_read", "event_write", "event_read_forwarded", "drain_read", "drain_read_forwarded",
          "drain_clear", "clear_command", "clear_flush", "last_clear", "host_read", "host_write", "scrub_read_idle",
          "scrub_read_drain", "scrub_read_clear", "scrub_read_host", "scrub_write_back", "event_read_skipped",
          "drain_read_skipped"]
NOT_ACCESSES = {"event_read_skipped", "drain_read_skipped"}
WINDOW = re.compile(r"core cycle (\d+): workload window (\d+) cycles, (\d+) accepted events, (\d+) drained pixels")
COUNT = re.compile(r"MACRO ACCESS COUNT (\S+) (\S+) (\d+)$")
ENABLED = re.compile(r"MACRO ACCESS ENABLED (\S+) (\d+) classified (\d+)$")
EDGES = re.compile(r"MACRO ACCESS EDGES (\d+)$")
MACRO_ORDER = re.compile(r"u_(image|matrix|cal|last)(?:\[(\d+)\])?")


def fail(message):
    sys.exit(f"macro_access_table: {message}")


def macro_key(name):
    match = MACRO_ORDER.fullmatch(name)
    order = ["image", "matrix", "cal", "last"].index(match.group(1))
    return order, int(match.group(2) or 0)


def read_run(label, log_path, trace_path):
    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        fail(f"{log_path}: {error.strerror}")
    if "BENCH PASS" not in lines or "MACRO ACCESS PASS" not in lines:
        fail(f"{label}: the run did not pass ({log_path})")
    windows = [WINDOW.search(line) for line in lines if WINDOW.search(line)]
    edges = [int(EDGES.match(line).group(1)) for line in lines if EDGES.match(line)]
    if len(windows) != 1 or len(edges) != 1:
        fail(f"{label}: no single workload window and edge count in {log_path}")
    window_end, window_cycles = int(windows[0].group(1)), int(windows[0].group(2))
    logged = collections.Counter()
    enabled = {}
    for line in lines:
        if COUNT.match(line):
            macro, cause, number = COUNT.match(line).groups()
            logged[macro, cause] = int(number)
        if ENABLED.match(line):
            macro, number, classified = ENABLED.match(line).groups()
            enabled[macro] = int(number)

    # the trace gives the bench's window, and must add up to the monitor's own counts over the run
    names = {}
    run = collections.Counter()
    window = collections.Counter()
    try:
        trace = open(trace_path)
    except OSError as error:
        fail(f"{trace_path}: {error.strerror}")
    for line in trace:
        edge, index, cause = (int(word) for word in line.split())
        run[index, cause] += 1
        if window_end - window_cycles < edge <= window_end:
            window[index, cause] += 1
    macros = sorted(enabled, key=macro_key)
    for index, macro in enumerate(macros):
        names[index] = macro
    counts = {}
    for (index, cause), number in run.items():
        key = names[index], CAUSES[cause]
        if logged[key] != number:
            fail(f"{label}: trace gives {number} {key}, the monitor {logged[key]}")
        counts[key] = (number, window[index, cause])
    if sum(run.values()) != sum(logged.values()):
        fail(f"{label}: trace and monitor totals differ")
    if not counts:
        fail(f"{label}: empty trace {trace_path}")
    return {"edges": edges[0], "window": (window_end, window_cycles, int(windows[0].group(3))),
            "macros": macros, "enabled": enabled, "counts": counts}


def groups(run):
    # macros with equal counts share a row
    rows = []
    for macro in run["macros"]:
        mine = {cause: run["counts"].get((macro, cause), (0, 0)) for cause in CAUSES}
        kind = MACRO_ORDER.fullmatch(macro).group(1)
        if rows and rows[-1][0] == kind and rows[-1][2] == mine:
            rows[-1][1].append(macro)
        else:
            rows.append((kind, [macro], mine))
    return rows


def name_of(macros):
    if len(macros) == 1:
        return macros[0]
    first = MACRO_ORDER.fullmatch(macros[0])
    last = MACRO_ORDER.fullmatch(macros[-1])
    return f"u_{first.group(1)}[{first.group(2)}..{last.group(2)}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("LABEL", "LOG", "TRACE"), required=True)
    arguments = parser.parse_args()
    runs = [(label, read_run(label, log, trace)) for label, log, trace in arguments.run]

    print("run        core edges  window end  window cycles  accepted in window")
    for label, run in runs:
        end, cycles, accepted = run["window"]
        print(f"{label:10} {run['edges']:10}  {end:10}  {cycles:13}  {accepted:18}")
    print()
    print("per macro, in enabled cycles over the whole run (the power window) and over the bench's window;")
    print("skipped reads are not accesses")
    header = f"{'run':6} {'macro':16} {'cause':22} {'run':>7} {'window':>7}"
    print(header)
    print("-" * len(header))
    for label, run in runs:
        for kind, macros, mine in groups(run):
            for cause in CAUSES[1:]:
                number, in_window = mine[cause]
                if number:
                    print(f"{label:6} {name_of(macros):16} {cause:22} {number:7} {in_window:7}")
            total = sum(mine[cause][0] for cause in CAUSES[1:] if cause not in NOT_ACCESSES)
            total_window = sum(mine[cause][1] for cause in CAUSES[1:] if cause not in NOT_ACCESSES)
            duty = total / run["edges"]
            print(f"{label:6} {name_of(macros):16} {'enabled, each':22} {total:7} {total_window:7}  "
                  f"duty {100 * duty:.2f}% of {run['edges']} edges")
            if any(run["enabled"][macro] != total for macro in macros):
                fail(f"{label}: {name_of(macros)} enabled cycles differ from the classified ones")


main()
