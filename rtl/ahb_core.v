// Table bridge, core side
module ahb_core (
  input  wire        clk,
  input  wire        rst_core,
  input  wire        core_ready,

  input  wire        req,
  input  wire [9:0]  req_addr,
  input  wire        req_write,
  input  wire [31:0] req_wdata,
  output reg         ack,
  output reg  [31:0] ack_data,

  output wire        tab_write,
  output reg  [9:0]  tab_addr,
  output reg  [31:0] tab_wdata,
  input  wire [31:0] tab_rdata
);

  reg  armed;
  reg  access;
  reg  access_write;
  wire req_sync;

  sync2 u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign tab_write = access && access_write;

  // After a core reset a request is served only once it has been seen low,
  // because the fabric side may still hold one from before the reset. None
  // is served while core_ready is low, since the fabric answers it with ERROR.
  always @(posedge clk) begin
    if (rst_core) begin
      armed <= 1'b0;
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= 1'b0;
      if (!req_sync) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else if (armed && core_ready && !ack && !access) begin
        access <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
      end
    end
  end

  // capture the held request fields
  always @(posedge clk) begin
    if (req_sync && armed && core_ready && !ack && !access) begin
      tab_addr <= req_addr;
      tab_wdata <= req_wdata;
      access_write <= req_write;
    end
  end

  // hold the read data until the next access
  always @(posedge clk) begin
    if (access && !access_write) begin
      ack_data <= tab_rdata;
    end
  end

endmodule
