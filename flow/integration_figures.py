import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHIFT_PERIOD_NS = 40.0
DROP_LIMIT_PCT = 3.0

HEADER = re.compile(r"clock_insertion corner=(\S+) layout=(\S+) parasitics=(\S+)$")
SINKS = re.compile(
    r"clock_insertion corner=(\S+) clock=(\S+) port=(\S+) sinks=(registers|memories) pins=(\d+) "
    r"min_ns=(-?[0-9.]+) mean_ns=(-?[0-9.]+) max_ns=(-?[0-9.]+)$"
)
CHAIN = re.compile(r"scan chain (\d+): clock (\S+), (\d+) registers$")


class FigureError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise FigureError(f"no file {path}")
    lines = path.read_text().splitlines()
    for line in lines:
        if line.startswith("Error"):
            raise FigureError(f"{path} ends in an error: {line}")
    return lines


def read_clock_log(path, corner):
    header = None
    sinks = {}
    for line in read_lines(path):
        if not line.startswith("clock_insertion "):
            continue
        match = HEADER.match(line)
        if match:
            if header:
                raise FigureError(f"{path}: two header lines")
            header = {"layout": match.group(2), "parasitics": match.group(3)}
            found_corner = match.group(1)
        else:
            match = SINKS.match(line)
            if not match:
                raise FigureError(f"{path}: line not understood: {line}")
            found_corner = match.group(1)
            key = (match.group(2), match.group(4))
            if key in sinks:
                raise FigureError(f"{path}: {key[0]} {key[1]} given twice")
            sinks[key] = {
                "port": match.group(3),
                "pins": int(match.group(5)),
                "min": float(match.group(6)),
                "mean": float(match.group(7)),
                "max": float(match.group(8)),
            }
        if found_corner != corner:
            raise FigureError(f"{path}: corner {found_corner} in a log of {corner}")
    if not header:
        raise FigureError(f"{path}: no header line, so the measurement did not run")
    for key in [("clk_core", "registers"), ("clk_core", "memories"), ("clk_bus", "registers")]:
        if key not in sinks:
            raise FigureError(f"{path}: no figures for the {key[1]} of {key[0]}")
    return header, sinks


