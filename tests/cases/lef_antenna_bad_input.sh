#!/usr/bin/env bash
# The LEF antenna step must stop on an abstract with a pin that the database lacks, and
# write no LEF.
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=build/cpm_top/results/ihp-sg13g2/cpm_top/antenna/6_final.odb
lef=build/cpm_top/views_antenna/cpm_top.lef
work=build/tests/lef_antenna_bad_input
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "error: $1 needs a value"; exit 1; }
  case $1 in
    --odb) odb=$2 ;;
    --lef) lef=$2 ;;
    --out) work=$2 ;;
    *) echo "error: unknown option $1"; exit 1 ;;
  esac
  shift 2
done
[ -s "$lef" ] || { echo "lef_antenna bad input: missing input $lef"; exit 1; }
mkdir -p $work
rm -f $work/extra_pin_out.lef

# a copy of the abstract with one more input pin, on the first pin's layer
awk '
  /^ *PIN / && !done {
    print "  PIN spare_in"
    print "    DIRECTION INPUT ;"
    print "    USE SIGNAL ;"
    print "    PORT"
    print "      LAYER Metal3 ;"
    print "        RECT 0 0 0.2 0.2 ;"
    print "    END"
    print "  END spare_in"
    done = 1
  }
  { print }
' "$lef" > $work/extra_pin.lef

set +e
ODB=$odb LEF_IN=$work/extra_pin.lef LEF_OUT=$work/extra_pin_out.lef \
  openroad -no_init -no_splash -exit scripts/lef_antenna.tcl > $work/extra_pin.log 2>&1
status=$?
set -e
grep "^FAIL" $work/extra_pin.log || true

if [ $status -ne 0 ] && grep -q "^FAIL pin spare_in of .* is no port of" $work/extra_pin.log && [ ! -e $work/extra_pin_out.lef ]; then
  echo "lef_antenna extra pin: failed as expected"
else
  echo "lef_antenna extra pin: the step did not stop, see $work/extra_pin.log"
  exit 1
fi
