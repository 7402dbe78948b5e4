#!/usr/bin/env bash
# The clock insertion check must fail on a partition netlist in which one register is
# clocked straight from the clk pin, ahead of the tree.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=build/signoff/cpm_channel/layout/final.v
spef=build/signoff/cpm_channel/parasitics/slow_1p08V_125C.spef
work=build/tests/clock_insertion_bad_input
while [ $# -gt 0 ]; do
  case $1 in
    --signoff)
      netlist=build/signoff/cpm_channel/layout/final.v
      spef=build/signoff/cpm_channel/parasitics/slow_1p08V_125C.spef ;;
    --channel-netlist) netlist=$2; shift ;;
    --channel-spef-slow) spef=$2; shift ;;
    --channel-signoff)
      netlist=$2/layout/final.v
      spef=$2/parasitics/slow_1p08V_125C.spef
      shift ;;
    --out) work=$2/bad_input; shift ;;
  esac
  shift
done
mkdir -p $work

awk -v moved=$work/moved.txt '
  /^ sg13g2_sdfrbpq_1 / { name = $2 }
  !done && name != "" && /\.CLK\(clknet_/ {
    sub(/\.CLK\(clknet_[^)]*\)/, ".CLK(clk)")
    sub(/^\\/, "", name)
    print name > moved
    done = 1
  }
  { print }
' "$netlist" > $work/early_register.v
register=$(cat $work/moved.txt)
echo "moved the clock of $register to the clk pin"

set +e
bash scripts/clock_insertion.sh --level cpm_channel --corners slow --channel-netlist $work/early_register.v \
  --channel-spef-slow "$spef" --out $work > $work/check.log 2>&1
status=$?
set -e
grep -E "^(PASS|FAIL)" $work/check.log || true

if [ $status -ne 0 ] && grep -qF "FAIL skew" $work/check.log && grep -F "FAIL skew" $work/check.log | grep -qF "$register/CLK"; then
  echo "clock_insertion bad input: failed as expected"
else
  echo "clock_insertion bad input: the check did not fail on the early register"
  exit 1
fi
