#!/usr/bin/env bash
# usage: run.sh [netlist | rtl folder] [partition netlist] [plusarg...]
# With a partition netlist, each of the four partitions of the top's netlist is that netlist,
# on run-time cell variants that lose their state and outputs with VDD_MOD; without it, they
# are the partition's RTL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/power_cycle"
work="${POWER_CYCLE_WORK:-$root/build/power_cycle/run}"
final="$root/build/cpm_top/results/ihp-sg13g2/cpm_top/eco/6_final.v"
synthesized="$root/build/power_cycle/top/results/ihp-sg13g2/cpm_top/base/1_2_yosys.v"
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

fail() {
  echo "error: $1"
  echo "POWER CYCLE FAIL: the simulation did not run"
  exit 1
}

netlist="${1:-}"
shift $(( $# > 0 ? 1 : 0 ))
partition=""
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  partition="$1"
  shift
fi
if [ -z "$netlist" ]; then
  if [ -f "$final" ]; then
    netlist="$final"
  else
    netlist="$synthesized"
  fi
fi
# a folder holds the top's RTL, for example a copy of rtl/ with a change applied
rtl=""
if [ -d "$netlist" ]; then
  rtl=$(realpath "$netlist")
  echo "rtl $rtl"
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  netlist=$(realpath "$netlist")
  echo "netlist $netlist"
fi
if [ -n "$partition" ]; then
  [ -z "$rtl" ] || fail "a partition netlist goes with a netlist of the top, not with $rtl"
  [ -f "$partition" ] || fail "missing partition netlist $partition"
  partition=$(realpath "$partition")
  echo "partition netlist $partition"
fi

for tool in iverilog iverilog-vpi vvp verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work/reference" "$work/sim" || fail "cannot create $work"

# Icarus cannot elaborate the reference model's classes, so Verilator runs it and hands
# the register writes and the expected groups to the testbench as $readmemh files.
timeout 300 verilator --binary -j 4 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module cpm_power_cycle_reference \
  -Mdir "$work/reference" "$root/model/cpm_channel_model.sv" "$here/cpm_power_cycle_reference.sv" \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail "the reference model did not build"; }
(cd "$work/sim" && timeout 60 "$work/reference/Vcpm_power_cycle_reference" +out=.) \
  >> "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail "the reference model did not run"; }
for file in expected.hex groups.hex load_count.hex load_first.hex load_second.hex; do
  [ -s "$work/sim/$file" ] || fail "the reference model wrote no $file"
done

# flop checks and cell models with delayed flop outputs
if [ -n "$rtl" ]; then
  python3 "$here/prepare_netlist.py" --rtl "$rtl" "$cells/sg13g2_stdcell.v" "$work/flops.vh" \
    "$work/sg13g2_stdcell.v" || fail "cannot prepare the RTL"
elif [ -n "$partition" ]; then
  python3 "$here/prepare_netlist.py" --partition "$partition" --partition-out "$work/cpm_channel.v" \
    --partition-checks "$work/partition.vh" "$netlist" "$cells/sg13g2_stdcell.v" "$work/flops.vh" \
    "$work/sg13g2_stdcell.v" || fail "cannot prepare the netlists"
else
  python3 "$here/prepare_netlist.py" "$netlist" "$cells/sg13g2_stdcell.v" "$work/flops.vh" \
    "$work/sg13g2_stdcell.v" || fail "cannot prepare the netlist"
fi

# system functions that clear a partition's state and check the RTL's registers
for vpi in power_loss unknown_regs; do
  (cd "$work" && iverilog-vpi "$here/$vpi.c" > "$vpi.log" 2>&1) || { cat "$work/$vpi.log"; fail "$vpi.c did not build"; }
done

# the whole RTL from the folder, the netlist with the run-time copy of the partition netlist,
# or the netlist with the partition RTL, less any module that the netlist already defines
sources=()
defines=()
if [ -n "$partition" ]; then
  sources+=("$netlist" "$work/cpm_channel.v")
  defines+=(-DPARTITION_NETLIST)
elif [ -n "$rtl" ]; then
  for file in $(cd "$root" && python3 scripts/rtl_files.py design.json); do
    [ -f "$rtl/$(basename "$file")" ] || fail "missing $rtl/$(basename "$file")"
    sources+=("$rtl/$(basename "$file")")
  done
else
  defined=$(sed -n 's/^module \\\{0,1\}\([^ (]*\).*/\1/p' "$netlist" | sort -u)
  sources+=("$netlist")
  for file in $(cd "$root" && python3 scripts/rtl_files.py designs/cpm_channel.json); do
    module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$root/$file" | head -1)
    [ -n "$module" ] || fail "no module in $file"
    if ! grep -qx "$module" <<< "$defined"; then
      sources+=("$root/$file")
    fi
  done
fi

# build
# The testbench goes first so that its timescale covers the netlist and the RTL.
# Icarus answers the edge-sensitive ifnone paths of the cell models with a "sorry"
# message, which is dropped because those paths only carry timing.
timeout 300 iverilog -g2005 -DFUNCTIONAL "${defines[@]}" -I "$work" -L "$work" -m power_loss -m unknown_regs -s cpm_power_cycle_tb \
  -o "$work/cpm_power_cycle_tb.vvp" "$here/cpm_power_cycle_tb.v" "${sources[@]}" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$work/build.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" "$work/build.log" | head -40
[ $status -eq 0 ] || fail "iverilog exited with $status"
if grep -q "will not be driven" "$work/build.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves cell model inputs undriven"
fi

# simulate
(cd "$work/sim" && timeout 600 vvp -n -M "$work" -m power_loss -m unknown_regs "$work/cpm_power_cycle_tb.vvp" "$@") \
  > "$work/sim.log" 2>&1
status=$?
grep -v "^PASS" "$work/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/sim.log" | tail -1)
[ -n "$summary" ] || fail "no summary from the testbench"
failed=${summary#*, }
failed=${failed% failed}
if [ "$failed" -eq 0 ]; then
  echo "POWER CYCLE PASS: $summary"
  exit 0
fi
echo "POWER CYCLE FAIL: $summary"
exit 1
