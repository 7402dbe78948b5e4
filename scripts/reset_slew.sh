#!/usr/bin/env bash
set -euo pipefail

odb=
spef=
channel_lib=
out=build/reset_slew

usage() {
  echo "usage: $0 --odb FILE --spef FILE --channel-lib FILE [--out DIR]"
}

fail() {
  echo "RESET SLEW FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in -h|--help) usage; exit 0 ;; esac
  [ $# -ge 2 ] || { usage; fail "$1 needs a value"; }
  case $1 in
    --odb) odb=$(realpath -m "$2") ;;
    --spef) spef=$(realpath -m "$2") ;;
    --channel-lib) channel_lib=$(realpath -m "$2") ;;
    --out) out=$(realpath -m "$2") ;;
    *) usage; fail "unknown option $1" ;;
  esac
  shift 2
done
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v openroad > /dev/null || fail "openroad not found"
[ -n "$odb" ] || fail "no --odb"
[ -n "$spef" ] || fail "no --spef"
[ -n "$channel_lib" ] || fail "no --channel-lib"

limit=0.3
sdc=constraints/cpm_top/func.sdc
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $channel_lib"
for file in "$odb" "$spef" $libs $sdc; do
  [ -s "$file" ] || fail "missing input $file"
done

mkdir -p "$out"
rm -f "$out"/*.drivers "$out/reset_slew.log"
echo "database $odb"
echo "parasitics $spef"
echo "slow corner, $sdc, limit $limit ns on every buffer, inverter and root output"

set +e
RESET_ODB=$odb RESET_SPEF=$spef RESET_LIBS="$libs" RESET_SDC=$sdc RESET_LIMIT=$limit RESET_OUT=$out \
  openroad -no_init -no_splash -threads 4 -exit scripts/reset_slew.tcl > "$out/reset_slew.log" 2>&1
status=$?
set -e

sed -n '/^rst_/,$p' "$out/reset_slew.log" | grep -v "^RESET SLEW" || true
echo "log and driver tables in $out"
result=$(grep "^RESET SLEW" "$out/reset_slew.log" | tail -1 || true)
if [ $status -eq 0 ] && [ "$result" = "RESET SLEW PASS" ]; then
  echo "$result"
  exit 0
fi
if [ -n "$result" ] && [ "$result" != "RESET SLEW PASS" ]; then
  echo "$result"
else
  grep -E "^(\[ERROR|Error)" "$out/reset_slew.log" | head -5 || true
  echo "RESET SLEW FAIL: the check stopped with status $status, see $out/reset_slew.log"
fi
exit 1
