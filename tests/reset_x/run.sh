#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/reset_x"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"

fail() {
  echo "error: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# the testbench goes first so that its timescale covers the RTL
files=("$root/tests/reset_x/cpm_reset_x_tb.v")
files+=("$root"/rtl/*.v)
files+=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells"
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/cpm_reset_x_tb.vvp" "$work/build.log" "$work/sim.log"

# build
# Icarus answers the edge-sensitive ifnone paths of the cell library with a "sorry"
# message, which is dropped because those paths only carry timing.
timeout 60 iverilog -g2005 -DFUNCTIONAL -s cpm_reset_x_tb -o "$work/cpm_reset_x_tb.vvp" \
  "${files[@]}" > "$work/build.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" "$work/build.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# before version 13 Icarus leaves the delayed signals of timing checks undriven,
# which stops the clock gates of the cell models
if grep -q "will not be driven" "$work/build.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves cell model inputs undriven"
fi
[ -f "$work/cpm_reset_x_tb.vvp" ] || fail "no simulation image"

# simulate
timeout 60 vvp -n "$work/cpm_reset_x_tb.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^PASS" "$work/sim.log" | grep -v "passed, .* failed$"
[ $status -eq 0 ] || fail "vvp exited with $status"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/sim.log" | tail -1)
[ -n "$summary" ] || fail "no summary from the testbench"
failed=${summary#*, }
failed=${failed% failed}
echo "$summary"
[ "$failed" -eq 0 ]
