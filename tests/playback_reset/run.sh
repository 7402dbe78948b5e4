#!/usr/bin/env bash
# usage: run.sh --netlist FILE --sdf FILE --arrivals FILE [--rtl DIR] [--liberty FILE] [--work DIR]
#              [--clock-delay NS]
# The arrivals file gives the mean arrival of clk and clk_cfg at their registers in ns, one
# 'CLOCK TIME' line each, as netlist_sdf.tcl writes it with the SDF; the host runs on them.
# The partitions are the RTL of DIR, or of the project's rtl/ if no DIR is given.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
scenarios="write read arm sequencer"

fail() {
  echo "error: $1"
  echo "PLAYBACK RESET FAIL: the simulation did not run"
  exit 1
}

netlist=""
sdf=""
arrivals=""
clock_delay=""
rtl=""
liberty="$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
work="${PLAYBACK_RESET_WORK:-$root/build/playback_reset}"
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist|--sdf|--arrivals|--rtl|--liberty|--work|--clock-delay)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --netlist) netlist="$2" ;;
        --sdf) sdf="$2" ;;
        --arrivals) arrivals="$2" ;;
        --clock-delay) clock_delay="$2" ;;
        --rtl) rtl="$2" ;;
        --liberty) liberty="$2" ;;
        --work) work="$2" ;;
      esac
      shift 2 ;;
    *) fail "unknown argument $1 (usage: run.sh --netlist FILE --sdf FILE --arrivals FILE [--rtl DIR] [--liberty FILE] [--work DIR])" ;;
  esac
done
[ -n "$netlist" ] && [ -n "$sdf" ] && [ -n "$arrivals" ] || fail "usage: run.sh --netlist FILE --sdf FILE --arrivals FILE [--rtl DIR] [--liberty FILE] [--work DIR]"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -s "$sdf" ] || fail "missing SDF $sdf"
[ -s "$arrivals" ] || fail "missing clock arrivals $arrivals"
# --clock-delay puts a transport delay on clk ahead of the netlist, to try the host on a
# longer clock tree; the arrivals must then include it
defines=()
if [ -n "$clock_delay" ]; then
  [[ "$clock_delay" =~ ^[0-9]{1,3}(\.[0-9]+)?$ ]] || fail "--clock-delay takes a time in ns, not '$clock_delay'"
  defines=(-DCLOCK_DELAY="$clock_delay")
  echo "clk delayed by $clock_delay ns ahead of the netlist"
