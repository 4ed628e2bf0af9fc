#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh
# Rebuilds both levels and signs them off
# ------------------------------------------------------------------
#
# Every step runs, so one miss does not hide the next; the list of misses
# ends the log. Work that does not depend on each other runs side by side,
# but never two whole sign-off runs at once:
#
#   1  the tile's layout, views and GDS
#   2  the tile's sign-off (4 cores)  |  the top's layout on the tile's views
#                                     |  (8 threads), then the tile's own checks
#   3  the top's sign-off (4 cores)   |  the top's own checks
#   4  flat timing on both sign-off runs' extractions, and the drop of every
#      tile instance and its maps
#
# SIGNOFF_RECORD=1 makes both sign-off runs write their figures to
# runs/signoff.csv, for a run after a change that moves them.
# SIGNOFF_FROM=top signs off the top alone on the tile's kept whole run.
# SIGNOFF_RELEASE=1 applies the release bars to both, where nothing may be
# open and the figures are compared with runs/signoff.csv, so it follows a
# recorded run.

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
STEP_LOGS=build/signoff_steps
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-4}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    echo "FAIL  make signoff: a release run compares its figures with runs/signoff.csv, so SIGNOFF_RELEASE=1 follows a run with SIGNOFF_RECORD=1 and never joins it"
    exit 1
  fi
  record=(--release)
fi

# Steps of one lane, one after the other
lane() {
  local name
  for name in "$@"; do
    case $name in
      scan_flush_tile) step "$name" make scan-flush-tile ;;
      xcheck_tile)     step "$name" make xcheck-tile ;;
      slvt_tile)       step "$name" make slvt-share BLOCK=idw_tile ;;
      floorplan_tile)  step "$name" make check-floorplan-tile ;;
      flow_gate_tile)  step "$name" make flow-gate-tile ;;
      equiv_tile)      step "$name" make equiv-tile ;;
      build_top)       step "$name" make gds-top views-top ;;
      bumps_top)       step "$name" make check-bumps-top ;;
      floorplan_top)   step "$name" make check-floorplan-top ;;
      flat_timing)     step "$name" make flat-timing ;;
      scan_flush_top)  step "$name" make scan-flush-top ;;
      xcheck_top)      step "$name" make xcheck-top ;;
      slvt_top)        step "$name" make slvt-share BLOCK=biak_idw ;;
      flow_gate_top)   step "$name" make flow-gate-top ;;
      equiv_top)       step "$name" make equiv-top ;;
      abstract_tile)   step "$name" make check-abstract-tile ;;
      gaps_tile)       step "$name" make check-gaps-tile ;;
      straps_tile)     step "$name" make check-straps-tile ;;
      abstract_top)    step "$name" make check-abstract-top ;;
      gaps_top)        step "$name" make check-gaps-top ;;
      straps_top)      step "$name" make check-straps-top ;;
      *)               echo "FAIL  $name: no such step"; return 1 ;;
    esac
  done
  steps_summary > /dev/null
}

# 1  Tile
step build_tile make gds-tile views-tile

# 2  Tile sign-off beside the top's layout and the tile's own checks.
#    SIGNOFF_FROM=top keeps the tile's whole run and own checks that the
#    build folder holds, for a change that touches the top alone: the
#    tile's GDS must be the one that run judged, and its verdict a pass.
if [ "${SIGNOFF_FROM:-tile}" = top ]; then
  step tile_kept scripts/signoff_kept.sh idw_tile
  step_start lane_tile_top lane build_top bumps_top floorplan_top
  step_wait lane_tile_top
else
  step_start signoff_tile signoff run signoff/idw_tile.toml -j "$jobs" "${record[@]}"
  step_start lane_tile_top lane build_top bumps_top floorplan_top scan_flush_tile xcheck_tile slvt_tile \
    floorplan_tile flow_gate_tile equiv_tile abstract_tile gaps_tile straps_tile
  step_wait signoff_tile
  step_wait lane_tile_top
fi
sed -n '/^\(PASS\|FAIL\)  /p' "$STEP_LOGS/lane_tile_top.log"

# 3  Top sign-off beside the top's own checks
step_start signoff_top signoff run signoff/biak_idw.toml -j "$jobs" "${record[@]}"
step_start lane_top lane scan_flush_top xcheck_top slvt_top flow_gate_top equiv_top abstract_top gaps_top straps_top
step_wait signoff_top
step_wait lane_top
sed -n '/^\(PASS\|FAIL\)  /p' "$STEP_LOGS/lane_top.log"

# 4  Flat timing reads both levels' sign-off extractions, which exist only
#    now; drop and maps of every tile instance, from both sign-off runs
step flat_timing make flat-timing
step clock_arrival make clock-arrival
step ir_instances make ir-instances
step ir_maps make ir-maps
step hold_cells make hold-cells

steps_summary
