#!/usr/bin/env bash
# The flow check must fail on constraints that name a missing register and leave the ports free.
set -euo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

placed=$(realpath "$1")
work=build/tests/check_flow
mkdir -p $work

cat > $work/bad.sdc <<'SDC'
set period 7.142
source constraints/cpm_channel/clocks.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_false_path -to [get_pins no_such_register/D]
SDC

set +e
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/cpm_channel/config.mk" \
  WORK_HOME="$PWD/$work" run RUN_SCRIPT="$PWD/scripts/check_flow.tcl" RUN_LOG_NAME_STEM=check_flow \
  CHECK_LEVEL=cpm_channel CHECK_MODE=func CHECK_SDC=$work/bad.sdc CHECK_ODB="$placed" > $work/check.log 2>&1
status=$?
set -e
grep -E "^(PASS|FAIL)" $work/check.log || true

if [ $status -ne 0 ] && grep -q "^FAIL .*objects" $work/check.log && grep -q "^FAIL unconstrained endpoints" $work/check.log; then
  echo "check_flow bad input: failed as expected"
else
  echo "check_flow bad input: the check did not fail on a missing name and free ports"
  exit 1
fi
