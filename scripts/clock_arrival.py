#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_arrival.py
# Clock arrival of every tile instance against the band
# ------------------------------------------------------------------

import argparse
import fnmatch
import statistics
import sys
import time
from pathlib import Path

from flat_timing import Refused, corner_views, need, run_session

FIGURES = ["mode", "corner", "instances", "slack_groups", "registers", "unclocked", "all_registers", "done"]
EDGES = ("early", "late")


# ==================================================================
# Arrivals
# ==================================================================

def read_arrivals(path):
    """Early and late arrival in ps by register clock pin."""
    need(path, "arrival table")
    arrivals = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "early_ps", "late_ps"]:
            raise Refused(f"unexpected header in {path}: {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise Refused(f"{path} line {number} not parsed: {line.strip()}")
    return arrivals


def read_slacks(path, names):
    """Worst setup and hold slack in ps by slack group and kind of path."""
    need(path, "slack table")
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["group", "paths", "pins", "setup_ps", "hold_ps"]:
            raise Refused(f"unexpected header in {path}: {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("into", "from", "gate"):
                raise Refused(f"{path} line {number} not parsed: {line.strip()}")
            slacks[(fields[0], fields[1])] = fields[2:]
    for name in names:
        if (name, "into") not in slacks or (name, "from") not in slacks:
            raise Refused(f"{path}: no slack of group {name}")
    return slacks


def slack_lines(corner, slacks):
    yield f"{corner:4} {'slack group':22} {'paths':>9} {'pins':>7} {'setup':>9} {'hold':>9}"
    for (name, paths), (pins, setup, hold) in slacks.items():
        yield f"{corner:4} {name:22} {paths:>9} {int(pins):>7,} {setup:>9} {hold:>9}"


def describe(arrivals):
    """Count, mean, min and max of each edge."""
    figures = {"registers": len(arrivals)}
    for index, edge in enumerate(EDGES):
        values = [pair[index] for pair in arrivals]
        figures[edge] = (statistics.fmean(values), min(values), max(values)) if values else None
    return figures


def group(arrivals, instances, subsets):
    """Arrivals of the band, of each named subset of it, and of each block instance."""
    groups = {"band": [], **{name: [] for name, _ in subsets}, **{instance: [] for instance in instances}}
    for pin, pair in arrivals.items():
        owner = next((instance for instance in instances if pin.startswith(instance + "/")), None)
        if owner:
            groups[owner].append(pair)
            continue
        groups["band"].append(pair)
        for name, pattern in subsets:
            if fnmatch.fnmatchcase(pin, pattern):
                groups[name].append(pair)
    return {name: describe(pairs) for name, pairs in groups.items()}


# ==================================================================
# Judgement
# ==================================================================

def midway(groups, name):
    """Offset of a group's mean arrival from the band's, midway between early and late."""
    return sum(groups[name][edge][0] - groups["band"][edge][0] for edge in EDGES) / len(EDGES)


def judge(corner, groups, instances, subsets, limit, subset_limits):
    failures = []
    target, tolerance, spread_limit = limit
    if groups["band"]["registers"] == 0:
        return [f"{corner}: no register of the band was found"]
    for name, _ in subsets:
        if groups[name]["registers"] == 0:
            failures.append(f"{corner}: no register of the band is in subset {name}")
        elif (name, corner) in subset_limits:
            subset_target, subset_tolerance = subset_limits[(name, corner)]
            offset = midway(groups, name)
            if abs(offset - subset_target) > subset_tolerance:
                failures.append(f"{corner} {name}: midway offset {offset:+.1f} ps, "
                                f"outside {subset_target:+g} +/- {subset_tolerance:g} ps")
    empty = [instance for instance in instances if groups[instance]["registers"] == 0]
    if empty:
        return failures + [f"{corner}: no register found in {' '.join(empty)}"]
    # Judged midway between early and late, as the budgets count from
    offsets = {}
    for instance in instances:
        offsets[instance] = midway(groups, instance)
    for instance, offset in offsets.items():
        if abs(offset - target) > tolerance:
            failures.append(f"{corner} {instance}: midway offset {offset:+.1f} ps, "
                            f"outside {target:+g} +/- {tolerance:g} ps")
    spread = max(offsets.values()) - min(offsets.values())
    if spread > spread_limit:
        failures.append(f"{corner}: midway spread {spread:.1f} ps over the tiles, limit {spread_limit:g} ps")
    return failures


# ==================================================================
# Report
# ==================================================================

def rows(corner, groups, instances):
    """Table rows: corner, group, registers, then mean, min, max and offset of each edge."""
    band = groups["band"]
    for name, figures in groups.items():
        row = [corner, name, str(figures["registers"])]
        for edge in EDGES:
            if figures[edge] is None:
                row += ["none"] * 4
                continue
            mean, low, high = figures[edge]
            offset = f"{mean - band[edge][0]:+.2f}" if name != "band" else "-"
            row += [f"{mean:.2f}", f"{low:.2f}", f"{high:.2f}", offset]
        yield row


def text_lines(corner, groups, instances):
    yield f"{corner:4} {'group':22} {'registers':>9}   {'early mean':>10} {'min':>7} {'max':>7} {'offset':>7}   " \
          f"{'late mean':>10} {'min':>7} {'max':>7} {'offset':>7}"
    for row in rows(corner, groups, instances):
        yield f"{row[0]:4} {row[1]:22} {int(row[2]):>9,}   {row[3]:>10} {row[4]:>7} {row[5]:>7} {row[6]:>7}   " \
              f"{row[7]:>10} {row[8]:>7} {row[9]:>7} {row[10]:>7}"
    if all(groups[instance]["registers"] for instance in instances) and groups["band"]["registers"]:
        spreads = []
        for edge in EDGES:
            offsets = [groups[instance][edge][0] - groups["band"][edge][0] for instance in instances]
            spreads.append(f"{edge} {max(offsets) - min(offsets):.2f} ps")
        yield f"{corner:4} spread of the tile offsets: {', '.join(spreads)}"


def main():
    parser = argparse.ArgumentParser(description="Clock arrival of each hardened block instance against the top's registers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--mode", nargs=2, metavar=("MODE", "SDC"), required=True)
    parser.add_argument("--clock", required=True, help="clock of the band and the tiles")
    parser.add_argument("--corner", action="append", nargs="+", metavar="NAME LIB", required=True,
                        help="corner name and its Liberty files")
    parser.add_argument("--limit", action="append", nargs=4, metavar=("CORNER", "TARGET", "TOLERANCE", "SPREAD"),
                        required=True, help="offset target, its tolerance and the spread limit of a corner, in ps")
    parser.add_argument("--subset", action="append", nargs=2, default=[], metavar=("NAME", "PATTERN"),
                        help="registers of the band whose clock pin matches PATTERN")
    parser.add_argument("--subset-limit", action="append", nargs=4, default=[],
                        metavar=("NAME", "CORNER", "TARGET", "TOLERANCE"),
                        help="offset target of a subset against the band at a corner and its tolerance, in ps")
    parser.add_argument("--slack-group", action="append", nargs=3, default=[], metavar=("NAME", "CELLS", "GATE"),
                        help="registers whose cell names match the glob CELLS, and their clock gate or -: "
                             "reports the worst slack into, out of and at the gate's enable")
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEFs, for the cell masters")
    parser.add_argument("--block-spef", help="block parasitics to read in place of the chosen ones")
    parser.add_argument("--run", required=True, help="command that runs a Tcl session")
    parser.add_argument("--script", default=str(Path(__file__).with_suffix(".tcl")))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.sdc = dict([arguments.mode])
    mode = arguments.mode[0]

    start = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    table = ["\t".join(["corner", "group", "registers"] + [f"{edge}_{figure}_ps" for edge in EDGES
                                                           for figure in ("mean", "min", "max", "offset")])]
    report = []
    try:
        need(arguments.script, "session script")
        for lef in arguments.lef:
            need(lef, "LEF")
        need(arguments.mode[1], f"{mode} constraints")
        subset_names = [name for name, _ in arguments.subset]
        subset_limits = {}
        for name, corner, *values in arguments.subset_limit:
            if name not in subset_names:
                raise Refused(f"limit of subset {name}, which --subset does not name")
            try:
                subset_limits[(name, corner)] = tuple(float(value) for value in values)
            except ValueError:
                raise Refused(f"limit of subset {name} at {corner} is not a number: {' '.join(values)}")
        for name, cells, gate in arguments.slack_group:
            if any(character.isspace() for character in name + cells + gate):
                raise Refused(f"slack group {name}: names and globs may not hold spaces")
        limits = {}
        for corner, *values in arguments.limit:
            try:
                limits[corner] = tuple(float(value) for value in values)
            except ValueError:
                raise Refused(f"limit of {corner} is not a number: {' '.join(values)}")
        for corner in arguments.corner:
            if len(corner) < 2:
                raise Refused(f"corner {corner[0]} has no Liberty files")
            if corner[0] not in limits:
                raise Refused(f"corner {corner[0]} has no limit")
            for lib in corner[1:]:
                need(lib, f"{corner[0]} Liberty")
    except Refused as refusal:
        print(f"FAIL  clock arrival: {refusal}")
        return 1

    # One session a corner, since with several loaded the latencies mix
    for corner in arguments.corner:
        name, libs = corner[0], corner[1:]
        try:
            views, instances = corner_views(arguments, name)
            figures = run_session(arguments, mode, name, libs, views, instances, required=FIGURES,
                                  settings={"HIER_CLOCK": arguments.clock,
                                            "HIER_SLACK_GROUPS": " ".join(" ".join(group)
                                                                          for group in arguments.slack_group)})
            arrivals = read_arrivals(out / f"{mode}_{name}" / "arrivals.tsv")
            if int(figures["registers"]) != len(arrivals):
                raise Refused(f"{name}: {figures['registers']} registers timed, {len(arrivals)} in the table")
            if int(figures["slack_groups"]) != len(arguments.slack_group):
                raise Refused(f"{name}: {figures['slack_groups']} slack groups measured, "
                              f"{len(arguments.slack_group)} asked")
            slacks = read_slacks(out / f"{mode}_{name}" / "slacks.tsv", [group[0] for group in arguments.slack_group])
            if int(figures["unclocked"]):
                raise Refused(f"{name}: {figures['unclocked']} registers of {arguments.clock} have no arrival")
        except Refused as refusal:
            failures.append(f"{name}: {refusal}")
            continue
        groups = group(arrivals, instances, arguments.subset)
        table += ["\t".join(row) for row in rows(name, groups, instances)]
        lines = list(text_lines(name, groups, instances))
        if arguments.slack_group:
            lines += list(slack_lines(name, slacks))
        lines.append(f"{name:4} {arguments.clock} registers {figures['registers']} of {figures['all_registers']} "
                     f"in {mode}, rising edge, propagated, derated as the SDC sets ({figures['seconds']} s)")
        for line in lines:
            print(line)
        report += lines + [""]
        failures += judge(name, groups, instances, arguments.subset, limits[name], subset_limits)

    elapsed = f"{time.time() - start:.0f} s"
    verdict = []
    if failures:
        verdict = [f"FAIL  clock arrival {failure}" for failure in failures]
        verdict.append(f"FAIL  clock arrival {arguments.top}: see {out} ({elapsed})")
    else:
        judged = f" and every subset with a limit" if arguments.subset_limit else ""
        verdict.append(f"PASS  clock arrival {arguments.top}: every {arguments.block} instance{judged} within its "
                       f"offset and the spread limit at {', '.join(corner[0] for corner in arguments.corner)} "
                       f"({elapsed})")
    for line in verdict:
        print(line)
    (out / "arrival.tsv").write_text("\n".join(table) + "\n")
    limit_lines = [f"limit {corner}: offset {target} +/- {tolerance} ps, spread at most {spread} ps"
                   for corner, target, tolerance, spread in arguments.limit]
    limit_lines += [f"limit {corner} {name}: offset {target} +/- {tolerance} ps"
                    for name, corner, target, tolerance in arguments.subset_limit]
    (out / "arrival.txt").write_text("\n".join(report + limit_lines + verdict) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
