module cpm_top_axi (
  input  wire        clk_cfg,
  input  wire        rst_n,
  input  wire        awvalid,
  output reg         awready,
  // address bits 1:0 are ignored by the register map
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        wvalid,
  output reg         wready,
  input  wire [31:0] wdata,
  input  wire [3:0]  wstrb,
  output reg         bvalid,
  input  wire        bready,
  output reg  [1:0]  bresp,
  input  wire        arvalid,
  output reg         arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         rvalid,
  input  wire        rready,
  output reg  [31:0] rdata,
  output reg  [1:0]  rresp,
  output reg         bus_request,
  output reg         bus_write,
  output reg  [15:2] bus_address,
  output reg  [31:0] bus_wdata,
  output reg  [3:0]  bus_wstrb,
  input  wire        return_ack,
  input  wire [1:0]  return_resp,
  input  wire [31:0] return_rdata
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] ACCEPT  = 2'd1;
  localparam [1:0] ACCESS  = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  localparam [1:0] DECERR = 2'b11;

  reg [1:0] state;
  reg       write_access;

  wire [15:2] address = write_access ? awaddr[15:2] : araddr[15:2];

  // windows above channel 3 are answered here, without a column access
  wire unmapped = address[15:12] > 4'd4;

  always @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_access <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      rvalid <= 1'b0;
      rresp <= 2'b00;
      rdata <= 32'd0;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= 14'd0;
      bus_wdata <= 32'd0;
      bus_wstrb <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (awvalid && wvalid) begin
            awready <= 1'b1;
            wready <= 1'b1;
            write_access <= 1'b1;
            state <= ACCEPT;
          end else if (arvalid && !awvalid && !wvalid) begin
            arready <= 1'b1;
            write_access <= 1'b0;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          awready <= 1'b0;
          wready <= 1'b0;
          arready <= 1'b0;
          bus_write <= write_access;
          bus_address <= address;
          bus_wdata <= wdata;
          bus_wstrb <= wstrb;
          if (unmapped) begin
            bvalid <= write_access;
            bresp <= DECERR;
            rvalid <= !write_access;
            rresp <= DECERR;
            rdata <= 32'd0;
            state <= RESPOND;
          end else begin
            bus_request <= 1'b1;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          bus_request <= 1'b0;
          if (return_ack) begin
            bvalid <= write_access;
            bresp <= return_resp;
            rvalid <= !write_access;
            rresp <= return_resp;
            rdata <= return_rdata;
            state <= RESPOND;
          end
        end

        default: begin
          if ((bvalid && bready) || (rvalid && rready)) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
