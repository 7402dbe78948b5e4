#!/usr/bin/env bash
# The playback reset simulation's host must keep step with a clock tree of half a clk period
# or more; the routed top's registers see clk 3.4 ns after the port at the slow corner, and
# the port constraints time the control port against the clocks' mean arrival at their
# registers. The netlist is a
# synthesized one of release 1.3's RTL with the cells' delays, and clk reaches it through an
# added transport delay of 3.7 ns; the arrivals that the host runs on include that delay.
# Run on the port's own clock edges, the host lost its handshakes here ("answered 0").
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${PLAYBACK_RESET_CASES:-$root/build/playback_reset/cases}/clock_delay"
rtl="${1:-$root/build/repair/rtl}"
delay=3.7

rm -rf "$work"
mkdir -p "$work" || exit 1

if ! bash "$root/tests/playback_reset/dev_netlist.sh" "$rtl" "$work/netlist" slow > "$work/netlist.log" 2>&1; then
  sed 's/^/  | /' "$work/netlist.log"
  echo "playback reset clock delay: the netlist was not built"
  exit 1
fi
if ! python3 - "$work/netlist/arrivals.txt" "$work/arrivals.txt" "$delay" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
out = []
for line in lines:
    if not line:
        continue
    m = re.fullmatch(r"(clk|clk_cfg) ([0-9.]+)", line)
    if not m:
        sys.exit("unparsed line: " + line)
    out.append("%s %.4f" % (m.group(1), float(m.group(2)) + float(sys.argv[3])))
if len(out) != 2:
    sys.exit("expected clk and clk_cfg")
open(sys.argv[2], "w").write("\n".join(out) + "\n")
PY
then
  echo "playback reset clock delay: cannot shift the arrivals"
  exit 1
fi

PLAYBACK_RESET_WORK="$work/run" bash "$root/tests/playback_reset/run.sh" --netlist "$work/netlist/cpm_top.v" \
  --sdf "$work/netlist/cpm_top.sdf" --arrivals "$work/arrivals.txt" --clock-delay "$delay" --rtl "$rtl" \
  > "$work/run.log" 2>&1
status=$?
grep -E "^(mean clock|clk delayed|host clock|insertion delay|PLAYBACK RESET|FAIL calibration|error)" "$work/run.log" | head -20
if [ $status -eq 0 ] && grep -qE "^PLAYBACK RESET PASS: [1-9][0-9]* passed$" "$work/run.log"; then
  echo "playback reset clock delay: passed with clk delayed by $delay ns"
  exit 0
fi
echo "playback reset clock delay: FAIL (see $work/run.log)"
exit 1
