#!/usr/bin/env bash
# The power-cycle simulation must fail on a netlist whose output clamps always pass, so that
# the partitions' unknowns reach the top while the rail is off. Arguments: the top's netlist
# and, if given, the partition's.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${POWER_CYCLE_CASES:-$root/build/power_cycle/cases}/clamps_open"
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

# tie the pass input of every output clamp gate high, in a hierarchical or a flat netlist
python3 - "$netlist" "$work/clamps_open.v" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
width = format(2 + 1 + 1 + 2 * 4 * 14 + 1 + 4, "032b")
patched = 0


def tie(statement):
    global patched
    patched += 1
    return re.sub(r"\.B\s*\([^()]*\)", ".B(1'b1)", statement.group(0))


module = re.search(r"^module \\\$paramod\\cpm_clamp\\WIDTH=s32'" + width + r" .*?^endmodule", text, re.M | re.S)
if module:
    body = re.sub(r"sg13g2_and2_\d+\s+\S+\s*\(.*?\);", tie, module.group(0), flags=re.S)
    text = text[:module.start()] + body + text[module.end():]
else:
    text = re.sub(r"sg13g2_and2_\d+\s+\\\S*u_out[./]u_clamp[./]g_bit\S*\s*\(.*?\);", tie, text, flags=re.S)
if patched == 0:
    sys.exit("error: no output clamp gates found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
print("%d output clamp gates tied open" % patched)
PYTHON

POWER_CYCLE_WORK="$work/run" bash "$root/tests/power_cycle/run.sh" "$work/clamps_open.v" "$partition" > "$work/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its lines are not read as this test's own
sed 's/^/  | /' "$work/run.log"

if [ $status -ne 0 ] && grep -q "^FAIL no unknown in any flop of the top" "$work/run.log" \
   && grep -qE "^POWER CYCLE FAIL: [0-9]+ passed, [1-9][0-9]* failed$" "$work/run.log"; then
  echo "power-cycle clamps open: failed as expected"
  exit 0
fi
echo "power-cycle clamps open: the simulation did not report the unknowns that passed the clamps"
exit 1
