#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py
# Flat timing of the top with every tile instance
# ------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from layout_compare import compare_layouts

# Kinds of unannotated drivers: a constant cell output, a cell output without
# a load and an unread input need no parasitics, every other kind does
EXPLAINED = ("tie", "unloaded", "unread_port")
UNEXPLAINED = ("port", "clock_gate", "boundary", "other", "unclassified")

FIGURES = ["mode", "corner", "instances", "drivers", "unannotated", "partial",
           *[f"unannotated_{kind}" for kind in EXPLAINED + UNEXPLAINED], "unannotated_timed", "unannotated_internal",
           "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "boundary_pins",
           "setup_violations", "hold_violations",
           "crossing_setup_ps", "crossing_hold_ps", "done"]

# Where a violating path starts and ends: inside the top, inside one tile,
# from the top into a tile, out of a tile, or from one tile to another
KINDS = ("top", "block", "into", "out", "across")


class Refused(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise Refused(f"{what} missing: {path}")
    return str(path)


# ==================================================================
# Inputs
# ==================================================================

def level_views(build, name, corner):
    """Netlist and parasitics of one level, and where they come from.

    Sign-off's extraction is preferred, but only while its layout is the
    one the flow last wrote; an older one would time another layout."""
    signoff = Path(build) / "signoff" / name
    flow = Path(build) / name
    spef = signoff / "parasitics" / f"{corner}.spef"
    netlist = signoff / "layout" / "final.v"
    if spef.is_file() and netlist.is_file():
        layout = signoff / "layout" / "final.def"
        same, how = True, ""
        if layout.is_file() and (flow / "final.def").is_file():
            same, how = compare_layouts(layout, flow / "final.def")
        if not same:
            note = f"sign-off's extraction of {name} is of another layout ({how}), so the flow's is used"
        else:
            return str(netlist), str(spef), f"sign-off's extraction ({spef})"
    else:
        note = f"no sign-off extraction of {name} at {corner}"
    return (need(flow / "final.v", f"{name} netlist"), need(flow / "final.spef", f"{name} parasitics"),
            f"the flow's final.spef ({note})")


def block_instances(netlist, top, block):
    """Instance names of the block in the top's module."""
    names = []
    inside = False
    pattern = re.compile(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(")
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
            elif inside:
                match = pattern.match(line)
                if match:
                    names.append(match.group(1).lstrip("\\"))
    if not names:
        raise Refused(f"no instance of {block} in module {top} of {netlist}")
    return names


def pending_rows(path, key):
    if path is None:
        return []
    if not Path(path).is_file():
        raise Refused(f"pending list missing: {path}")
    rows = []
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                rows.append(fields[1].strip() if len(fields) > 1 else "")
    return rows


# ==================================================================
# Session
# ==================================================================

def corner_views(arguments, corner):
    """Netlists and parasitics of both levels at one corner, and the block's instances."""
    views = {level: level_views(arguments.build, level, corner) for level in (arguments.top, arguments.block)}
    if arguments.block_spef:
        views[arguments.block] = views[arguments.block][:1] + (need(arguments.block_spef, "block parasitics"),
                                                               f"given ({arguments.block_spef})")
    for level, (netlist, spef, source) in views.items():
        print(f"{corner}  {level}: {netlist}, parasitics from {source}")
    return views, block_instances(views[arguments.top][0], arguments.top, arguments.block)


def run_session(arguments, mode, corner, libs, views, instances, required=FIGURES, settings=None):
    out = Path(arguments.out) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.tsv"
    if summary.exists():
        summary.unlink()
    top_netlist, top_spef, _ = views[arguments.top]
    block_netlist, block_spef, _ = views[arguments.block]
    environment = dict(os.environ,
                       HIER_THREADS=str(arguments.threads), HIER_OUT=str(out),
                       HIER_MODE=mode, HIER_CORNER=corner, HIER_TOP=arguments.top,
                       HIER_LEFS=" ".join(arguments.lef), HIER_LIBS=" ".join(libs),
                       HIER_TOP_NETLIST=top_netlist, HIER_TOP_SPEF=top_spef,
                       HIER_BLOCK_NETLIST=block_netlist, HIER_BLOCK_SPEF=block_spef,
                       HIER_INSTANCES=" ".join(instances), HIER_SDC=arguments.sdc[mode], **(settings or {}))
    command = shlex.split(arguments.run) + [arguments.script]
    start = time.time()
    with open(out / "session.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Refused(f"{mode} {corner}: session timed out after {arguments.timeout} s, see {out}/session.log")
        except OSError as error:
            raise Refused(f"{mode} {corner}: session could not start ({error})")
    figures = {}
    if summary.is_file():
        with open(summary) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise Refused(f"{mode} {corner}: unreadable summary line: {line.strip()}")
                figures[fields[0]] = fields[1]
    missing = [key for key in required if key not in figures]
    if status != 0 or missing:
        errors = [line.strip() for line in open(out / "session.log", errors="replace") if "Error" in line]
        raise Refused(f"{mode} {corner}: session exit {status}, figures missing: {' '.join(missing) or 'none'}"
                      + (f"; {errors[-1]}" if errors else "") + f", see {out}/session.log")
    figures["seconds"] = f"{time.time() - start:.0f}"
    return figures


def number(figures, key):
    value = figures[key]
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise Refused(f"{figures['mode']} {figures['corner']}: {key} is not a number: {value}")


# ==================================================================
# Judgement
# ==================================================================

def judge(arguments, results, pending):
    failures = []
    for figures in results:
        label = f"{figures['mode']} {figures['corner']}"
        share = 100.0 * int(figures["unannotated"]) / max(int(figures["drivers"]), 1)
        if share > arguments.unannotated_pct or int(figures["partial"]) > 0:
            failures.append(f"{label}: {figures['unannotated']} unannotated and {figures['partial']} partially "
                            f"annotated drivers of {figures['drivers']} ({share:.2f}%, limit {arguments.unannotated_pct}%)")
        unexplained = [f"{kind} {figures[f'unannotated_{kind}']}" for kind in UNEXPLAINED
                       if figures[f"unannotated_{kind}"] != "0"]
        if unexplained:
            failures.append(f"{label}: unannotated drivers that need parasitics: {', '.join(unexplained)}, "
                            f"see unannotated_kinds.tsv")
        if figures["unannotated_timed"] != "0":
            failures.append(f"{label}: {figures['unannotated_timed']} unannotated drivers with loads on constrained "
                            f"paths, see unannotated_kinds.tsv")
        for check in ("setup", "hold"):
            worst = number(figures, f"{check}_wns_ps")
            if worst is None:
                failures.append(f"{label}: no {check} path was timed")
            elif worst < 0:
                failures.append(f"{label}: {check} WNS {worst:.2f} ps, TNS {figures[check + '_tns_ps']} ps")
            if number(figures, f"crossing_{check}_ps") is None:
                failures.append(f"{label}: no {check} path crosses the {arguments.block} boundary")
    slack_only = all(" WNS " in failure for failure in failures)
    return failures, slack_only and bool(pending)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a top with its hardened block instances")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--mode", action="append", nargs=2, metavar=("MODE", "SDC"), required=True)
    parser.add_argument("--corner", action="append", nargs="+", metavar="NAME LIB", required=True,
                        help="corner name and its Liberty files")
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEFs, for the cell masters")
    parser.add_argument("--block-spef", help="block parasitics to read in place of the chosen ones")
    parser.add_argument("--run", required=True, help="command that runs a Tcl session")
    parser.add_argument("--script", default=str(Path(__file__).with_suffix(".tcl")))
    parser.add_argument("--pending", help="pending list")
    parser.add_argument("--key", required=True, help="pending key that covers negative slack")
    parser.add_argument("--unannotated-pct", type=float, default=2.0)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.sdc = dict(arguments.mode)

    start = time.time()
    try:
        need(arguments.script, "session script")
        for lef in arguments.lef:
            need(lef, "LEF")
        for mode, sdc in arguments.sdc.items():
            need(sdc, f"{mode} constraints")
        for corner in arguments.corner:
            if len(corner) < 2:
                raise Refused(f"corner {corner[0]} has no Liberty files")
            for lib in corner[1:]:
                need(lib, f"{corner[0]} Liberty")
        pending = pending_rows(arguments.pending, arguments.key)

        results = []
        for corner in arguments.corner:
            name, libs = corner[0], corner[1:]
            views, instances = corner_views(arguments, name)
            for mode in arguments.sdc:
                figures = run_session(arguments, mode, name, libs, views, instances,
                                      settings={"HIER_PATHS": str(arguments.paths)})
                results.append(figures)
                print(f"{mode:6} {name}  setup WNS {figures['setup_wns_ps']:>8} ps  TNS {figures['setup_tns_ps']:>10} ps  "
                      f"hold WNS {figures['hold_wns_ps']:>8} ps  TNS {figures['hold_tns_ps']:>10} ps  "
                      f"({figures['seconds']} s)")
                for check in ("setup", "hold"):
                    if figures[f"{check}_violations"] != "0":
                        print(f"       {check} violations {figures[f'{check}_violations']}: " + ", ".join(
                            f"{kind} {figures[f'{check}_violations_{kind}']}" for kind in KINDS))
                        for kind in KINDS:
                            if f"{check}_worst_{kind}" in figures:
                                print(f"         worst {kind:6} {figures[f'{check}_worst_{kind}']}")
                    if figures[f"crossing_{check}_ps"] != "none":
                        print(f"       crossing {check:5} {figures[f'crossing_{check}_ps']:>8} ps  "
                              f"{figures[f'crossing_{check}_from']} -> {figures[f'crossing_{check}_to']}")
                references = [f"{key[len('reference_'):]} {value}" for key, value in sorted(figures.items())
                              if key.startswith("reference_")]
                print(f"       port budgets from the top's own register nearest its mean: {', '.join(references) or 'none'}")
                print(f"       {figures['unannotated']} of {figures['drivers']} drivers unannotated, "
                      f"{len(instances)} instances, {figures['boundary_pins']} boundary pins")
                print("       unannotated by kind: " + ", ".join(
                    f"{kind} {figures[f'unannotated_{kind}']}" for kind in EXPLAINED + UNEXPLAINED)
                      + f"; {figures['unannotated_timed']} with loads on constrained paths, "
                      f"{figures['unannotated_internal']} without loads passed inside their own cell")
    except Refused as refusal:
        print(f"FAIL  flat timing: {refusal}")
        return 1

    failures, covered = judge(arguments, results, pending)
    elapsed = f"{time.time() - start:.0f} s"
    if not failures:
        print(f"PASS  flat timing {arguments.top}: every mode and corner meets setup and hold ({elapsed})")
        return 0
    for failure in failures:
        print(f"{'OPEN' if covered else 'FAIL'}  flat timing {failure}")
    if covered:
        print(f"OPEN  flat timing {arguments.top}: negative slack listed as {arguments.key}: {pending[0]} ({elapsed})")
        return 0
    print(f"FAIL  flat timing {arguments.top}: see {arguments.out} ({elapsed})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
