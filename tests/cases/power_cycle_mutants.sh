#!/usr/bin/env bash
# The power-cycle simulation must pass on a copy of the RTL, and fail at the check of the
# partition inputs with the rail off on each mutant of the input gating, applied as a patch
# to another copy.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${POWER_CYCLE_CASES:-$root/build/power_cycle/cases}/mutants"

command -v patch > /dev/null || { echo "error: patch not found"; exit 1; }
rm -rf "$work"
mkdir -p "$work/unmutated" || exit 1
cp -RL "$root/rtl" "$work/unmutated/" || exit 1
status=0

# unmutated RTL
POWER_CYCLE_WORK="$work/unmutated/run" bash "$root/tests/power_cycle/run.sh" "$work/unmutated/rtl" \
  > "$work/unmutated/run.log" 2>&1
result=$?
sed 's/^/  | /' "$work/unmutated/run.log"
if [ $result -eq 0 ] && grep -qE "^POWER CYCLE PASS: [0-9]+ passed, 0 failed$" "$work/unmutated/run.log"; then
  echo "power-cycle mutants: the unmutated RTL passes"
else
  echo "power-cycle mutants: the unmutated RTL does not pass"
  status=1
fi

# each mutant, with the pin that must show it
for mutant in 11 13 109; do
  case $mutant in
    11)  pin="channel [0-3] srst 1" ;;
    13)  pin="channel 1 set_bound1 8000000" ;;
    109) pin="channel 3 [a-z_0-9]+ [0-9a-f]+" ;;
  esac
  copy="$work/mutant_$mutant"
  mkdir -p "$copy" && cp -RL "$root/rtl" "$copy/" || exit 1
  if ! patch -s -p1 -d "$copy" < "$root/tests/cases/power_cycle_mutant_$mutant.patch"; then
    echo "power-cycle mutants: power_cycle_mutant_$mutant.patch does not apply to rtl/"
    status=1
    continue
  fi

  POWER_CYCLE_WORK="$copy/run" bash "$root/tests/power_cycle/run.sh" "$copy/rtl" > "$copy/run.log" 2>&1
  result=$?
  # the expected failure is shown indented, so that its lines are not read as this test's own
  sed 's/^/  | /' "$copy/run.log"
  if [ $result -ne 0 ] && grep -qE "^FAIL $pin with the rail off" "$copy/run.log" \
     && grep -q "^FAIL partition inputs low with the rail off" "$copy/run.log" \
     && grep -qE "^POWER CYCLE FAIL: [0-9]+ passed, [1-9][0-9]* failed$" "$copy/run.log"; then
    echo "power-cycle mutant $mutant: caught at the partition inputs"
  else
    echo "power-cycle mutant $mutant: not caught at the partition inputs"
    status=1
  fi
done

exit $status
