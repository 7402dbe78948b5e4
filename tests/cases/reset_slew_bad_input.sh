#!/usr/bin/env bash
# The reset slew check must fail on release 1.1.1's top, whose rst_clk_n tree is chains of
# sg13g2_buf_1, and it must fail on slew alone: a missing file, a net without parasitics
# or a crash does not count.
set -euo pipefail
cd "$(dirname "$0")/../.."

release=build/cpm_top/results/ihp-sg13g2/cpm_top/antenna
odb=$release/6_final.odb
spef=$release/6_final.spef
channel_lib=build/cpm_channel/views_antenna/cpm_channel_slow.lib
work=build/tests/reset_slew_bad_input
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "error: $1 needs a value"; exit 1; }
  case $1 in
    --odb) odb=$2 ;;
    --spef) spef=$2 ;;
    --channel-lib) channel_lib=$2 ;;
    --out) work=$2 ;;
    *) echo "error: unknown option $1"; exit 1 ;;
  esac
  shift 2
done
mkdir -p $work

set +e
bash scripts/reset_slew.sh --odb "$odb" --spef "$spef" --channel-lib "$channel_lib" --out $work/check > $work/check.log 2>&1
status=$?
set -e
result=$(grep "^RESET SLEW" $work/check.log | tail -1 || true)
echo "$result"

# every reason of the verdict must be a slew over the limit
reasons=$(echo "${result#RESET SLEW FAIL: }" | tr ';' '\n' | sed 's/^ *//')
others=$(echo "$reasons" | grep -v "driver outputs over 0.3 ns" || true)
if [ $status -ne 0 ] && [[ $result == "RESET SLEW FAIL: "* ]] && echo "$reasons" | grep -q "^rst_clk_n: .*driver outputs over 0.3 ns" \
    && [ -z "$others" ]; then
  echo "reset_slew bad input: failed on slew as expected"
else
  echo "reset_slew bad input: the check did not fail on slew alone, see $work/check.log"
  exit 1
fi
