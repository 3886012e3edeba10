#!/usr/bin/env bash
# ============================================================================
# clock_trial.sh : the top's clock tree on a placed database, and its arrivals
# ============================================================================
# Usage: clock_trial.sh PLACED_DB WORK [CLOCK_TCL]
# Builds the top's clock tree alone (tools/clock_trial.tcl), measures the
# clock arrival of every register at SS, TT and FF in a session each
# (tools/clock_arrivals.tcl), and prints each trunk tap's arrivals against
# the mean (tools/clock_groups.py).

set -euo pipefail
if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: $0 PLACED_DB WORK [CLOCK_TCL]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$2
mkdir -p "$work"
export DESIGN=sfe BUILD=${BUILD:-build} PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
if [[ $# -eq 3 ]]; then
  export CLOCK_TCL=$3
fi
TRIAL_DB=$1 TRIAL_DIR=$work openroad -no_init -no_splash -exit -threads "${THREADS:-4}" \
  tools/clock_trial.tcl > "$work/clock_trial.log" 2>&1 || { tail -5 "$work/clock_trial.log"; exit 1; }
for corner in SS TT FF; do
  ARRIVALS_DB=$work/4_cts.odb ARRIVALS_OUT=$work/arrivals_$corner.tsv CORNER=$corner \
    openroad -no_init -no_splash -exit -threads 2 tools/clock_arrivals.tcl > "$work/arrivals_$corner.log" 2>&1 &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
if [[ $status -ne 0 ]]; then
  tail -5 "$work"/arrivals_*.log
  exit 1
fi
python3 tools/clock_groups.py "$work/arrivals" "$BUILD/sfe_bank/views"
