#!/usr/bin/env bash
# The power-cycle simulation must fail when the clock gate of one partition is held
# enabled, so that its clock runs while the rail is off. Arguments: the top's netlist and, if
# given, the partition's.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${POWER_CYCLE_CASES:-$root/build/power_cycle/cases}/clock_enable_held"
final="$root/build/cpm_top/results/ihp-sg13g2/cpm_top/eco/6_final.v"
synthesized="$root/build/power_cycle/top/results/ihp-sg13g2/cpm_top/base/1_2_yosys.v"

netlist="${1:-}"
if [ -z "$netlist" ]; then
  netlist="$synthesized"
  [ -f "$final" ] && netlist="$final"
fi
[ -f "$netlist" ] || { echo "error: missing netlist $netlist"; exit 1; }
# a partition netlist, if given, stands in each partition
partition="${2:-}"
[ -z "$partition" ] || [ -f "$partition" ] || { echo "error: missing partition netlist $partition"; exit 1; }

rm -rf "$work"
mkdir -p "$work" || exit 1

# tie the enable of u_chan1's clock gate high, in a flat or a hierarchical netlist
python3 - "$netlist" "$work/clock_enable_held.v" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
text, flat = re.subn(r"(sg13g2_slgcp_\d+\s+\\u_clock/u_chan_gate1/u_icg\s*\(\s*\.GATE\()[^()]*\)", r"\g<1>1'b1)",
                     text)
text, hierarchical = re.subn(r"(cpm_clock_gate\s+u_chan_gate1\s*\((?:(?!\);).)*?\.enable\s*\()[^()]*\)",
                             r"\g<1>1'b1)", text, flags=re.S)
if flat + hierarchical != 1:
    sys.exit("error: %d clock gates of u_chan1 found in %s, expected 1" % (flat + hierarchical, sys.argv[1]))
open(sys.argv[2], "w").write(text)
print("clock gate of u_chan1 held enabled")
PYTHON

POWER_CYCLE_WORK="$work/run" bash "$root/tests/power_cycle/run.sh" "$work/clock_enable_held.v" "$partition" > "$work/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its lines are not read as this test's own
sed 's/^/  | /' "$work/run.log"

if [ $status -ne 0 ] && grep -q "^FAIL channel 1 clock 1 with the rail off" "$work/run.log" \
   && grep -q "^FAIL partition clocks low with the rail off" "$work/run.log" \
   && grep -qE "^POWER CYCLE FAIL: [0-9]+ passed, [1-9][0-9]* failed$" "$work/run.log"; then
  echo "power-cycle clock enable held: failed as expected"
  exit 0
fi
echo "power-cycle clock enable held: the simulation did not report the running clock"
exit 1
