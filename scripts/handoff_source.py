#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_source.py
# The hand-off's parasitics belong to the layout that sign-off passed
# ------------------------------------------------------------------

import argparse
import filecmp
import hashlib
import json
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(build, level, corners):
    """Problems with the sign-off run of one level, or none."""
    report_path = build / "signoff" / level / "report.json"
    if not report_path.is_file():
        return [f"sign-off report missing: {report_path}; make signoff writes it"]
    try:
        report = json.loads(report_path.read_text())
        verdict, inputs = report["verdict"], report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        return [f"sign-off report not read: {report_path} ({error})"]
    problems = []
    if verdict != "PASS":
        problems.append(f"sign-off said {verdict}, not PASS ({report_path})")
    # The run names its inputs from the project's folder, where build/ is the build folder
    def_path = build / level / "final.def"
    judged = inputs.get(f"build/{level}/final.def")
    if judged is None:
        problems.append(f"sign-off report names no build/{level}/final.def among its inputs")
    elif not def_path.is_file():
        problems.append(f"layout missing: {def_path}")
    elif sha256(def_path) != judged:
        problems.append(f"{def_path} is not the layout that sign-off judged")
    spefs = [build / "signoff" / level / "parasitics" / f"{corner}.spef" for corner in corners]
    missing = [str(path) for path in spefs if not path.is_file() or path.stat().st_size == 0]
    if missing:
        problems.append(f"sign-off parasitics missing or empty: {' '.join(missing)}")
    else:
        # One set of extraction rules: the hand-off's one SPEF stands for every corner
        differ = [str(path) for path in spefs[1:] if not filecmp.cmp(spefs[0], path, shallow=False)]
        if differ:
            problems.append(f"sign-off parasitics differ by corner ({spefs[0]} against {' '.join(differ)}); "
                            f"the hand-off has one SPEF")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Sign-off run and extraction behind the hand-off")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        problems = check(args.build, level, args.corners)
        for text in problems:
            print(f"FAIL  handoff {level}: {text}")
        if problems:
            failed = True
        else:
            print(f"PASS  handoff {level}: sign-off passed this layout; its extraction is the same at "
                  f"{', '.join(args.corners)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
