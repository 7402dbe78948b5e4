#!/usr/bin/env bash
# The playback reset simulation must not run on clock arrivals that it can't read: an
# unparsed line, a clock left out, a clock given twice or a missing file each stop it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${PLAYBACK_RESET_CASES:-$root/build/playback_reset/cases}/arrivals_bad_input"
rm -rf "$work"
mkdir -p "$work" || exit 1
echo "module cpm_top; endmodule" > "$work/netlist.v"
echo "(DELAYFILE)" > "$work/netlist.sdf"
printf 'clk 3.678\nclk_cfg\n' > "$work/unparsed.txt"
printf 'clk 3.678\n' > "$work/no_cfg.txt"
printf 'clk 3.678\nclk_cfg 3.701\nclk 3.5\n' > "$work/twice.txt"
printf 'clk 3.678 ns\nclk_cfg 3.701\n' > "$work/unit.txt"

status=0
for case in unparsed no_cfg twice unit missing; do
  PLAYBACK_RESET_WORK="$work/run_$case" bash "$root/tests/playback_reset/run.sh" --netlist "$work/netlist.v" \
    --sdf "$work/netlist.sdf" --arrivals "$work/$case.txt" > "$work/$case.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q "^error: .*arrivals\|^error: .*clk_cfg\|^error: .*clk given twice\|^error: unparsed line" "$work/$case.log" \
     && grep -q "^PLAYBACK RESET FAIL: the simulation did not run$" "$work/$case.log"; then
    echo "arrivals $case: refused ($(grep -m1 '^error' "$work/$case.log"))"
  else
    echo "arrivals $case: NOT refused"
    sed 's/^/  | /' "$work/$case.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "playback reset arrivals bad input: every case refused" || echo "playback reset arrivals bad input: FAIL"
exit $status
