#!/usr/bin/env bash
# The power-cycle simulation must fail when the pulse tables are not reloaded after the
# partitions come back on. Arguments: the top's netlist and, if given, the partition's.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${POWER_CYCLE_CASES:-$root/build/power_cycle/cases}/skip_reload"

rm -rf "$work"
mkdir -p "$work" || exit 1

POWER_CYCLE_WORK="$work/run" bash "$root/tests/power_cycle/run.sh" "${1:-}" "${2:-}" +skip_reload > "$work/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its lines are not read as this test's own
sed 's/^/  | /' "$work/run.log"

if [ $status -ne 0 ] && grep -q "^FAIL samples equal to the reference model" "$work/run.log" \
   && grep -q "^FAIL no unknown in any flop of the top" "$work/run.log" \
   && grep -qE "^POWER CYCLE FAIL: [0-9]+ passed, [1-9][0-9]* failed$" "$work/run.log"; then
  echo "power-cycle table reload skipped: failed as expected"
  exit 0
fi
echo "power-cycle table reload skipped: the simulation did not report the lost tables"
exit 1
