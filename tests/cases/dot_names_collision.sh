#!/usr/bin/env bash
# Bad input of tests/playback_reset/dot_names.py: a netlist in which renaming the '.' of an
# escaped name gives a name that is already taken must stop the copy.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/bad.v" <<'NETLIST'
module top (a, y);
  input a;
  output y;
  wire \g_bit[0].n ;
  wire \g_bit[0]_n ;
  sg13g2_buf_1 \g_bit[0].u_buf  (.A(a), .X(\g_bit[0].n ));
  sg13g2_buf_1 \g_bit[0]_u_buf2  (.A(\g_bit[0].n ), .X(\g_bit[0]_n ));
  assign y = \g_bit[0]_n ;
endmodule
NETLIST
if python3 "$here/../playback_reset/dot_names.py" "$work/bad.v" "$work/out.v"; then
  echo "dot names collision: the copy passed, but it must fail"
  exit 1
fi
echo "dot names collision: failed as expected"
