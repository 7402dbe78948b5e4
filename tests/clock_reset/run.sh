#!/usr/bin/env bash
# usage: run.sh --rtl DIR | --netlist FILE [--rtl DIR]
# With a netlist of the top, the partitions are the RTL of DIR, or of rtl/ if no DIR is given.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/clock_reset"
work="${CLOCK_RESET_WORK:-$root/build/clock_reset}"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

fail() {
  echo "error: $1"
  echo "CLOCK RESET FAIL: the simulation did not run"
  exit 1
}

rtl=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder"; rtl="$2"; shift 2 ;;
    --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist="$2"; shift 2 ;;
    *) fail "unknown argument $1 (usage: run.sh --rtl DIR | --netlist FILE [--rtl DIR])" ;;
  esac
done
[ -n "$rtl" ] || [ -n "$netlist" ] || fail "usage: run.sh --rtl DIR | --netlist FILE [--rtl DIR]"
if [ -n "$rtl" ]; then
  [ -d "$rtl" ] || fail "missing RTL folder $rtl"
  rtl=$(realpath "$rtl")
  echo "rtl $rtl"
fi
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  netlist=$(realpath "$netlist")
  echo "netlist $netlist"
fi

for tool in iverilog vvp python3 timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$root/tests/power_cycle/prepare_netlist.py" "$here/find_probes.py" "$here/cpm_clock_reset_tb.v"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
rm -f "$work/probes.vh" "$work/flops.vh" "$work/sg13g2_stdcell.v" "$work/cpm_clock_reset_tb.vvp" \
  "$work/prepare.log" "$work/build.log" "$work/sim.log"

# cell models with delayed flop outputs, as in the power-cycle simulation, and the probes
if [ -n "$netlist" ]; then
  python3 "$root/tests/power_cycle/prepare_netlist.py" "$netlist" "$cells/sg13g2_stdcell.v" \
    "$work/flops.vh" "$work/sg13g2_stdcell.v" > "$work/prepare.log" 2>&1 \
    || { cat "$work/prepare.log"; fail "cannot prepare the netlist"; }
  python3 "$here/find_probes.py" "$netlist" "$cells/sg13g2_stdcell.v" "$work/probes.vh" \
    || fail "cannot find the probes in $netlist"
else
  python3 "$root/tests/power_cycle/prepare_netlist.py" --rtl "$rtl" "$cells/sg13g2_stdcell.v" \
    "$work/flops.vh" "$work/sg13g2_stdcell.v" > "$work/prepare.log" 2>&1 \
    || { cat "$work/prepare.log"; fail "cannot prepare the RTL"; }
  python3 "$here/find_probes.py" --rtl "$rtl" "$cells/sg13g2_stdcell.v" "$work/probes.vh" \
    || fail "cannot find the probes in $rtl"
fi

# the whole RTL from the folder, or the netlist with the partition's RTL, less any module
# that the netlist already defines
sources=()
if [ -z "$netlist" ]; then
  for file in $(cd "$root" && python3 scripts/rtl_files.py design.json); do
    [ -f "$rtl/$(basename "$file")" ] || fail "missing $rtl/$(basename "$file")"
    sources+=("$rtl/$(basename "$file")")
  done
else
  defined=$(sed -n 's/^module \\\{0,1\}\([^ (]*\).*/\1/p' "$netlist" | sort -u)
  sources+=("$netlist")
  for file in $(cd "$root" && python3 scripts/rtl_files.py designs/cpm_channel.json); do
    [ -z "$rtl" ] || file="$rtl/$(basename "$file")"
    [ "${file#/}" != "$file" ] || file="$root/$file"
    [ -f "$file" ] || fail "missing $file"
    module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file" | head -1)
    [ -n "$module" ] || fail "no module in $file"
    if ! grep -qx "$module" <<< "$defined"; then
      sources+=("$file")
    fi
  done
fi

# build
# The testbench goes first so that its timescale covers the netlist and the RTL.
# Icarus answers the edge-sensitive ifnone paths of the cell models with a "sorry"
# message, which is dropped because those paths only carry timing.
timeout 300 iverilog -g2012 -I "$work" -s cpm_clock_reset_tb -o "$work/cpm_clock_reset_tb.vvp" \
  "$here/cpm_clock_reset_tb.v" "${sources[@]}" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$work/build.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" "$work/build.log" | head -40
[ $status -eq 0 ] || fail "iverilog exited with $status"
if grep -q "will not be driven" "$work/build.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves cell model inputs undriven"
fi
[ -f "$work/cpm_clock_reset_tb.vvp" ] || fail "no simulation image"

# simulate
(cd "$work" && timeout 300 vvp -n "$work/cpm_clock_reset_tb.vvp") > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/sim.log" | tail -1)
[ -n "$summary" ] || fail "no summary from the testbench"
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed% failed}
[ "$passed" -gt 0 ] || fail "no check ran"
if [ "$failed" -eq 0 ] && ! grep -q "^FAIL" "$work/sim.log"; then
  echo "CLOCK RESET PASS: $passed passed"
  exit 0
fi
echo "CLOCK RESET FAIL: $failed failed, $passed passed"
exit 1
