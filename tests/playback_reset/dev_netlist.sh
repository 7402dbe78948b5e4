#!/usr/bin/env bash
# usage: dev_netlist.sh RTL_DIR OUT_DIR [slow|typ]
# Gate netlist of cpm_top for development, with cpm_channel as a black box, its SDF and the
# mean arrival of clk and clk_cfg at their registers.
set -u

here=$(cd "$(dirname "$0")" && pwd)
lib_dir="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"

fail() {
  echo "error: $1"
  exit 1
}

[ $# -ge 2 ] || fail "usage: dev_netlist.sh RTL_DIR OUT_DIR [slow|typ]"
rtl=$(realpath "$1")
out="$2"
corner="${3:-slow}"
case "$corner" in
  slow) suffix="slow_1p08V_125C" ;;
  typ) suffix="typ_1p20V_25C" ;;
  *) fail "corner $corner is neither slow nor typ" ;;
esac
cell_lib="$lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib"
sram_lib="$lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$suffix.lib"
lane_lib="$lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$suffix.lib"
for file in "$cell_lib" "$sram_lib" "$lane_lib" "$lib_dir/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            "$here/fanout_trees.py" "$rtl/cpm_top.v" "$rtl/cpm_channel.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")

# synthesis, flat, the partition emptied
cat > "$out/synth.ys" <<EOF
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_liberty -lib $lane_lib
read_verilog -defer $(ls "$rtl"/*.v | tr '\n' ' ')
hierarchy -top cpm_top
blackbox cpm_channel
hierarchy -top cpm_top
synth -top cpm_top -flatten
dfflibmap -liberty $cell_lib
abc -liberty $cell_lib -D 7142
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
EOF
timeout 1800 yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null 2>&1 || fail "yosys failed; see $out/synth.log"

# every net of more than eight loads gets a tree of buffers; clk is balanced over its gates
python3 "$here/fanout_trees.py" "$out/synth.v" "$lib_dir/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$rtl/cpm_channel.v" "$lib_dir/sg13g2_sram/verilog" "$out/cpm_top.v" > "$out/fanout.log" 2>&1 \
  || { cat "$out/fanout.log"; fail "fanout trees failed"; }

# sdf from the cell delays alone, clocks propagated
cat > "$out/sdf.tcl" <<EOF
read_liberty $cell_lib
read_liberty $sram_lib
read_liberty $lane_lib
read_verilog $out/cpm_top.v
link_design cpm_top
source /opt/signoff/sdc.tcl
create_clock -name clk -period 7.142 [get_ports clk]
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} [get_pins u_clock/u_cfg_gate/u_icg/GCLK]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
write_sdf -divider / -digits 4 $out/cpm_top.sdf
set arrivals [open $out/arrivals.txt w]
foreach clock {clk clk_cfg} {
  puts \$arrivals "\$clock [mean_clock_arrival \$clock]"
}
close \$arrivals
EOF
timeout 1800 sta -no_init -exit "$out/sdf.tcl" > "$out/sdf.log" 2>&1 || fail "sta failed; see $out/sdf.log"
[ -s "$out/cpm_top.sdf" ] || fail "no SDF written; see $out/sdf.log"
[ -s "$out/arrivals.txt" ] || fail "no clock arrivals written; see $out/sdf.log"
grep -E "worst slack|^Error" "$out/sdf.log"
echo "netlist $out/cpm_top.v"
echo "sdf $out/cpm_top.sdf"
echo "arrivals $out/arrivals.txt"