def read_scan_log(path):
    chains = {}
    for line in read_lines(path):
        if not line.startswith("scan chain"):
            continue
        match = CHAIN.match(line)
        if not match:
            raise FigureError(f"{path}: line not understood: {line}")
        number = int(match.group(1))
        if number in chains:
            raise FigureError(f"{path}: chain {number} given twice")
        chains[number] = (match.group(2), int(match.group(3)))
    if not chains:
        raise FigureError(f"{path}: no scan chain")
    if sorted(chains) != list(range(len(chains))):
        raise FigureError(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    return chains


def read_signoff(path):
    if not path.is_file():
        raise FigureError(f"no file {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    names = ["period_clk_core_ns", "period_clk_bus_ns", "ir_drop_pct", "ir_drop_mv"]
    names += [f"{kind}_slack_func_{corner}_ns" for kind in ("setup", "hold") for corner in CORNERS]
    missing = [name for name in names if name not in figures]
    if missing:
        raise FigureError(f"{path}: no figure {', '.join(missing)}, so that run did not measure it")
    period = float(figures["period_clk_core_ns"])
    return {
        "path": path,
        "name": report.get("name", "?"),
        "verdict": report.get("verdict", "?"),
        "grade": round(1000 / period),
        "period": period,
        "bus_period": float(figures["period_clk_bus_ns"]),
        "drop_pct": float(figures["ir_drop_pct"]),
        "drop_mv": float(figures["ir_drop_mv"]),
        "setup": min((float(figures[f"setup_slack_func_{corner}_ns"]), corner) for corner in CORNERS),
        "hold": min((float(figures[f"hold_slack_func_{corner}_ns"]), corner) for corner in CORNERS),
    }


def read_revision(name, layout_dir, reports, scan_log=None):
    layout_dir = Path(layout_dir)
    revision = {"name": name, "dir": layout_dir, "corners": {}}
    for corner in CORNERS:
        log = layout_dir / f"clock_insertion_{corner}.log"
        header, sinks = read_clock_log(log, corner)
        revision["corners"][corner] = {"log": log, "header": header, "sinks": sinks}
    revision["scan_log"] = Path(scan_log) if scan_log else layout_dir / "8_scan_chains.log"
    revision["chains"] = read_scan_log(revision["scan_log"])

    # one sign-off run of each speed grade, slowest grade first
    if not reports:
        raise FigureError(f"{name}: no sign-off report given")
    revision["grades"] = sorted((read_signoff(Path(report)) for report in reports), key=lambda run: run["grade"])
    grades = [run["grade"] for run in revision["grades"]]
    if len(set(grades)) != len(grades):
        raise FigureError(f"{name}: two sign-off reports of one speed grade ({grades} MHz)")

    # every register is a scan flop, so the chains of each clock hold exactly its registers
    in_chains = {}
    for clock, count in revision["chains"].values():
        in_chains[clock] = in_chains.get(clock, 0) + count
    for corner, measured in revision["corners"].items():
        registers = {clock: figures["pins"] for (clock, kind), figures in measured["sinks"].items() if kind == "registers"}
        if registers != in_chains:
            raise FigureError(
                f"{name}: the final layout has registers {registers} at {corner}, and {revision['scan_log']} "
                f"chains {in_chains}, so the two files are not of one layout"
            )
    return revision


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def table(title, head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    body = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        body.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    body.append(rule)
    lines += ["   " + line for line in body]
    return lines + [""]


def clock_section(revisions):
    lines = [".. figures: clocks", ""]
    groups = [("clk_core", "registers", "``clk_core`` registers"),
              ("clk_core", "memories", "``clk_core`` SRAM ``A_CLK``"),
              ("clk_bus", "registers", "``clk_bus`` registers")]
    for revision in revisions:
        rows = []
        for clock, kind, label in groups:
            for corner in CORNERS:
                figures = revision["corners"][corner]["sinks"][(clock, kind)]
                rows.append([label, f"{figures['pins']:,}", corner, number(figures["min"]), number(figures["mean"]),
                             number(figures["max"])])
        lines += table(f"Clock insertion delay, revision {revision['name']} (ns)",
                       ["Sinks", "Pins", "Corner", "Minimum", "Mean", "Maximum"], rows)

    rows = []
    for revision in revisions:
        for corner in CORNERS:
            sinks = revision["corners"][corner]["sinks"]
            core = sinks[("clk_core", "registers")]
            rows.append([revision["name"], corner, number(core["mean"]),
                         number(sinks[("clk_bus", "registers")]["mean"] - core["mean"]),
                         number(core["mean"] - sinks[("clk_core", "memories")]["mean"]),
                         number(core["max"] - core["min"])])
    lines += table("Alignment of the trees (ns)",
                   ["Revision", "Corner", "``clk_core`` mean", "``clk_bus`` less ``clk_core``",
                    "SRAM lead", "``clk_core`` spread"], rows)

    if len(revisions) > 1:
        rows = []
        for corner in CORNERS:
            row = [corner]
            for clock in ("clk_core", "clk_bus"):
                means = [revision["corners"][corner]["sinks"][(clock, "registers")]["mean"] for revision in revisions]
                middle = (max(means) + min(means)) / 2
                row += [number(middle), number((max(means) - min(means)) / 2)]
            rows.append(row)
        lines += table("Mean register arrival for the chip, both revisions (ns)",
                       ["Corner", "``clk_core``", "within", "``clk_bus``", "within"], rows)

        base = revisions[0]
        rows = []
        for other in revisions[1:]:
            for corner in CORNERS:
                rows.append([f"{other['name']} less {base['name']}", corner] + [
                    number(other["corners"][corner]["sinks"][(clock, "registers")]["mean"]
                           - base["corners"][corner]["sinks"][(clock, "registers")]["mean"])
                    for clock in ("clk_core", "clk_bus")])
        lines += table("Difference of the mean register arrival between the revisions (ns)",
                       ["Revisions", "Corner", "``clk_core``", "``clk_bus``"], rows)
    return lines + [".. figures: end clocks", ""]


def scan_section(revisions):
    lines = [".. figures: scan", ""]
    chain_count = len(revisions[0]["chains"])
    for revision in revisions[1:]:
        if len(revision["chains"]) != chain_count:
            raise FigureError(f"{revision['name']} has {len(revision['chains'])} chains, "
                              f"{revisions[0]['name']} {chain_count}")
    rows = []
    for chain in range(chain_count):
        clocks = {revision["chains"][chain][0] for revision in revisions}
        if len(clocks) != 1:
            raise FigureError(f"chain {chain} is on different clocks in the revisions: {sorted(clocks)}")
        rows.append([chain, f"``scan_in[{chain}]`` to ``scan_out[{chain}]``", f"``{clocks.pop()}``"]
                    + [f"{revision['chains'][chain][1]:,}" for revision in revisions])
    longest = [max(count for _, count in revision["chains"].values()) for revision in revisions]
    rows.append(["", "longest load at 25 MHz", ""]
                + [f"{count:,} cycles, {count * SHIFT_PERIOD_NS / 1000:.1f} us" for count in longest])
    lines += table("Scan chains (registers)",
                   ["Chain", "Ports", "Clock"] + [revision["name"] for revision in revisions], rows)
    return lines + [".. figures: end scan", ""]


def timing_section(revisions):
    rows = []
    for revision in revisions:
        for run in revision["grades"]:
            rows.append([revision["name"], f"{run['grade']} MHz", number(run["period"]), number(run["bus_period"]),
                         f"{number(run['setup'][0])} ({run['setup'][1]})", f"{number(run['hold'][0])} ({run['hold'][1]})"])
    lines = [".. figures: timing", ""]
    lines += table("Worst slack in functional mode, sign-off (ns)",
                   ["Revision", "Grade", "``clk_core``", "``clk_bus``", "Setup", "Hold"], rows)
    return lines + [".. figures: end timing", ""]


def drop_section(revisions):
    rows = []
    for revision in revisions:
        for run in revision["grades"]:
            rows.append([revision["name"], f"{run['grade']} MHz", f"{run['drop_pct']:.2f}%", f"{run['drop_mv']:.1f}",
                         f"{DROP_LIMIT_PCT:.0f}%"])
    lines = [".. figures: supply", ""]
    lines += table("Static drop inside the block, worst rail",
                   ["Revision", "Grade", "Drop, share of the supply", "Drop (mV)", "Limit"], rows)
    return lines + [".. figures: end supply", ""]


def source_section(revisions, note):
    lines = [".. figures: sources", ""]
    if note:
        lines += [note, ""]
    for revision in revisions:
        corners = revision["corners"]
        layout = corners[CORNERS[0]]["header"]["layout"]
        spefs = ", ".join(corners[corner]["header"]["parasitics"] for corner in CORNERS)
        runs = ", ".join(f"at {run['grade']} MHz from ``{run['path']}`` (run of ``{run['name']}``, verdict {run['verdict']})"
                         for run in revision["grades"])
        lines += [
            f"* Revision {revision['name']}: clock arrivals measured on ``{layout}`` with the parasitics "
            f"``{spefs}`` (slow, typical, fast), scan chains from ``{revision['scan_log']}``, slack and drop "
            f"{runs}.",
        ]
    return lines + ["", ".. figures: end sources", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--revision", nargs=2, action="append", required=True, metavar=("NAME", "LAYOUT_DIR"))
    parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("REVISION", "REPORT"),
                        help="a sign-off report of the revision; each speed grade gives one")
    # a metal-only change keeps the chains of the layout that it changes, whose stitching log this names
    parser.add_argument("--chains", nargs=2, action="append", default=[], metavar=("REVISION", "LOG"))
    parser.add_argument("--target", default="integration-figures")
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    try:
        names = [name for name, layout_dir in arguments.revision]
        strays = sorted({name for name, report in arguments.signoff} - set(names))
        if strays:
            raise FigureError(f"sign-off reports of no revision given: {', '.join(strays)}")
        chains = dict(arguments.chains)
        revisions = [read_revision(name, layout_dir, [report for owner, report in arguments.signoff if owner == name],
                                   chains.get(name))
                     for name, layout_dir in arguments.revision]
        grades = {revision["name"]: [run["grade"] for run in revision["grades"]] for revision in revisions}
        if len({tuple(found) for found in grades.values()}) != 1:
            raise FigureError(f"the revisions were signed off at different speed grades: {grades}")
        for index, revision in enumerate(revisions):
            for other in revisions[:index]:
                if all(revision["corners"][corner]["sinks"] == other["corners"][corner]["sinks"] for corner in CORNERS):
                    raise FigureError(f"revisions {other['name']} and {revision['name']} give the same figures "
                                      f"at every corner, so one layout was measured twice")
        lines = [f".. generated by flow/integration_figures.py from the final layouts of each revision "
                 f"(make {arguments.target}); do not edit"]
        if arguments.note:
            lines += [f".. {arguments.note}"]
        lines += [""]
        lines += clock_section(revisions)
        lines += scan_section(revisions)
        lines += timing_section(revisions)
        lines += drop_section(revisions)
        lines += source_section(revisions, arguments.note)
    except FigureError as error:
        sys.exit(f"integration figures: {error}")

    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
