#!/usr/bin/env bash
# The strict antenna check must fail on release 1.0's partition and list its gate at 262.5
# near (1203.1, 586.3), refuse a kit deck that the strict edit no longer matches, and fail on
# a report that is cut short, empty or holds a spoilt value.
set -euo pipefail
cd "$(dirname "$0")/../.."

gds=${1:-build/cpm_channel/results/ihp-sg13g2/cpm_channel/eco/6_final.gds}
work=${WORK:-build/tests/strict_antenna_bad_input}
: "${PDK_ROOT:?PDK_ROOT is not set}"
[ -s "$gds" ] || { echo "strict antenna bad input: missing GDS $gds"; exit 1; }
rm -rf $work
mkdir -p $work
failed=0

# kit deck without the line the edit expects
decks=ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit=$(mktemp -d)
trap 'rm -rf "$kit"' EXIT
mkdir -p $kit/$decks
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.25 ? 1 : 0/' $PDK_ROOT/$decks/antenna.drc > $kit/$decks/antenna.drc
status=0
PDK_ROOT=$kit bash scripts/strict_antenna.sh --gds "$gds" --top cpm_channel --out $work/deck --timeout 1 \
  > $work/deck.log 2>&1 || status=$?
grep "^FAIL" $work/deck.log || true
if [ $status -ne 2 ] || ! grep -q "^FAIL .*no longer matches the strict edit (diode-flag)" $work/deck.log ||
   [ -e $work/deck/klayout.log ]; then
  echo "deck: the check did not stop on a kit deck that the edit does not match"
  failed=1
fi

# release 1.0's partition
status=0
bash scripts/strict_antenna.sh --gds "$gds" --top cpm_channel --out $work/run --timeout 30 > $work/run.log 2>&1 || status=$?
cat $work/run.log
gate=$(awk '$1 == "cpm_channel" && $4 == "262.5" && $5 == "FAIL" &&
            ($2 - 1203.1)^2 + ($3 - 586.3)^2 <= 1 { print $2 ", " $3 }' $work/run/gates.txt 2> /dev/null || true)
if [ $status -ne 1 ] || [ "$(tail -1 $work/run.log)" != "strict antenna cpm_channel: FAIL" ] || [ -z "$gate" ] ||
   ! grep -qE "^ +FAIL +cpm_channel \($gate\) ratio 262\.5 " $work/run.log; then
  echo "run: the check did not fail on $gds with the gate at 262.5 near (1203.1, 586.3) listed"
  exit 1
fi
echo "run: failed with the gate at 262.5 at ($gate) listed"

# spoilt reports
report=$work/run/antenna.lyrdb
status=0
bash scripts/strict_antenna.sh --report $report --out $work/intact --top cpm_channel > $work/intact.log 2>&1 || status=$?
if [ $status -ne 1 ] || grep -q "^FAIL" $work/intact.log; then
  echo "intact: the run's own report does not read back as it did, so the spoilt cases would show nothing"
  exit 1
fi

for spoil in cut empty value polygon; do
  bad=$work/$spoil.lyrdb
  case $spoil in
    cut) head -c $(( $(stat -c %s $report) / 2 )) $report > $bad ;;
    empty) : > $bad ;;
    value) sed '0,/\[#sum_m1_m4\] float: /s/\(\[#sum_m1_m4\] float: \)[0-9.e+-]*/\1262.5.1/' $report > $bad ;;
    polygon) sed '0,/polygon: (/s/polygon: (\([0-9.-]*\),/polygon: (\1;/' $report > $bad ;;
  esac
  if cmp -s $bad $report; then
    echo "$spoil: the spoilt report is the same as the intact one"
    failed=1
    continue
  fi

  status=0
  bash scripts/strict_antenna.sh --report $bad --out $work/$spoil --top cpm_channel > $work/$spoil.log 2>&1 || status=$?
  echo "$spoil: $(grep -E '^FAIL' $work/$spoil.log | head -1)"
  if [ $status -ne 2 ] || ! grep -q "^FAIL .*$bad" $work/$spoil.log || [ -e $work/$spoil/gates.txt ]; then
    echo "$spoil: the parser did not fail on the spoilt report"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "strict antenna bad input: failed as expected"
else
  echo "strict antenna bad input: the check passed a bad input"
  exit 1
fi
