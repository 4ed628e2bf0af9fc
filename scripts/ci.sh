#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh
# Checks of every landing, on both levels
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
STEP_LOGS=build/ci
source scripts/steps.sh

function_checks() {
  signoff run "signoff/$1.toml" -j 4 --only lock,design,bench,coverage,mutants --out "build/ci/signoff_$1"
}

early_checks() {
  signoff run "signoff/$1.toml" --early "build/$1/place.def" --out "build/ci/early_$1"
}

# Function checks of both levels beside the layouts
step_start function_tile function_checks idw_tile
step_start function_top function_checks biak_idw

# Quick checks of the project's own scripts on their bad inputs
step xcheck_tile make xcheck-tile
step xcheck_top make xcheck-top

# Tile at full size through detailed routing and finish
step layout_tile make finish-tile
step early_tile early_checks idw_tile
step flow_gate_tile make flow-gate-tile
step floorplan_tile make check-floorplan-tile
step scan_flush_tile make scan-flush-tile
step slvt_tile make slvt-share BLOCK=idw_tile
step equiv_tile make equiv-tile

# Top on the tile's views, through detailed routing and finish; the
# tile's abstract, gaps and straps over its whole layout
step views_tile make views-tile
step abstract_tile make check-abstract-tile
step gaps_tile make check-gaps-tile
step straps_tile make check-straps-tile
step layout_top make finish-top
step early_top early_checks biak_idw
step bumps_top make check-bumps-top
step floorplan_top make check-floorplan-top
step flow_gate_top make flow-gate-top
step scan_flush_top make scan-flush-top
step slvt_top make slvt-share BLOCK=biak_idw
step equiv_top make equiv-top
step gaps_top make check-gaps-top
step straps_top make check-straps-top
step abstract_top make check-abstract-top

# Every check of the project's own is seen to refuse its bad inputs
step floorplan_cases make check-floorplan-cases
step floorplan_top_cases make check-floorplan-top-cases
step flow_gate_cases make flow-gate-cases
step verify_cases make verify-cases
step handoff_cases make handoff-case-missing-layout
step hold_cells_cases make hold-cells-cases
step kept_run_cases make signoff-kept-cases
step abstract_cases make check-abstract-cases
step gaps_cases make check-gaps-cases
step straps_cases make check-straps-cases

step_wait function_tile
step_wait function_top

steps_summary
