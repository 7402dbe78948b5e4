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

level=cpm_top
top_odb=
top_netlist=build/signoff/cpm_top/layout/final.v
top_spef_slow=build/signoff/cpm_top/parasitics/slow_1p08V_125C.spef
top_spef_fast=build/signoff/cpm_top/parasitics/fast_1p32V_m40C.spef
top_spef_typ=build/signoff/cpm_top/parasitics/typ_1p20V_25C.spef
top_nets=
channel_netlist=build/signoff/cpm_channel/layout/final.v
channel_spef_slow=build/signoff/cpm_channel/parasitics/slow_1p08V_125C.spef
channel_spef_fast=build/signoff/cpm_channel/parasitics/fast_1p32V_m40C.spef
channel_spef_typ=build/signoff/cpm_channel/parasitics/typ_1p20V_25C.spef
channel_lib=build/cpm_channel/views/cpm_channel_slow.lib
corners="slow typ fast"
max_insertion=5.1
max_skew=0.6
out=build/clock_insertion

while [ $# -gt 0 ]; do
  if [ "$1" = --signoff ]; then
    top_netlist=build/signoff/cpm_top/layout/final.v
    top_spef_slow=build/signoff/cpm_top/parasitics/slow_1p08V_125C.spef
    top_spef_fast=build/signoff/cpm_top/parasitics/fast_1p32V_m40C.spef
    top_spef_typ=build/signoff/cpm_top/parasitics/typ_1p20V_25C.spef
    channel_netlist=build/signoff/cpm_channel/layout/final.v
    channel_spef_slow=build/signoff/cpm_channel/parasitics/slow_1p08V_125C.spef
    channel_spef_fast=build/signoff/cpm_channel/parasitics/fast_1p32V_m40C.spef
    channel_spef_typ=build/signoff/cpm_channel/parasitics/typ_1p20V_25C.spef
    shift
    continue
  fi
  [ $# -ge 2 ] || { echo "error: $1 needs a value"; exit 1; }
  case $1 in
    --level) level=$2 ;;
    --top-odb) top_odb=$2; top_netlist= ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef-slow) top_spef_slow=$2 ;;
    --top-spef-fast) top_spef_fast=$2 ;;
    --top-spef-typ) top_spef_typ=$2 ;;
    --top-signoff)
      top_netlist=$2/layout/final.v
      top_spef_slow=$2/parasitics/slow_1p08V_125C.spef
      top_spef_fast=$2/parasitics/fast_1p32V_m40C.spef
      top_spef_typ=$2/parasitics/typ_1p20V_25C.spef ;;
    --top-nets) top_nets=$2 ;;
    --channel-netlist) channel_netlist=$2 ;;
    --channel-spef-slow) channel_spef_slow=$2 ;;
    --channel-spef-fast) channel_spef_fast=$2 ;;
    --channel-spef-typ) channel_spef_typ=$2 ;;
    --channel-signoff)
      channel_netlist=$2/layout/final.v
      channel_spef_slow=$2/parasitics/slow_1p08V_125C.spef
      channel_spef_fast=$2/parasitics/fast_1p32V_m40C.spef
      channel_spef_typ=$2/parasitics/typ_1p20V_25C.spef ;;
    --channel-lib) channel_lib=$2 ;;
    --corners) corners=$2 ;;
    --max-insertion) max_insertion=$2 ;;
    --max-skew) max_skew=$2 ;;
    --out) out=$2 ;;
    *) echo "error: unknown option $1"; exit 1 ;;
  esac
  shift 2
done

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

case $level in
  cpm_top | cpm_channel) ;;
  *) echo "FAIL unknown level $level"; exit 1 ;;
esac

# the placed top is estimated as for flat timing, and has no clock tree of its own yet
estimate=0
if [ $level = cpm_top ] && [ -z "$top_netlist" ]; then
  bash scripts/flat_timing.sh --prepare-only --top-odb "$top_odb" --channel-lib "$channel_lib" --out "$out"
  estimate=1
  top_netlist=$out/estimate/cpm_top.v
  top_spef_slow=$out/estimate/cpm_top.spef
  top_spef_fast=$out/estimate/cpm_top.spef
  top_spef_typ=$out/estimate/cpm_top.spef
  top_nets=${top_nets:-ideal}
fi
top_nets=${top_nets:-propagated}
[ $level = cpm_top ] || top_nets=propagated

libs_slow="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
libs_typ="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
libs_fast="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# every corner's inputs before any session starts
require "$channel_netlist" "constraints/$level/func.sdc"
[ $level = cpm_channel ] || require "$top_netlist"
for corner in $corners; do
  case $corner in
    slow | typ | fast) ;;
    *) echo "FAIL unknown corner $corner"; exit 1 ;;
  esac
  libs=libs_$corner
  top_spef=top_spef_$corner
  channel_spef=channel_spef_$corner
  require ${!libs} "${!channel_spef}"
  [ $level = cpm_channel ] || require "${!top_spef}"
