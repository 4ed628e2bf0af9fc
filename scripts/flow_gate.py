#!/usr/bin/env python3
# ------------------------------------------------------------------
# flow_gate.py
# Flow results of one level against the pending list
# ------------------------------------------------------------------

import argparse
import fnmatch
import sys

# Corner names of the flow as sign-off names them, so one pending row covers both
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Counts that must be zero, by check and figure
COUNTS = {
    ("constrained", "unconstrained_endpoints"): "unconstrained endpoints",
    ("sdc", "unmatched"): "constraint queries that match nothing",
    ("macros", "illegal_macros"): "illegal macros",
    ("grid", "unconnected_supplies"): "unconnected supply pins or broken supply nets",
    ("routing", "unrouted_nets"): "unrouted nets",
    ("routing", "rules/router"): "router DRC violations",
}


def read_report(path):
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3:
                rows.append((fields[0], fields[1], fields[2], fields[3] if len(fields) > 3 else ""))
    return rows


def read_pending(path, block):
    keys = []
    if path is None:
        return keys
    try:
        with open(path) as pending:
            for line in pending:
                words = line.split()
                if words and not line.startswith("#") and words[0].startswith(block + ":"):
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, block, check, item):
    wanted = (f"{block}:{check}", f"{block}:{check}:{item}")
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in keys for name in wanted)


def judge(rows, block):
    """Failures as (check, item, text), details by check."""
    failures = []
    details = {}
    seen = set()
    for check, item, value, detail in rows:
        if (check, item) in COUNTS:
            seen.add((check, item))
            if value == "missing":
                failures.append((check, item, f"not measured: {detail}"))
            elif int(value) > 0:
                failures.append((check, item, f"{value} {COUNTS[(check, item)]}"))
        elif check == "slack":
            kind, corner = item.split("/")
            name = f"{kind}/func/{CORNERS.get(corner, corner)}"
            seen.add(("slack", kind))
            if float(value) < 0:
                failures.append(("slack", name, f"{value} ps at {detail}"))
        elif value == "1" and detail:
            details.setdefault(check, []).append(detail)
    for check, item in COUNTS:
        if (check, item) not in seen:
            failures.append((check, item, "missing from the report"))
    for kind in ("setup", "hold"):
        if ("slack", kind) not in seen:
            failures.append(("slack", kind, "no slack in the report"))
    return failures, details


def main():
    parser = argparse.ArgumentParser(description="Fail on flow results that the pending list does not hold")
    parser.add_argument("--block", required=True)
    parser.add_argument("--report", required=True, help="facts that the flow wrote after its last stage")
    parser.add_argument("--pending", help="pending list, rows NAME:CHECK or NAME:CHECK:ITEM")
    arguments = parser.parse_args()

    try:
        rows = read_report(arguments.report)
    except OSError as error:
        print(f"FAIL  {arguments.block}: no flow report ({error.strerror}: {arguments.report})")
        return 1
    keys = read_pending(arguments.pending, arguments.block)
    failures, details = judge(rows, arguments.block)

    failed = 0
    for check, item, text in failures:
        if listed(keys, arguments.block, check, item):
            print(f"OPEN  {arguments.block}:{check}:{item}  {text} (pending)")
            continue
        failed += 1
        print(f"FAIL  {arguments.block}:{check}:{item}  {text}")
        for detail in details.get(check, [])[:5]:
            print(f"        {detail}")
    judged = len(COUNTS) + sum(1 for check, *rest in rows if check == "slack")
    print(f"{max(judged - len(failures), 0)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
