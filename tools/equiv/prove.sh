#!/usr/bin/env bash
# ------------------------------------------------------------------
# prove.sh
# Netlist against RTL with gatesyn's reference and eqcheck
# ------------------------------------------------------------------

set -u -o pipefail

usage="prove.sh --top T --netlist FILE --work DIR --clock C.. [--blackbox M..] [--hints DIR]
         [--budget S] [--threads N] --lib FILE.. -- RTL.."

top=""
netlist=""
work=""
hints=""
budget=1800
threads=2
clocks=()
boxes=()
libs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top)      top=$2; shift 2 ;;
    --netlist)  netlist=$2; shift 2 ;;
    --work)     work=$2; shift 2 ;;
    --clock)    clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --lib)      libs+=("$2"); shift 2 ;;
    --hints)    hints=$2; shift 2 ;;
    --budget)   budget=$2; shift 2 ;;
    --threads)  threads=$2; shift 2 ;;
    --)         shift; break ;;
    *)          echo "$usage" >&2; exit 2 ;;
  esac
done
sources=("$@")

fail() {
  echo "FAIL  equiv $top: $*"
  exit 1
}

[ -n "$top" ] && [ -n "$work" ] && [ ${#clocks[@]} -gt 0 ] && [ ${#sources[@]} -gt 0 ] || fail "incomplete call: $usage"
[ -f "$netlist" ] || fail "no netlist at ${netlist:-(none given)}"
for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# ==================================================================
# Folder
# ==================================================================

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
start=$(date +%s)

# ==================================================================
# Reference
# ==================================================================

ref_args=(--top "$top" --threads "$threads" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
  ref_args+=(--blackbox "$box")
done
gatesyn ref "${ref_args[@]}" "${sources[@]}" > "$work/ref.log" 2>&1 || fail "no reference written, see $work/ref.log"
grep -q '^stop' "$work/in/findings.txt" && fail "reference stopped, see $work/in/findings.txt"

# An x of the RTL (unreachable case arms, for example) may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# ==================================================================
# Netlist
# ==================================================================

# The chains drive scan_out, which the RTL ties low, so the port becomes a wire
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PYTHON' || fail "scan_out not found in the module $top of $netlist"
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
module = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
if not module:
    sys.exit(1)
header_end = text.index(');', module.end())
header = re.sub(r',\s*scan_out\b', '', text[module.end():header_end], count=1)
body, count = re.subn(r'\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;',
                      lambda match: 'wire ' + (match.group(1) or '') + 'scan_out;',
                      text[header_end:], count=1)
if count != 1:
    sys.exit(1)
open(target, 'w').write(text[:module.end()] + header + body)
PYTHON

hint_list=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_list="'in/hints'"
  # The stages instantiate the black boxes without defining them, so eqcheck
  # would leave the whole ladder out: each stage takes the reference's boxes
  if [ ${#boxes[@]} -gt 0 ]; then
    [ -s "$work/in/ref.v.boxes" ] || fail "black boxes named, but the reference wrote no in/ref.v.boxes"
    stages=$(awk -F'\t' '$1 == "stage" {print $3}' "$work/in/hints/ladder.txt" 2>/dev/null)
    [ -n "$stages" ] || fail "no stage listed in $hints/ladder.txt"
    for stage in $stages; do
      [ -f "$work/in/hints/$stage" ] || fail "stage $stage of $hints/ladder.txt is missing"
      cat "$work/in/ref.v.boxes" >> "$work/in/hints/$stage"
    done
  fi
fi

# ==================================================================
# Job
# ==================================================================

quote_list() {
  local item list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "$list"
}

# Asynchronous clocks: pulses and crossings are left to the crossing check
clock_rule=""
if [ ${#clocks[@]} -gt 1 ]; then
  clock_rule="control_rule:  off"
fi

sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote_list "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list "${clocks[@]}")|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCK_RULE@|$clock_rule|" \
    -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$(dirname "$0")/job.yaml.in" > "$work/job.yaml"

# ==================================================================
# Proof
# ==================================================================

# The outer limit catches a run that overshoots its own budget
cd "$work"
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c1-160)

# Mode replace claims that each power-up of the netlist acts as one of the
# RTL. Where its search ends without an answer, as it did on the top with a
# gate swapped (no relation between the registers found), mode settled
# searches again: a difference that it finds after its settling ticks fails
# the check as not equivalent in that mode. Its "equal" is not the claim of
# this check, so the check still fails then.
if [ $status -eq 2 ]; then
  sed -e 's/^mode: .*/mode:          settled/' \
      -e 's/^report_json: .*/report_json:    report_settled.json/' \
      -e 's/^log_file: .*/log_file:       eqcheck_settled.log/' \
      -e "s/^budget_wall_s: .*/budget_wall_s:  $budget/" job.yaml > job_settled.yaml
  grep -q '^mode: *settled$' job_settled.yaml || fail "job_settled.yaml names no mode settled"
  timeout $((budget + 300)) eqcheck --config job_settled.yaml > run_settled.log 2>&1
  settled=$?
  seconds=$(( $(date +%s) - start ))
  case $settled in
    0) fail "no answer in mode replace within the budget; mode settled finds the netlist equal only after its settling ticks ($seconds s), see $work/run.log" ;;
    1) fail "not equivalent in mode settled, after mode replace ended without an answer ($seconds s), see $work/run_settled.log" ;;
    2) fail "no answer within the budget in mode replace or in mode settled ($seconds s), see $work/run.log and run_settled.log" ;;
    *) fail "no answer within the budget in mode replace, and mode settled ended with exit $settled ($seconds s), see $work/run_settled.log" ;;
  esac
fi

case $status in
  0)   echo "PASS  equiv $top: $netlist equals the RTL, golden_x $golden_x ($seconds s)" ;;
  1)   fail "not equivalent ($seconds s), see $work/run.log" ;;
  3)   fail "netlist refused ($seconds s), see $work/run.log" ;;
  4)   fail "job, library or reference refused ($seconds s), see $work/run.log" ;;
  124) fail "stopped after $seconds s" ;;
  *)   fail "exit $status ($seconds s), ${verdict:-no verdict}, see $work/run.log" ;;
esac
