#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_kept.sh
# A block's kept whole sign-off run still judges the files as they stand
# ------------------------------------------------------------------
#
# Usage: signoff_kept.sh BLOCK [RUN_FOLDER]
# Passes only when the run's report says PASS for a whole run (nothing
# left unrun) and every input that it lists has the same SHA-256 now.

set -u
block=${1:?block}
run=${2:-build/signoff/$block}
exec python3 - "$block" "$run" <<'PYTHON'
import hashlib
import json
import sys
from pathlib import Path

block, run = sys.argv[1:3]
report_path = Path(run) / "report.json"
try:
    report = json.loads(report_path.read_text())
except (OSError, ValueError) as error:
    print(f"FAIL  kept run {block}: no readable report at {report_path} ({error})")
    sys.exit(1)
if report.get("name") != block or report.get("verdict") != "PASS" or report.get("not_run"):
    print(f"FAIL  kept run {block}: {report_path} says {report.get('verdict')} for {report.get('name')}, "
          f"not run: {report.get('not_run')}")
    sys.exit(1)
inputs = report.get("inputs") or {}
if not inputs:
    print(f"FAIL  kept run {block}: {report_path} lists no inputs")
    sys.exit(1)
changed = []
for name, digest in inputs.items():
    path = Path(name)
    if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
        changed.append(name)
if changed:
    print(f"FAIL  kept run {block}: {len(changed)} of {len(inputs)} inputs differ from the run's, "
          f"first {changed[0]}")
    sys.exit(1)
kind = "release" if report.get("release") else "whole"
print(f"PASS  kept run {block}: {kind} run SIGNOFF PASS on the same {len(inputs)} inputs ({report_path})")
PYTHON
