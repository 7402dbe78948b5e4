#!/usr/bin/env bash
# The playback reset simulation must fail on release 1.2's RTL, where rst_n clears the
# registers that drive the playback SRAMs at once and forces clk_cfg_phase high, so that
# the SRAMs' enable and write strobe change between clk edges. The netlist is a synthesized
# one with the cells' delays alone, since release 1.2's routed top is not rebuilt for this.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${PLAYBACK_RESET_CASES:-$root/build/playback_reset/cases}/release_1_2"
rtl="${1:-$root/build/clock_eco/rtl}"

rm -rf "$work"
mkdir -p "$work" || exit 1

if ! bash "$root/tests/playback_reset/dev_netlist.sh" "$rtl" "$work/netlist" slow > "$work/netlist.log" 2>&1; then
  sed 's/^/  | /' "$work/netlist.log"
  echo "playback reset release 1.2: the netlist was not built"
  exit 1
fi

PLAYBACK_RESET_WORK="$work/run" bash "$root/tests/playback_reset/run.sh" --netlist "$work/netlist/cpm_top.v" \
  --sdf "$work/netlist/cpm_top.sdf" --arrivals "$work/netlist/arrivals.txt" --rtl "$rtl" > "$work/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its lines are not read as this test's own
sed 's/^/  | /' "$work/run.log"

if [ $status -ne 0 ] && grep -qE "^PLAYBACK RESET FAIL: [1-9][0-9]* failed, [0-9]+ passed$" "$work/run.log"; then
  echo "playback reset release 1.2: failed as expected"
  exit 0
fi
echo "playback reset release 1.2: the simulation did not report an SRAM input changing between clk edges"
exit 1
