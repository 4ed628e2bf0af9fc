#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh
# Rebuilds both levels and signs them off
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
STEP_LOGS=build/signoff_steps
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-4}

# Tile, then the top on its views
step build_tile make gds-tile views-tile
step signoff_tile signoff run signoff/idw_tile.toml -j "$jobs"
step build_top make gds-top views-top
step bumps_top make check-bumps-top
step signoff_top signoff run signoff/biak_idw.toml -j "$jobs"

# Checks that sign-off does not make
step flat_timing make flat-timing
step ir_instances make ir-instances
step scan_flush_tile make scan-flush-tile
step scan_flush_top make scan-flush-top
step xcheck_tile make xcheck-tile
step xcheck_top make xcheck-top
step slvt_tile make slvt-share BLOCK=idw_tile
step slvt_top make slvt-share BLOCK=biak_idw
step floorplan_tile make check-floorplan-tile
step flow_gate_tile make flow-gate-tile
step flow_gate_top make flow-gate-top
step equiv_tile make equiv-tile
step equiv_top make equiv-top

steps_summary
