module cpm_clamp #(
  parameter WIDTH = 1
) (
  input  wire [WIDTH-1:0] d,
  input  wire             pass,
  output wire [WIDTH-1:0] q
);

  genvar bit_index;

  // kit gates kept through synthesis so that the clamp survives as a cell
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      (* keep *)
      sg13g2_and2_1 u_and (
        .A (d[bit_index]),
        .B (pass),
        .X (q[bit_index])
      );
    end
  endgenerate

endmodule
