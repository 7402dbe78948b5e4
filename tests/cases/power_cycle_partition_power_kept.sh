#!/usr/bin/env bash
# The power-cycle simulation of both levels' netlists must fail when the power loss does not
# reach the partition netlist's cells (+partition_power_kept), so that their flops keep their
# state and the partition outputs stay known while the rail is off. The top's checks and the
# samples pass then, as the partitions are reset and their tables reloaded: only the checks
# of the cells' states and of the partition outputs can see it.
# Arguments: the top's netlist and the partition's.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${POWER_CYCLE_CASES:-$root/build/power_cycle/cases}/partition_power_kept"

[ $# -eq 2 ] || { echo "usage: $0 TOP_NETLIST PARTITION_NETLIST"; exit 1; }
for netlist in "$1" "$2"; do
  [ -f "$netlist" ] || { echo "error: missing netlist $netlist"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work" || exit 1

POWER_CYCLE_WORK="$work/run" bash "$root/tests/power_cycle/run.sh" "$1" "$2" +partition_power_kept \
  > "$work/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its lines are not read as this test's own
sed 's/^/  | /' "$work/run.log"

if [ $status -ne 0 ] && grep -q "^FAIL partition state u_chan[0-3]/.* kept with the rail off" "$work/run.log" \
   && grep -q "^FAIL every flop and latch of the partitions unknown after each power loss" "$work/run.log" \
   && grep -qE "^FAIL channel [0-3] [a-z_]+ [0-9]+ of [0-9]+ bits known with the rail off" "$work/run.log" \
   && grep -q "^FAIL partition outputs unknown with the rail off" "$work/run.log" \
   && grep -q "^PASS samples equal to the reference model" "$work/run/sim.log" \
   && grep -qE "^POWER CYCLE FAIL: [0-9]+ passed, [1-9][0-9]* failed$" "$work/run.log"; then
  echo "power-cycle partition power kept: failed as expected"
  exit 0
fi
echo "power-cycle partition power kept: the simulation did not report the state kept in the partition netlist"
exit 1
