# ------------------------------------------------------------------
# steps.sh
# Step runner shared by CI and make signoff
# ------------------------------------------------------------------

# Sourced by bash. Each step logs to $STEP_LOGS/NAME.log and is counted once.

STEP_LOGS=${STEP_LOGS:-build/steps}
mkdir -p "$STEP_LOGS"

steps_passed=0
steps_failed=0
steps_failures=()

step_result() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" = 0 ]; then
    steps_passed=$((steps_passed + 1))
    echo "PASS  $name  ($seconds s)"
    # Listed misses of a passing step stay in view
    grep '^MISS  ' "$STEP_LOGS/$name.log" | sed 's/^/      /' || true
  else
    steps_failed=$((steps_failed + 1))
    steps_failures+=("$name")
    echo "FAIL  $name  ($seconds s)"
    tail -25 "$STEP_LOGS/$name.log" | sed 's/^/      /'
  fi
}

# A step in the foreground
step() {
  local name=$1
  shift
  local started=$SECONDS
  "$@" > "$STEP_LOGS/$name.log" 2>&1
  step_result "$name" $? $((SECONDS - started))
}

# A step in the background, collected by step_wait
declare -A step_pids
step_start() {
  local name=$1
  shift
  ( started=$SECONDS
    "$@" > "$STEP_LOGS/$name.log" 2>&1
    echo "$? $((SECONDS - started))" > "$STEP_LOGS/$name.status" ) &
  step_pids[$name]=$!
}

step_wait() {
  local name=$1 status seconds
  wait "${step_pids[$name]}"
  if ! read -r status seconds < "$STEP_LOGS/$name.status"; then
    status=1
    seconds=0
  fi
  step_result "$name" "$status" "$seconds"
}

# The closing line that CI reads
steps_summary() {
  echo
  echo "failed: ${steps_failures[*]:-none}"
  echo "$steps_passed passed, $steps_failed failed"
  [ "$steps_failed" = 0 ]
}