fi
# exactly one line for each of clk and clk_cfg, a time in ns of at most three integer digits
clk_arrival_ps=""
cfg_arrival_ps=""
while read -r line || [ -n "$line" ]; do
  if [[ "$line" =~ ^(clk|clk_cfg)\ ([0-9]{1,3}(\.[0-9]+)?)$ ]]; then
    ns=${BASH_REMATCH[2]}
    frac=""
    [[ "$ns" == *.* ]] && frac=${ns#*.}
    frac="${frac}000"
    ps=$((10#${ns%%.*} * 1000 + 10#${frac:0:3}))
    if [ "${BASH_REMATCH[1]}" = clk ]; then
      [ -z "$clk_arrival_ps" ] || fail "clk given twice in $arrivals"
      clk_arrival_ps=$ps
    else
      [ -z "$cfg_arrival_ps" ] || fail "clk_cfg given twice in $arrivals"
      cfg_arrival_ps=$ps
    fi
  else
    fail "unparsed line in $arrivals: '$line'"
  fi
done < "$arrivals"
[ -n "$clk_arrival_ps" ] && [ -n "$cfg_arrival_ps" ] || fail "$arrivals lacks clk or clk_cfg"
[ -f "$liberty" ] || fail "missing Liberty $liberty"
netlist=$(realpath "$netlist")
sdf=$(realpath "$sdf")
if [ -z "$rtl" ]; then
  rtl="$root/rtl"
fi
[ -d "$rtl" ] || fail "missing RTL folder $rtl"
rtl=$(realpath "$rtl")
echo "netlist $netlist"
echo "sdf $sdf"
echo "mean clock arrivals: clk $clk_arrival_ps ps, clk_cfg $cfg_arrival_ps ps"
echo "partition RTL $rtl"
echo "liberty $liberty"

for tool in iverilog vvp python3 timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$here/find_macros.py" "$here/liberty_window.py" "$here/sdf_errors.py" "$here/sdf_prepare.py" \
            "$here/dot_names.py" \
            "$here/cpm_playback_reset_tb.v"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
rm -f "$work"/macros.vh "$work"/annotate.sdf "$work"/netlist.v "$work"/*.vvp "$work"/*.log "$work"/*.err

# setup and hold of A_MEN and A_WEN, the largest of their tables
window=$(python3 "$here/liberty_window.py" "$liberty" A_MEN A_WEN) || fail "cannot read the setup and hold of $liberty"
setup_ps=${window% *}
hold_ps=${window#* }
echo "A_MEN/A_WEN setup ${setup_ps} ps, hold ${hold_ps} ps"

# a copy of the netlist whose escaped names carry no '.', which Icarus would read as a
# hierarchy separator in the SDF; sdf_prepare.py renames them there the same way
python3 "$here/dot_names.py" "$netlist" "$work/netlist.v" || fail "cannot copy $netlist"
netlist=$work/netlist.v
python3 "$here/find_macros.py" "$netlist" "$work/macros.vh" || fail "cannot find the playback SRAMs in $netlist"
python3 "$here/sdf_prepare.py" "$sdf" "$work/annotate.sdf" || fail "cannot prepare $sdf"

# the netlist with the partition's RTL, less any module that the netlist already defines
defined=$(sed -n 's/^ *module \\\{0,1\}\([^ (]*\).*/\1/p' "$netlist" | sort -u)
sources=("$netlist")
for name in cpm_channel cpm_chan_filter cpm_chan_phase cpm_chan_sincos cpm_chan_sincos_rom cpm_chan_timing \
            cpm_chan_window cpm_clock_gate cpm_mbist cpm_sram_256x64; do
  file="$rtl/$name.v"
  [ -f "$file" ] || fail "missing $file"
  if ! grep -qx "$name" <<< "$defined"; then
    sources+=("$file")
  fi
done

# build
# -gspecify and -ginterconnect keep the cell, SRAM and wire delays that the SDF annotates,
# and -Tmax takes its largest values, since a sign-off SDF may leave the typical ones out.
# Icarus answers the
# edge-sensitive ifnone paths of the cell models with a "sorry" message and ignores the
# timing checks; both messages are dropped, since the testbench checks the SRAM pins itself.
timeout 600 iverilog -g2012 -gspecify -ginterconnect -Tmax -DSDF_FILE="\"$work/annotate.sdf\"" "${defines[@]}" -I "$work" -s cpm_playback_reset_tb \
  -o "$work/cpm_playback_reset_tb.vvp" "$here/cpm_playback_reset_tb.v" "${sources[@]}" \
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$work/build.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" -e "warning: Timing checks are not supported" \
  "$work/build.log" | head -40
[ $status -eq 0 ] || fail "iverilog exited with $status"
if grep -q "will not be driven" "$work/build.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves cell model inputs undriven"
fi
[ -f "$work/cpm_playback_reset_tb.vvp" ] || fail "no simulation image"

# simulate, one run a scenario, side by side
pids=()
for scenario in $scenarios; do
  (cd "$work" && exec timeout 3600 vvp -n "$work/cpm_playback_reset_tb.vvp" +scenario="$scenario" \
    +setup_ps="$setup_ps" +hold_ps="$hold_ps" +clk_arrival_ps="$clk_arrival_ps" +cfg_arrival_ps="$cfg_arrival_ps") > "$work/$scenario.log" 2> "$work/$scenario.err" &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

total_passed=0
total_failed=0
broken=0
index=0
for scenario in $scenarios; do
  log="$work/$scenario.log"
  status=${statuses[$index]}
  index=$((index + 1))
  echo "== $scenario"
  # Icarus gives a bus path the delay of its lowest bit, which sdf_prepare.py made the largest
  cat "$work/$scenario.err" >> "$log"
  grep -v -e "^SDF " -e "^sorry: multi-bit module path delays" -e "^ *: using the LSB delay" "$log" | head -300
  echo "SDF: $(grep -c "^SDF WARNING" "$log") warnings"
  python3 "$here/sdf_errors.py" "$work/annotate.sdf" "$log"
  sdf_status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ "$status" -ne 0 ]; then
    echo "error: vvp exited with $status (124 is the time-out)"
    broken=1
  elif [ $sdf_status -ne 0 ]; then
    echo "error: the SDF was not annotated in full"
    broken=1
  elif grep -q -i "^error" "$log"; then
    echo "error: the simulator reported an error"
    broken=1
  elif [ -z "$summary" ]; then
    echo "error: no summary from the testbench"
    broken=1
  else
    passed=${summary%% passed*}
    failed=${summary#*, }
    failed=${failed% failed}
    [ "$passed" -gt 0 ] || { echo "error: no check ran"; broken=1; }
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
  fi
done

[ $broken -eq 0 ] || fail "a scenario did not run to its end"
if [ "$total_failed" -eq 0 ]; then
  echo "PLAYBACK RESET PASS: $total_passed passed"
  exit 0
fi
echo "PLAYBACK RESET FAIL: $total_failed failed, $total_passed passed"
exit 1
