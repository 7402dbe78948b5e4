module cpm_mbist #(parameter DATA_WIDTH = 64, parameter ADDR_WIDTH = 8, parameter MEMORIES = 4) (
  input  wire                           clk,
  input  wire                           rst_n,
  input  wire                           clear,
  input  wire                           start,
  output wire                           running,
  output wire                           done,
  output wire [MEMORIES-1:0]            fail,
  output wire                           bist_en,
  output wire                           mem_enable,
  output wire                           mem_write,
  output wire                           mem_read,
  output wire [ADDR_WIDTH-1:0]          mem_addr,
  output wire [DATA_WIDTH-1:0]          mem_wdata,
  output wire [DATA_WIDTH-1:0]          mem_wmask,
  input  wire [MEMORIES*DATA_WIDTH-1:0] mem_rdata
);

  // March C- elements, in order:
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 down
  reg                  active;
  reg                  reading;
  reg                  writing;
  reg [2:0]            element;
  reg [ADDR_WIDTH-1:0] address;
  reg                  finished;

  // element position
  wire descending = element[2] | (element[1] & element[0]);
  wire last_address = descending ? (address == {ADDR_WIDTH{1'b0}}) : (address == {ADDR_WIDTH{1'b1}});
  wire read_only = (element == 3'd5);
  wire advance = writing | read_only;
  wire last_access = advance & last_address;

  // compare pipeline
  // A read issued in cycle t reaches mem_rdata in cycle t+2, so the compare and its
  // expected value trail the read by two cycles.
  reg                check_first;
  reg                check_second;
  reg                expect_first;
  reg                expect_second;
  reg [MEMORIES-1:0] failed;

  wire draining = active & ~reading & ~writing & ~check_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
      element <= 3'd0;
      address <= {ADDR_WIDTH{1'b0}};
      finished <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
      element <= 3'd0;
      address <= {ADDR_WIDTH{1'b0}};
      finished <= 1'b0;
    end else if (start && !active) begin
      active <= 1'b1;
      reading <= 1'b0;
      writing <= 1'b1;
      element <= 3'd0;
      address <= {ADDR_WIDTH{1'b0}};
      finished <= 1'b0;
    end else if (draining) begin
      active <= 1'b0;
      finished <= 1'b1;
    end else if (reading && !read_only) begin
      reading <= 1'b0;
      writing <= 1'b1;
    end else if (advance && active) begin
      if (last_access) begin
        reading <= !read_only;
        writing <= 1'b0;
        element <= element + 3'd1;
      end else begin
        reading <= (element != 3'd0);
        writing <= (element == 3'd0);
      end

      // The up element 2 hands its last address to the down element 3 unchanged,
      // every other element boundary wraps.
      if (!(last_access && element == 3'd2)) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // compare
  genvar memory;
  generate
    for (memory = 0; memory < MEMORIES; memory = memory + 1) begin : g_compare
      wire mismatch = |(mem_rdata[memory*DATA_WIDTH +: DATA_WIDTH] ^ {DATA_WIDTH{expect_second}});

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          failed[memory] <= 1'b0;
        end else if (clear || (start && !active)) begin
          failed[memory] <= 1'b0;
        end else if (check_second && mismatch) begin
          failed[memory] <= 1'b1;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
      expect_first <= 1'b0;
      expect_second <= 1'b0;
    end else if (clear) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
      expect_first <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      check_first <= reading;
      check_second <= check_first;
      expect_first <= ~element[0];
      expect_second <= expect_first;
    end
  end

  assign running = active;
  assign done = finished;
  assign fail = failed;
  assign bist_en = active;
  assign mem_enable = reading | writing;
  assign mem_write = writing;
  assign mem_read = reading;
  assign mem_addr = address;
  assign mem_wdata = {DATA_WIDTH{element[0]}};
  assign mem_wmask = {DATA_WIDTH{1'b1}};

endmodule
