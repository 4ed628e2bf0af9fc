#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff.py
# Lists the hand-off files and refuses incomplete ones
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Text views must name their level within their first lines
HEAD_LINES = 200
TEXT_HEADS = {
    ".lef":  r"^MACRO {level}\s*$",
    ".lib":  r"^\s*library\s*\(\s*{level}_\w+\s*\)",
    ".v":    r"^module {level}\s*\(",
    ".spef": r'^\*DESIGN "{level}"',
    ".def":  r"^DESIGN {level} ;",
    ".sdc":  r"^create_clock ",
}

# A GDS stream starts with its HEADER record
GDS_HEADER = b"\x00\x06\x00\x02"


def expected_names(level, corners, modes):
    names = [f"{level}.gds", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{mode}.sdc" for mode in modes]
    names += [f"{level}.odb", f"{level}.def"]
    return names


def problem(path, level):
    if not path.exists():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"
    if path.suffix == ".gds":
        with path.open("rb") as stream:
            if stream.read(4) != GDS_HEADER:
                return "no GDS header"
        return None
    pattern = TEXT_HEADS.get(path.suffix)
    if pattern is None:
        return None
    wanted = re.compile(pattern.format(level=re.escape(level)))
    with path.open(errors="replace") as stream:
        for number, line in enumerate(stream):
            if number >= HEAD_LINES:
                break
            if wanted.search(line):
                return None
    return f"no line matching '{wanted.pattern}' in its first {HEAD_LINES} lines"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0
    count = 0
    for level in args.levels:
        for name in expected_names(level, args.corners, args.modes):
            path = args.dir / level / name
            count += 1
            fault = problem(path, level)
            if fault:
                failures += 1
                print(f"FAIL  handoff {level}: {fault} {path}")
            else:
                print(f"      {path.stat().st_size:>12,d}  {path}")

    if failures:
        print(f"FAIL  handoff: {failures} of {count} files missing or unreadable in {args.dir}")
        return 1
    print(f"PASS  handoff: {count} files of {' and '.join(args.levels)} in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