done

# sessions, at most $jobs at a time
mkdir -p "$out"
for corner in $corners; do
  reports=$out/$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  libs=libs_$corner
  top_spef=top_spef_$corner
  channel_spef=channel_spef_$corner
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_REPORTS=$reports CLOCK_LIBS="${!libs}" \
    CLOCK_SRAMS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" \
    CLOCK_TOP_NETLIST=$top_netlist CLOCK_CHANNEL_NETLIST=$channel_netlist \
    CLOCK_TOP_SPEF=${!top_spef} CLOCK_CHANNEL_SPEF=${!channel_spef} \
    CLOCK_TOP_NETS=$top_nets CLOCK_ESTIMATE=$estimate \
    CLOCK_MAX_INSERTION=$max_insertion CLOCK_MAX_SKEW=$max_skew \
    sta -no_init -no_splash -exit scripts/clock_insertion.tcl > "$reports/sta.log" 2>&1 &
done
wait || true

parasitics() {
  local text= corner spef
  for corner in $corners; do
    spef=${1}_$corner
    text+="${text:+, }$corner ${!spef}"
  done
  echo "$text"
}

failed=0
{
  echo "clock insertion from the clk port of $level"
  if [ $level = cpm_top ]; then
    echo "top: $top_netlist"
    echo "top parasitics: $(parasitics top_spef)"
    [ $estimate -eq 0 ] || echo "top parasitics: ESTIMATED from the placement of $top_odb"
    [ "$top_nets" = propagated ] || echo "top clock nets: ideal, since the top has no clock tree yet"
  fi
  echo "cpm_channel: $channel_netlist"
  echo "cpm_channel parasitics: $(parasitics channel_spef)"
  echo "bars at every corner: insertion at most $max_insertion ns, skew at most $max_skew ns"
  echo

  # corners side by side, in ns
  figures=()
  for corner in $corners; do
    [ ! -s "$out/$corner/figures.txt" ] || figures+=("$out/$corner/figures.txt")
  done
  awk -F '\t' -v corners="$corners" '
    function heading(label, first, second, third,    column) {
      printf "%-32s", label
      for (column = 1; column <= count; column++) {
        printf "  %8s %8s %8s", first, second, third
      }
      printf "\n"
    }
    function rows(kind,    line, column, key) {
      for (line = 1; line <= lines; line++) {
        key = order[line]
        if (kinds[key] != kind) continue
        printf "%-32s", label[key]
        for (column = 1; column <= count; column++) {
          printf "  %26s", (key SUBSEP names[column]) in value ? value[key, names[column]] : "no result"
        }
        printf "\n"
      }
    }
    FNR == 1 {
      parts = split(FILENAME, path, "/")
      corner = path[parts - 1]
    }
    {
      key = $1 SUBSEP $2
      if (!(key in kinds)) {
        order[++lines] = key
        kinds[key] = $1
        label[key] = $2
      }
      if ($1 == "group") {
        label[key] = sprintf("%-26s %5d", $2, $3)
        value[key, corner] = sprintf("%8s %8s %8s", $4, $6, $7)
      } else if ($1 == "partition") {
        partitions++
        value[key, corner] = sprintf("%8s %8s %8s", $3, $4, $5)
      } else {
        value[key, corner] = sprintf("%s %8s", $3, $4)
      }
    }
    END {
      count = split(corners, names, " ")
      title = sprintf("%-32s", "")
      for (column = 1; column <= count; column++) {
        title = title sprintf("  %-26s", sprintf("%" int((26 + length(names[column])) / 2) "s", names[column]))
      }
      sub(/ +$/, "", title)
      print title
      heading(sprintf("%-26s %5s", "group", "pins"), "earliest", "latest", "skew")
      rows("group")
      if (partitions) {
        printf "\n"
        heading("partition (sinks from clk pin)", "clk pin", "earliest", "latest")
        rows("partition")
      }
      printf "\n"
      rows("check")
    }
  ' "${figures[@]}" /dev/null
  echo

  # each corner in full
  for corner in $corners; do
    reports=$out/$corner
    if [ -s "$reports/summary.txt" ]; then
      cat "$reports/summary.txt"
      if grep -q "^FAIL" "$reports/summary.txt"; then
        failed=1
      fi
    else
      failed=1
      echo "$corner: no result, see $reports/sta.log"
      grep -E "^(FAIL|Error)" "$reports/sta.log" | head -5 || true
    fi
    echo
  done
} > "$out/summary.txt"
cat "$out/summary.txt"
echo "reports in $out, $((SECONDS - start)) s"

if [ $failed -ne 0 ]; then
  echo "clock insertion: FAIL"
  exit 1
fi
echo "clock insertion: PASS"
