module cpm_top_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_phase,
  input  wire        table_command,
  input  wire [7:0]  table_address,
  input  wire        table_high,
  input  wire [31:0] table_data,
  output reg         tbl_we,
  output reg  [7:0]  tbl_addr,
  output reg         tbl_hi,
  output reg  [31:0] tbl_data,
  output reg         table_done
);

  // the partition registers the write and writes its lane SRAMs in the next
  // cycle; the answer is held back two cycles more as margin
  localparam WRITE_CYCLES = 3;

  reg [WRITE_CYCLES-1:0] write_delay;

  wire write_go = table_command & cfg_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_we <= 1'b0;
      tbl_addr <= 8'd0;
      tbl_hi <= 1'b0;
      tbl_data <= 32'd0;
      write_delay <= {WRITE_CYCLES{1'b0}};
      table_done <= 1'b0;
    end else begin
      tbl_we <= write_go;
      if (write_go) begin
        tbl_addr <= table_address;
        tbl_hi <= table_high;
        tbl_data <= table_data;
      end
      write_delay <= {write_delay[WRITE_CYCLES-2:0], tbl_we};
      table_done <= write_delay[WRITE_CYCLES-1] | (table_done & ~cfg_phase);
    end
  end

endmodule
