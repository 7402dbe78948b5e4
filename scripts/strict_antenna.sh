#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
gds=""
merges=()
top=""
out=""
allow=""
report=""
timeout=60
threads=4

usage() {
  cat <<EOF
usage: $0 --gds FILE --top CELL --out DIR [--merge FILE]... [--allow FILE] [--timeout MINUTES] [--threads N]
       $0 --report FILE --out DIR [--top CELL] [--allow FILE]

The kit's antenna deck with its diode credit taken out: a diode protects a gate on a metal
only once it joins the gate's net on that metal or below. A gate at or over the rule's
cumulative ratio (Ant.b, 200) fails unless the allowance file lists it, one line a gate:

  CELL X_UM Y_UM RATIO REASON...

with the gate's centre within 0.5 um and its ratio no more than RATIO, which may not
exceed 220. Any other rule of the deck fails. --report reads an existing report and runs
nothing. Exit 0 on PASS, 1 on findings, 2 when the check cannot run.
EOF
}

while [ $# -gt 0 ]; do
  case $1 in -h|--help) usage; exit 0 ;; esac
  [ $# -ge 2 ] || { echo "error: $1 needs a value"; usage; exit 2; }
  case $1 in
    --gds) gds=$2 ;;
    --merge) merges+=("$2") ;;
    --top) top=$2 ;;
    --out) out=$2 ;;
    --allow) allow=$2 ;;
    --report) report=$2 ;;
    --timeout) timeout=$2 ;;
    --threads) threads=$2 ;;
    *) echo "error: unknown option $1"; usage; exit 2 ;;
  esac
  shift 2
done

fail() {
  echo "FAIL $*"
  echo "strict antenna${top:+ $top}: FAIL"
  exit 2
}

[ -n "$out" ] || fail "no --out folder"
[[ $timeout =~ ^[0-9]+$ ]] && [ "$timeout" -gt 0 ] || fail "--timeout takes whole minutes, not '$timeout'"
[[ $threads =~ ^[1-4]$ ]] || fail "--threads takes 1 to 4, not '$threads'"
command -v $PYTHON > /dev/null || fail "$PYTHON not found"
[ -z "$allow" ] || [ -s "$allow" ] || fail "missing allowance file $allow"
mkdir -p "$out"
out=$(realpath "$out")
deck_dir=${PDK_ROOT:+$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks}

parse() {
  local status=0
  rm -f "$out/gates.txt"
  $PYTHON scripts/strict_antenna.py report --report "$1" --out "$out" ${top:+--top "$top"} \
    ${allow:+--allow "$allow"} ${deck_dir:+--rules "$deck_dir/sg13g2_tech_default.json"} || status=$?
  case $status in
    0) echo "strict antenna${top:+ $top}: PASS" ;;
    1) echo "strict antenna${top:+ $top}: FAIL" ;;
    *) echo "strict antenna${top:+ $top}: FAIL"; status=2 ;;
  esac
  exit $status
}

if [ -n "$report" ]; then
  [ -z "$gds" ] && [ ${#merges[@]} -eq 0 ] || fail "--report reads a report and takes no --gds or --merge"
  echo "report only: $(realpath "$report"), no layout run"
  parse "$report"
fi

# inputs
[ -n "$gds" ] && [ -n "$top" ] || fail "--gds and --top are needed"
command -v klayout > /dev/null || fail "klayout not found"
command -v timeout > /dev/null || fail "timeout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit_deck=$deck_dir/antenna.drc
[ -s "$kit_deck" ] || fail "missing kit deck $kit_deck"
[ -s "$gds" ] || fail "missing GDS $gds"
for file in "${merges[@]}"; do
  [ -s "$file" ] || fail "missing GDS to merge $file"
done
gds=$(realpath "$gds")
rm -f "$out"/antenna.lyrdb "$out"/klayout.log "$out"/merged.gds "$out"/strict.drc "$out"/strict.diff

# strict deck
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$deck" || fail "sed on $kit_deck"
diff "$kit_deck" "$deck" > "$out/strict.diff" || true
unmatched=""
grep -qF "area(d) > 0.16 ? 1 : 0" "$deck" && unmatched="$unmatched diode-flag"
grep -qF "put('has_diode', 0)" "$deck" || unmatched="$unmatched diode-flag"
grep -qF '{ "d" => diode, var =>' "$deck" || unmatched="$unmatched diode-layer"
grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || unmatched="$unmatched layer-ratio"
grep -qxF "script_dir = '$deck_dir'" "$deck" || unmatched="$unmatched script-dir"
[ -z "$unmatched" ] || fail "the kit deck $kit_deck no longer matches the strict edit (${unmatched# })"
echo "deck: $deck, from $kit_deck ($(grep -c '^>' "$out/strict.diff") lines changed, diff in $out/strict.diff)"

# layout, with the partitions merged
input=$gds
echo "input: $gds (top cell $top)"
if [ ${#merges[@]} -gt 0 ]; then
  input=$out/merged.gds
  merge_args=()
  for file in "${merges[@]}"; do
    merge_args+=(--merge "$(realpath "$file")")
  done
  $PYTHON scripts/strict_antenna.py merge --gds "$gds" --top "$top" "${merge_args[@]}" --output "$input" ||
    fail "merging ${merges[*]} into $gds"
  echo "merged layout: $input"
fi

# deck options
options=(-rd "input=$input" -rd "topcell=$top" -rd "report=$out/antenna.lyrdb")
if grep -q '\$threads' "$deck"; then
  options+=(-rd "threads=$threads")
  echo "threads: $threads"
else
  echo "threads: the deck has no thread option"
fi
grep -q '\$run_mode' "$deck" && options+=(-rd "run_mode=deep")
last_step=$(grep -oE "logger\.info\('Executing rule [^']+'\)" "$deck" | tail -1 | sed -E "s/logger\.info\('(.*)'\)/\1/")
[ -n "$last_step" ] || fail "no rule step found in $deck"

# run
echo "klayout: $(klayout -v 2>&1 | head -1), time-out $timeout min, log $out/klayout.log"
start=$(date +%s)
status=0
timeout --kill-after=60 "${timeout}m" klayout -b -r "$deck" "${options[@]}" > "$out/klayout.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "wall time: $((elapsed / 60)) min $((elapsed % 60)) s"
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  tail -5 "$out/klayout.log"
  fail "klayout timed out after $timeout min"
fi
if [ $status -ne 0 ]; then
  tail -20 "$out/klayout.log"
  fail "klayout exited with $status"
fi
grep -qF "$last_step" "$out/klayout.log" || { tail -5 "$out/klayout.log"; fail "the log lacks the deck's last step '$last_step'"; }
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report $out/antenna.lyrdb"

parse "$out/antenna.lyrdb"
