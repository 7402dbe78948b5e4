#!/usr/bin/env bash
# The floorplan check must fail on a placed channel with one SRAM turned and one pin moved.
set -euo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

good=$(realpath "$1")
work=build/tests/check_floorplan
mkdir -p $work
bad=$(realpath $work)/turned.odb

cat > $work/spoil.tcl <<TCL
read_db $good
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock] && [\$inst getOrient] eq "MX"} {
    set status [\$inst getPlacementStatus]
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus \$status
    puts "turned [\$inst getName] to R0"
    break
  }
}
set die [\$block getDieArea]
place_pin -pin_name smp_valid -layer Metal2 -location [list 100 [expr {[\$die yMax] / 1000.0}]] -force_to_die_boundary
puts "moved smp_valid to the north edge"
write_db $bad
TCL
openroad -no_init -exit $work/spoil.tcl > $work/spoil.log 2>&1 || { cat $work/spoil.log; exit 1; }

set +e
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/cpm_channel/config.mk" \
  WORK_HOME="$PWD/$work" run RUN_SCRIPT="$PWD/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan \
  CHECK_LEVEL=cpm_channel CHECK_ODB="$bad" > $work/check.log 2>&1
status=$?
set -e
grep -E "^(PASS|FAIL)" $work/check.log || true

if [ $status -ne 0 ] && grep -q "^FAIL orientation" $work/check.log && grep -q "^FAIL signal pins east" $work/check.log; then
  echo "check_floorplan bad input: failed as expected"
else
  echo "check_floorplan bad input: the check did not fail on a turned SRAM and a moved pin"
  exit 1
fi
