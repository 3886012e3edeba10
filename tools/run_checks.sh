#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : run named check steps and count the results
# ============================================================================
set -uo pipefail

out="$1"
shift
mkdir -p "$out"

passed=0
failed=0
failed_names=""

for step in "$@"; do
  name="$(echo "${step%%|*}" | xargs)"
  command="${step#*|}"
  log="$out/$name.log"
  start=$(date +%s)
  echo "=== $name: $command"
  if bash -c "$command" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
  echo "--- $name: $status ($(( $(date +%s) - start )) s)"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
