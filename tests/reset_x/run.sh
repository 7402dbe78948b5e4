#!/usr/bin/env bash
# usage: run.sh [--rtl DIR] [--netlist FILE]
# Without a netlist the whole design is the RTL of DIR, or of rtl/. With a netlist of the top,
# the partitions are the RTL of DIR, or of rtl/ if no DIR is given.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/reset_x"
work="${RESET_X_WORK:-$root/build/reset_x}"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

fail() {
  echo "error: $1"
  echo "0 passed, 1 failed"
  exit 1
}

usage="usage: run.sh [--rtl DIR] [--netlist FILE]"
rtl=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder ($usage)"; rtl="$2"; shift 2 ;;
    --netlist) [ $# -ge 2 ] || fail "--netlist needs a file ($usage)"; netlist="$2"; shift 2 ;;
    *) fail "unknown argument $1 ($usage)" ;;
  esac
done

tools=(iverilog vvp timeout)
[ -z "$rtl$netlist" ] || tools+=(python3 realpath)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

if [ -n "$rtl" ]; then
  [ -d "$rtl" ] || fail "missing RTL folder $rtl"
  rtl=$(realpath "$rtl")
  echo "rtl $rtl"
  for file in $(cd "$root" && python3 scripts/rtl_files.py design.json); do
    [ -f "$rtl/$(basename "$file")" ] || fail "missing $rtl/$(basename "$file")"
  done
else
  rtl="$root/rtl"
fi
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  netlist=$(realpath "$netlist")
  echo "netlist $netlist"
fi

# the testbench goes first so that its timescale covers the RTL
sram_models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
if [ -z "$netlist" ]; then
  files=("$here/cpm_reset_x_tb.v")
  files+=("$rtl"/*.v)
  files+=("${sram_models[@]}" "$cells")
  limit=60
else
  files=("$here/cpm_reset_x_tb.v" "$netlist" "${sram_models[@]}" "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"
         "$root/tests/power_cycle/prepare_netlist.py")
  limit=300
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/cpm_reset_x_tb.vvp" "$work/build.log" "$work/sim.log"

# netlist of the top
# The netlist has no parameters, so LANES is taken out of a run-time copy of the testbench
# and a port width warning fails the build further down. The partitions come from the RTL,
# less any module that the netlist already defines, and the cell models are those of the
# power-cycle simulation, with delayed flop outputs.
if [ -n "$netlist" ]; then
  work=$(realpath "$work")
  rm -f "$work/cpm_reset_x_tb.v" "$work/flops.vh" "$work/sg13g2_stdcell.v" "$work/prepare.log"

  sed '/^  cpm_top #($/,/^  ) dut ($/c\  cpm_top dut (' "$here/cpm_reset_x_tb.v" > "$work/cpm_reset_x_tb.v" \
    || fail "cannot copy the testbench"
  if [ "$(wc -l < "$work/cpm_reset_x_tb.v")" -ne $(( $(wc -l < "$here/cpm_reset_x_tb.v") - 2 )) ] \
     || grep -q "LANES (LANES)" "$work/cpm_reset_x_tb.v"; then
    fail "cannot take the LANES override out of the testbench"
  fi

  python3 "$root/tests/power_cycle/prepare_netlist.py" "$netlist" "$kit/sg13g2_stdcell.v" \
    "$work/flops.vh" "$work/sg13g2_stdcell.v" > "$work/prepare.log" 2>&1 \
    || { cat "$work/prepare.log"; fail "cannot prepare the netlist"; }

  defined=$(sed -n 's/^module \\\{0,1\}\([^ (]*\).*/\1/p' "$netlist" | sort -u)
  files=("$work/cpm_reset_x_tb.v" "$netlist")
  for file in $(cd "$root" && python3 scripts/rtl_files.py designs/cpm_channel.json); do
    file="$rtl/$(basename "$file")"
    [ -f "$file" ] || fail "missing $file"
    module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file" | head -1)
    [ -n "$module" ] || fail "no module in $file"
    if ! grep -qx "$module" <<< "$defined"; then
      files+=("$file")
    fi
  done
  files+=("${sram_models[@]}" "$work/sg13g2_stdcell.v" "$kit/sg13g2_udp.v")
fi

# build
# Icarus answers the edge-sensitive ifnone paths of the cell library with a "sorry"
# message, which is dropped because those paths only carry timing.
timeout "$limit" iverilog -g2005 -DFUNCTIONAL -s cpm_reset_x_tb -o "$work/cpm_reset_x_tb.vvp" \
  "${files[@]}" > "$work/build.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" "$work/build.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# before version 13 Icarus leaves the delayed signals of timing checks undriven,
# which stops the clock gates of the cell models
if grep -q "will not be driven" "$work/build.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves cell model inputs undriven"
fi
if [ -n "$netlist" ] && grep -q "warning: Port .* expects" "$work/build.log"; then
  fail "the ports of $netlist do not have the widths of LANES in the testbench"
fi
[ -f "$work/cpm_reset_x_tb.vvp" ] || fail "no simulation image"

# simulate
timeout "$limit" vvp -n "$work/cpm_reset_x_tb.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^PASS" "$work/sim.log" | grep -v "passed, .* failed$"
[ $status -eq 0 ] || fail "vvp exited with $status"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/sim.log" | tail -1)
[ -n "$summary" ] || fail "no summary from the testbench"
failed=${summary#*, }
failed=${failed% failed}
echo "$summary"
[ "$failed" -eq 0 ]
