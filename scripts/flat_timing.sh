#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
start=$SECONDS

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
: "${PDK_ROOT:?PDK_ROOT is not set}"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
jobs=${NUM_CORES:-4}
for tool in sta openroad; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

top_odb=
top_netlist=build/signoff/cpm_top/layout/final.v
top_spef_slow=build/signoff/cpm_top/parasitics/slow_1p08V_125C.spef
top_spef_fast=build/signoff/cpm_top/parasitics/fast_1p32V_m40C.spef
channel_netlist=build/signoff/cpm_channel/layout/final.v
channel_spef_slow=build/signoff/cpm_channel/parasitics/slow_1p08V_125C.spef
channel_spef_fast=build/signoff/cpm_channel/parasitics/fast_1p32V_m40C.spef
channel_lib=build/cpm_channel/views/cpm_channel_slow.lib
modes="func standby shift"
corners="slow fast"
constraints=constraints/cpm_top
out=build/flat_timing
prepare_only=0

while [ $# -gt 0 ]; do
  case $1 in
    --signoff)
      top_netlist=build/signoff/cpm_top/layout/final.v
      top_spef_slow=build/signoff/cpm_top/parasitics/slow_1p08V_125C.spef
      top_spef_fast=build/signoff/cpm_top/parasitics/fast_1p32V_m40C.spef
      channel_netlist=build/signoff/cpm_channel/layout/final.v
      channel_spef_slow=build/signoff/cpm_channel/parasitics/slow_1p08V_125C.spef
      channel_spef_fast=build/signoff/cpm_channel/parasitics/fast_1p32V_m40C.spef
      shift; continue ;;
    --prepare-only) prepare_only=1; shift; continue ;;
  esac
  [ $# -ge 2 ] || { echo "error: $1 needs a value"; exit 1; }
  case $1 in
    --top-odb) top_odb=$2; top_netlist= ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef-slow) top_spef_slow=$2 ;;
    --top-spef-fast) top_spef_fast=$2 ;;
    --top-signoff)
      top_netlist=$2/layout/final.v
      top_spef_slow=$2/parasitics/slow_1p08V_125C.spef
      top_spef_fast=$2/parasitics/fast_1p32V_m40C.spef ;;
    --channel-netlist) channel_netlist=$2 ;;
    --channel-spef-slow) channel_spef_slow=$2 ;;
    --channel-spef-fast) channel_spef_fast=$2 ;;
    --channel-signoff)
      channel_netlist=$2/layout/final.v
      channel_spef_slow=$2/parasitics/slow_1p08V_125C.spef
      channel_spef_fast=$2/parasitics/fast_1p32V_m40C.spef ;;
    --channel-lib) channel_lib=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --constraints) constraints=$2 ;;
    --out) out=$2 ;;
    *) echo "error: unknown option $1"; exit 1 ;;
  esac
  shift 2
done

libs_slow="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
libs_fast="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

require() {
  local missing=0
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL missing input $file"
      missing=1
    fi
  done
  [ $missing -eq 0 ] || exit 1
}

# estimated top: netlist and placement parasitics of the placed database
estimate=0
if [ -z "$top_netlist" ]; then
  require "$top_odb" "$channel_lib" $libs_slow "$platform/setRC.tcl"
  estimate=1
  prepared=$out/estimate
  mkdir -p $prepared
  top_netlist=$prepared/cpm_top.v
  top_spef_slow=$prepared/cpm_top.spef
  top_spef_fast=$prepared/cpm_top.spef
  cat > $prepared/estimate.tcl <<TCL
foreach lib {$libs_slow $channel_lib} {
  read_liberty \$lib
}
read_db $top_odb
write_verilog $top_netlist
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $top_spef_slow
TCL
  if ! openroad -no_init -no_splash -exit $prepared/estimate.tcl > $prepared/estimate.log 2>&1; then
    tail -20 $prepared/estimate.log
    echo "FAIL estimate of the top's parasitics"
    exit 1
  fi
  require "$top_netlist" "$top_spef_slow"
  echo "top netlist and estimated parasitics written from $top_odb to $prepared"
fi
[ $prepare_only -eq 0 ] || exit 0

require "$top_netlist" "$channel_netlist" $libs_slow $libs_fast
for corner in $corners; do
  case $corner in
    slow) require "$top_spef_slow" "$channel_spef_slow" ;;
    fast) require "$top_spef_fast" "$channel_spef_fast" ;;
    *) echo "FAIL unknown corner $corner"; exit 1 ;;
  esac
done
for mode in $modes; do
  require "$constraints/$mode.sdc"
done

# the top has no clock tree while its parasitics are estimated
clocks=propagated
[ $estimate -eq 0 ] || clocks=ideal

# sessions, at most $jobs at a time
mkdir -p "$out"
rm -f "$out/summary.txt"
for corner in $corners; do
  for mode in $modes; do
    reports=$out/$mode/$corner
    rm -rf "$reports"
    mkdir -p "$reports"
    libs=libs_$corner
    top_spef=top_spef_$corner
    channel_spef=channel_spef_$corner
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports FLAT_LIBS="${!libs}" \
      FLAT_TOP_NETLIST=$top_netlist FLAT_CHANNEL_NETLIST=$channel_netlist \
      FLAT_TOP_SPEF=${!top_spef} FLAT_CHANNEL_SPEF=${!channel_spef} \
      FLAT_CONSTRAINTS=$constraints FLAT_CLOCKS=$clocks FLAT_ESTIMATE=$estimate \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$reports/sta.log" 2>&1 &
  done
done

wait || true
failed=0

{
  echo "flat timing of cpm_top"
  echo "top: $top_netlist"
  if [ $estimate -eq 1 ]; then
    echo "top parasitics: ESTIMATED from the placement of $top_odb, one set for both corners"
    echo "clocks: ideal everywhere, the partitions' trees included, since the placed top has no clock tree"
  else
    echo "top parasitics: slow $top_spef_slow, fast $top_spef_fast"
    echo "clocks: propagated"
  fi
  echo "cpm_channel: $channel_netlist"
  echo "cpm_channel parasitics: slow $channel_spef_slow, fast $channel_spef_fast"
  echo "corners: slow 1.08 V 125 C, fast 1.32 V -40 C with the SRAMs at -55 C, constraints $constraints"
  echo "setup counts every late check (setup, recovery, max delay), hold every early one"
  echo
  for corner in $corners; do
    for mode in $modes; do
      reports=$out/$mode/$corner
      if [ -s "$reports/summary.txt" ]; then
        cat "$reports/summary.txt"
      else
        failed=1
        echo "$mode $corner: no result, see $reports/sta.log"
        grep -E "^(FAIL|Error)" "$reports/sta.log" | head -5 || true
      fi
    done
  done
} > "$out/summary.txt"
cat "$out/summary.txt"
echo "reports in $out, $((SECONDS - start)) s"

if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL (inputs or constraints)"
  exit 1
fi
if grep -qE " [1-9][0-9]* failing" "$out/summary.txt"; then
  echo "flat timing: FAIL (violating endpoints)"
  exit 1
fi
echo "flat timing: PASS"
