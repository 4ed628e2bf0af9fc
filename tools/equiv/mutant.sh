#!/usr/bin/env bash
# ------------------------------------------------------------------
# mutant.sh
# Mutated RTL against the RTL with eqcheck
# ------------------------------------------------------------------

set -u -o pipefail

usage="mutant.sh --name N --top T --work DIR --clock C.. --reset PORT.. (held low) [--reset-cycles N]
          --swap RTL=MUTATED [--blackbox M..] [--budget S] [--threads N] --lib FILE.. -- RTL.."

name=""
top=""
work=""
swap=""
budget=1800
threads=2
reset_cycles=8
clocks=()
resets=()
boxes=()
libs=()
while [ $# -gt 0 ]; do
  case $1 in
    --name)         name=$2; shift 2 ;;
    --top)          top=$2; shift 2 ;;
    --work)         work=$2; shift 2 ;;
    --clock)        clocks+=("$2"); shift 2 ;;
    --reset)        resets+=("$2"); shift 2 ;;
    --reset-cycles) reset_cycles=$2; shift 2 ;;
    --swap)         swap=$2; shift 2 ;;
    --blackbox)     boxes+=("$2"); shift 2 ;;
    --lib)          libs+=("$2"); shift 2 ;;
    --budget)       budget=$2; shift 2 ;;
    --threads)      threads=$2; shift 2 ;;
    --)             shift; break ;;
    *)              echo "$usage" >&2; exit 2 ;;
  esac
done
sources=("$@")

fail() {
  echo "FAIL  equiv mutant $name: $*"
  exit 1
}

[ -n "$name" ] && [ -n "$top" ] && [ -n "$work" ] && [ ${#clocks[@]} -gt 0 ] && [ ${#resets[@]} -gt 0 ] \
  && [ ${#sources[@]} -gt 0 ] && [[ $swap == *=* ]] || fail "incomplete call: $usage"
original=${swap%%=*}
mutated=${swap#*=}
[ -f "$mutated" ] || fail "no mutated source at $mutated"
cmp -s "$original" "$mutated" && fail "$mutated is the same as $original"
for tool in gatesyn eqcheck yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Mutated list: the same sources with one file swapped
mutant_sources=()
found=0
for source in "${sources[@]}"; do
  if [ "$source" = "$original" ]; then
    mutant_sources+=("$mutated")
    found=1
  else
    mutant_sources+=("$source")
  fi
done
[ $found = 1 ] || fail "$original is not among the sources"

# ==================================================================
# Folder
# ==================================================================

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
start=$(date +%s)

# ==================================================================
# References
# ==================================================================

ref_args=(--top "$top" --threads "$threads")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
  ref_args+=(--blackbox "$box")
done
gatesyn ref "${ref_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || fail "no reference of the RTL, see $work/ref.log"
gatesyn ref "${ref_args[@]}" -o "$work/mutant/ref.v" --findings "$work/mutant/findings.txt" "${mutant_sources[@]}" \
  > "$work/mutant/ref.log" 2>&1 || fail "no reference of the mutant, see $work/mutant/ref.log"
for findings in "$work/in/findings.txt" "$work/mutant/findings.txt"; do
  grep -q '^stop' "$findings" && fail "reference stopped, see $findings"
done

# The checker takes word cells on the golden side only, so the mutant's
# reference is lowered to one-bit cells, cell for cell and with its register
# names. Its x constants (case arms that no select reaches) become 0, which
# golden_x: free then holds to the RTL's value whatever the x holds.
lower="read_verilog -icells $work/mutant/ref.v"
if [ -s "$work/in/ref.v.boxes" ]; then
  lower="read_verilog -lib $work/in/ref.v.boxes; $lower"
fi
TMPDIR=/tmp yosys -q -l "$work/mutant/lower.log" \
  -p "$lower; hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $work/in/mutant.v" \
  > /dev/null 2>&1 || fail "mutant not lowered to gates, see $work/mutant/lower.log"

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

reset_map=""
for reset in "${resets[@]}"; do
  reset_map+="${reset_map:+, }$reset: 0"
done

sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote_list "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list "${clocks[@]}")|" \
    -e "s|@RESET@|$reset_map|" \
    -e "s|@RESET_CYCLES@|$reset_cycles|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$(dirname "$0")/mutant.yaml.in" > "$work/job.yaml"

# ==================================================================
# Proof
# ==================================================================

cd "$work"
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
why=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why") or "")' report.json 2>/dev/null | cut -c1-200)

case $status in
  0)   echo "PASS  equiv mutant $name: $top with $mutated equals the RTL from reset ($seconds s)" ;;
  1)   fail "not equivalent: ${why:-see run.log} ($seconds s), trace $work/difference.vcd" ;;
  2)   fail "no answer within the budget ($seconds s): ${why:-see $work/run.log}" ;;
  3)   fail "mutant refused ($seconds s), see $work/run.log" ;;
  4)   fail "job, library or reference refused ($seconds s), see $work/run.log" ;;
  124) fail "stopped after $seconds s" ;;
  *)   fail "exit $status ($seconds s), see $work/run.log" ;;
esac
