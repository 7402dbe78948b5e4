#!/usr/bin/env bash
# The clock and reset simulation must fail on rtl/ as it was before the clk_cfg release was
# taken from the clk synchronizer. Its clk_cfg domain has a synchronizer of its own, and where
# the two first stages resolve apart the domain leaves reset with clk_cfg edges one clk
# period apart.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${CLOCK_RESET_CASES:-$root/build/clock_reset/cases}/split_release"

rm -rf "$work"
mkdir -p "$work" || exit 1

CLOCK_RESET_WORK="$work/run" bash "$root/tests/clock_reset/run.sh" --rtl "$root/rtl" > "$work/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its lines are not read as this test's own
sed 's/^/  | /' "$work/run.log"

split="clk_cfg edges at least two clk periods apart while rst_cfg_n is high"
seen=$(grep -c "^FAIL .*: $split$" "$work/run.log")
echo "split release reported in $seen runs:"
grep "^FAIL .*: $split$" "$work/run.log" | sed "s/^FAIL \(.*\): $split$/  \1/"

if [ $status -ne 0 ] && [ "$seen" -gt 0 ] && grep -qE "^CLOCK RESET FAIL: [1-9][0-9]* failed, [0-9]+ passed$" "$work/run.log"; then
  echo "clock reset split release: failed as expected"
  exit 0
fi
echo "clock reset split release: the simulation did not report clk_cfg edges one clk period apart out of reset"
exit 1
