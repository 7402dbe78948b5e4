#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file="$root/tests/cases/reset_x_missing_reset.patch"

command -v patch > /dev/null || { echo "error: patch not found"; exit 1; }
[ -f "$patch_file" ] || { echo "error: missing $patch_file"; exit 1; }

mkdir -p "$root/build/reset_x" || exit 1
copy=$(mktemp -d "$root/build/reset_x/self_test.XXXXXX") || exit 1
trap 'rm -rf "$copy"' EXIT

cp -r "$root/rtl" "$root/tests" "$copy/" || exit 1
patch -p1 -d "$copy" < "$patch_file" || { echo "error: the patch does not apply"; exit 1; }

"$copy/tests/reset_x/run.sh" > "$copy/run.log" 2>&1
status=$?
# the expected failure is shown indented, so that its count is not read as this test's own
sed 's/^/  | /' "$copy/run.log"

# the run must fail on the unknown cfg_bvalid, not on a build or tool error
if [ $status -ne 0 ] && grep -q "^FAIL cfg_bvalid unknown" "$copy/run.log" \
   && grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" "$copy/run.log"; then
  echo "self test passed: run.sh failed on the missing reset"
  exit 0
fi
echo "self test failed: run.sh exited with $status and did not report the unknown cfg_bvalid"
exit 1
